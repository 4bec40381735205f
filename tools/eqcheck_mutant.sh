#!/bin/sh
# ==============================================================================
# eqcheck_mutant.sh : changed copy of the RTL against the RTL
# ==============================================================================
set -eu
changed=$1
work=$2

# eqcheck refuses a path through a link and inputs in its working folder, so
# every input is written one folder below the real working folder.
mkdir -p "$work/in"
work=$(realpath "$work")
rm -rf "$work/in/stages"

libs=""
lib_flags=""
for lib in $EQUIV_LIBS; do
    lib=$(realpath "$lib")
    libs="$libs $lib"
    lib_flags="$lib_flags --lib $lib"
done

# ------------------------------------------------------------------------------
# Reference of the RTL, netlist of the changed copy
# ------------------------------------------------------------------------------
$SYNTH_EXE ref --top mle $lib_flags --threads "$EQUIV_THREADS" \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" $EQUIV_RTL
SYNTH_RTL="$(ls "$changed"/*.v | tr '\n' ' ')" SYNTH_THREADS=$EQUIV_THREADS \
    $SYNTH_EXE tools/synth.tcl "$work/in/net.v" "$work/in/stages" "$work/synth_area.rpt" \
    > "$work/synth.log" 2>&1

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------
# Both designs start from the three resets, held for four clocks, so the
# claim covers the states that the block reaches in use and no others. Scan
# is off, and with three clocks the glitch rule is off.
lib_list=$(printf "'%s', " $libs | sed 's/, $//')
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'mle'
verilog_design2_top: 'mle'
liberty_files: [$lib_list]
mode: reset
reset: {rst_core_n: 0, rst_link_n: 0, rst_reg_n: 0}
reset_cycles: 4
golden_x: dont_care
coarse_cells: true
clock: ['clk_core', 'clk_reg', 'clk_link']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages']
threads: $EQUIV_THREADS
budget_wall_s: $EQUIV_BUDGET
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# Only exit 0 is a proof. Exit 2 is no answer and fails like a difference.
cd "$work"
$EQUIV_EXE --config job.yaml

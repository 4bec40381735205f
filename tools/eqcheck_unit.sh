#!/bin/sh
# ==============================================================================
# eqcheck_unit.sh : changed copy of one unit against its RTL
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

changed_files=""
for file in $EQUIV_UNIT_RTL; do
    changed_files="$changed_files $changed/$(basename "$file")"
done

# ------------------------------------------------------------------------------
# Reference of the RTL, netlist of the changed copy
# ------------------------------------------------------------------------------
$SYNTH_EXE ref --top "$EQUIV_UNIT" $lib_flags --threads "$EQUIV_THREADS" \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" $EQUIV_UNIT_RTL

SYNTH_TOP=$EQUIV_UNIT SYNTH_RTL="$changed_files" SYNTH_LIBS="$libs" SYNTH_THREADS=$EQUIV_THREADS \
    $SYNTH_EXE tools/synth_unit.tcl "$work/in/net.v" "$work/in/stages" > "$work/synth.log" 2>&1

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------
# Both sides start from the unit's reset, held for four clocks. Every other
# input of the unit is free, so a pass covers more than the block can reach
# and a difference may need inputs that the block never gives. Queue storage
# without reset starts alike on both sides, because its power-up value is
# seen at the queue outputs before the first write.
lib_list=$(printf "'%s', " $libs | sed 's/, $//')
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$EQUIV_UNIT'
verilog_design2_top: '$EQUIV_UNIT'
liberty_files: [$lib_list]
mode: reset
reset: {$EQUIV_UNIT_RESET: 0}
reset_cycles: 4
unset_registers: coupled
golden_x: free
coarse_cells: true
clock: ['$EQUIV_UNIT_CLOCK']
hints: ['in/stages']
threads: $EQUIV_THREADS
budget_wall_s: $EQUIV_BUDGET
report_json: 'report.json'
log_file: 'eqcheck.log'
trace_vcd: 'difference.vcd'
JOB

# Only exit 0 is a proof. Exit 2 is no answer and fails like a difference.
cd "$work"
$EQUIV_EXE --config job.yaml

#!/bin/sh
# ==============================================================================
# eqcheck.sh : flow netlist against the RTL
# ==============================================================================
set -eu
netlist=$1
stages=$2
work=$3

# eqcheck refuses a path through a link and inputs in its working folder, so
# every input is copied one folder below the real working folder.
mkdir -p "$work/in"
work=$(realpath "$work")
rm -rf "$work/in/stages"
cp -r "$stages" "$work/in/stages"

libs=""
lib_flags=""
for lib in $EQUIV_LIBS; do
    lib=$(realpath "$lib")
    libs="$libs $lib"
    lib_flags="$lib_flags --lib $lib"
done

# ------------------------------------------------------------------------------
# Reference and netlist without the scan outputs
# ------------------------------------------------------------------------------
# The RTL ties scan_out low and the stitched netlist drives it from the
# chains, so the port is taken off both sides.
$SYNTH_EXE ref --top mle $lib_flags --remove-port scan_out --threads "$EQUIV_THREADS" \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" $EQUIV_RTL
perl -0777 -pe 's/(module\s+mle\s*\([^;]*?)\s*,\s*scan_out\b/$1/; s/\boutput\s+\[7:0\]\s+scan_out;/wire [7:0] scan_out;/' \
    "$netlist" > "$work/in/net.v"

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------
# Reads that can pass the end of an array give x in the reference and any
# value in the netlist, so an x of the reference may take any value.
# scan_en is held low so that the scan multiplexers pass the functional data.
# With three clocks the glitch rule is off. No reset is named, so every
# power-up state of the netlist must act as one of the RTL.
lib_list=$(printf "'%s', " $libs | sed 's/, $//')
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'mle'
verilog_design2_top: 'mle'
liberty_files: [$lib_list]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk_core', 'clk_reg', 'clk_link']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $EQUIV_THREADS
budget_wall_s: 1200
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# Only exit 0 is a proof. Exit 2 is no answer and fails like a difference.
cd "$work"
$EQUIV_EXE --config job.yaml

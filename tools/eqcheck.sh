#!/bin/sh
# ==============================================================================
# eqcheck.sh : flow netlist against the RTL
# ==============================================================================
set -eu
netlist=$1
stages=$2
work=$3

# eqcheck refuses a path through a link and inputs in its working folder
mkdir -p "$work/in"
work=$(realpath "$work")
rm -rf "$work/in/stages"
cp -r "$stages" "$work/in/stages"

lib_flags=""
for lib in $EQUIV_LIBS; do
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
# With three clocks the glitch rule is off, and scan_en is held low so that
# the scan multiplexers pass the functional data. Both sides start from the
# three resets, since the netlist's power-up state need not be the RTL's.
libs=$(printf "'%s', " $EQUIV_LIBS | sed 's/, $//')
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'mle'
verilog_design2_top: 'mle'
liberty_files: [$libs]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'clk_reg', 'clk_link']
control_rule: off
constants: {scan_en: 0}
reset: {rst_core_n: 0, rst_link_n: 0, rst_reg_n: 0}
reset_cycles: 4
hints: ['in/stages']
threads: $EQUIV_THREADS
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# Only exit 0 is a proof; 2 is no answer and fails like a difference.
cd "$work"
$EQUIV_EXE --config job.yaml

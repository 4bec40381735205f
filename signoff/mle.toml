# ============================================================================
# mle.toml : sign-off configuration of the link engine
# ============================================================================

include = "signoff/mle.limits.toml"
design = "design.json"
related_clocks = [["clk_core", "clk_reg"]]
patience = 3

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------

[files]
synth = "build/flow/synth.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mle_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mle_shift.sdc"]

# ----------------------------------------------------------------------------
# Ports: driver and load
# ----------------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Scan ports carry no data in functional mode and keep the core ports' budget.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 5.6]
output_ns = [0.0, 5.6]

# In shift mode the tester drives and samples every port at 20 ns of its
# 50 ns period.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

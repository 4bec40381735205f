# ============================================================================
# mle.toml : sign-off configuration of the link engine
# ============================================================================

include = ["signoff/mle.limits.toml", "signoff/mle_power.toml"]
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

# The run-time LEF copies carry the input pins' antenna gate area.
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef   = "build/flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
lef   = "build/flow/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# ----------------------------------------------------------------------------
# SRAM pins and scan
# ----------------------------------------------------------------------------

# The kit's SRAM view limits these pins to 0.04 ns of transition, which no
# cell meets at the slow corner; the SDC holds them to the 1.0 ns data limit.
[[timing.macro_pin]]
name   = ["u_*.u_macro/addr0*", "u_*.u_macro/addr1*", "u_*.u_macro/wmask0*"]
reason = "the kit view's 0.04 ns transition limit on address and mask pins is met by no cell at the slow corner; the SDC holds them to 1.0 ns"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after the first placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload,seed=1"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_arburst", "axi_arcache", "axi_arid",
          "axi_arprot", "axi_arsize", "axi_awburst", "axi_awcache", "axi_awprot", "axi_awsize", "axi_wstrb",
          "lite_bresp", "lite_rresp"]
reason = "fixed by the interface: INCR bursts of 8-byte beats, one read ID, whole-beat writes, and an AXI4-Lite port that always answers OKAY"

[[allow]]
what   = "unread_input"
names  = ["axi_bid[2]", "axi_bid[3]", "axi_bresp[0]", "axi_rid", "axi_rresp[0]", "lite_araddr[0]",
          "lite_araddr[1]", "lite_awaddr[0]", "lite_awaddr[1]"]
reason = "write IDs are the four buffer numbers, reads use ID 0 only and return in order, an error is any response with bit 1 set, and registers are whole words"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_core_n", "rst_link_n", "rst_reg_n"]
reason = "each reset input is released through a two-flop synchronizer of its own domain, and the AND of the core and link resets through one in each of the two domains, whose output is taken on two more edges to clear that side of each FIFO"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rxfifo.rd_gray", "u_rxfifo.wr_gray", "u_txfifo.rd_gray", "u_txfifo.wr_gray"]
reason = "Gray pointers of the two asynchronous FIFOs"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.g_link_counter[*].gray", "u_rx_in.rrdy_count"]
reason = "Gray counts: link event counters read by the register clock, and released buffers whose R_RDY is due"

[[crossing]]
scheme = "synchroniser"
from   = ["u_credit.link_up", "u_ctx.core_ready", "u_rx_in.rx_empty", "u_regs.link_enable", "u_credit.lost_toggle"]
reason = "levels that hold for many cycles of either clock, and a toggle for each BB_SC_s that found a lost frame"

[[crossing]]
scheme = "qualified"
from   = ["u_rxfifo.g_entry[*].word", "u_txfifo.g_entry[*].word"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "static"
from   = ["u_regs.bb_sc_n", "u_regs.min_gap", "u_regs.credit_timeout"]
reason = "link settings that software changes only while LINK_ENABLE is clear, as the interface document's integration rules require"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/*.lef"
built     = "build/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built     = "build/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built     = "build/views/*.sdc"

[[rebuilt]]
committed = "views/*.txt"
built     = "build/views/*.txt"

# ----------------------------------------------------------------------------
# Power goals of release 1.1
# ----------------------------------------------------------------------------

# Total power and the clock network's share on the unchanged workload run,
# as the power check gives them; release 1.0 read 143.07 and 45.28 mW.
[[goal]]
figure = "power_mw"
max = 128

[[goal]]
figure = "clock_power_mw"
max = 30

# ==============================================================================
# clock_figures.tcl : insertion delay and skew of each clock tree
# ==============================================================================

set lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corner $::env(CORNER)
read_liberty $lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(KIT_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lib
read_liberty $::env(KIT_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lib
read_db $::env(ODB)

set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# Every sink is taken at its rising edge, SRAM clock pins included.
proc arrivals {clock} {
    set times {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            error "[get_full_name $pin] has no $clock arrival"
        }
        lappend times $arrival
    }
    if {[llength $times] == 0} {
        error "$clock has no sinks"
    }
    return [lsort -real $times]
}

# ------------------------------------------------------------------------------
# With the derates
# ------------------------------------------------------------------------------
# The port budgets count from the mean of each register's early and late
# arrival with the derates, as mean_clock_arrival of the sign-off's SDC
# procedures gives it.
set clocks {clk_core clk_reg clk_link}
foreach clock $clocks {
    dict set derated $clock latest [lindex [arrivals $clock] end]
    dict set derated $clock mean [mean_clock_arrival $clock]
}

# ------------------------------------------------------------------------------
# Without the derates
# ------------------------------------------------------------------------------
set_timing_derate -late  1.0 -cell_delay
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late  1.0 -net_delay
set_timing_derate -early 1.0 -net_delay
set sram_cells [get_lib_cells {*/sky130_sram_*}]
set_timing_derate -late  1.0 -cell_delay $sram_cells
set_timing_derate -early 1.0 -cell_delay $sram_cells

foreach clock $clocks {
    set times [arrivals $clock]
    set earliest [lindex $times 0]
    set latest [lindex $times end]
    puts [format "%-12s  %-14s  %6d  %8.3f  %8.3f  %8.3f  %8.3f  %8.3f" \
        "``$clock``" $corner [llength $times] $earliest $latest [expr {$latest - $earliest}] \
        [dict get $derated $clock latest] [dict get $derated $clock mean]]
}

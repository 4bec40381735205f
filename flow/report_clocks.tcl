# ==============================================================================
# report_clocks.tcl : clock insertion and skew at the register pins
# ==============================================================================

set kit    $::env(KIT_DIR)
set lib    $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corner $::env(CORNER)

switch $corner {
    slow { read_liberty $lib/sky130_fd_sc_hd__ss_100C_1v60.lib }
    fast { read_liberty $lib/sky130_fd_sc_hd__ff_n40C_1v95.lib }
    default { error "CORNER is slow or fast, not $corner" }
}
read_liberty $kit/sky130_sram_2kbyte_1rw1r_32x512_8.lib
read_liberty $kit/sky130_sram_1kbyte_1rw1r_32x256_8.lib
read_db $::env(ODB)

set ::clock_tree_built 1
read_sdc $::env(SDC)

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
set platform $::env(FLOW_HOME)/platforms/sky130hd
source $platform/setRC.tcl
switch $::env(PARASITICS) {
    placement      { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extracted      {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $::env(SPEF)
        read_spef $::env(SPEF)
    }
    default { error "PARASITICS is placement, global_routing or extracted" }
}

# ------------------------------------------------------------------------------
# Arrivals by clock
# ------------------------------------------------------------------------------
# Sinks are the clock pins of flops and SRAMs. Clock gates are left out,
# because the tree reaches them early on purpose.
proc arrival_spread {clock} {
    set late  0.0
    set early 1e9
    set count 0
    foreach pin [all_registers -clock_pins -edge_triggered -clock $clock] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival > 1e10} {
            continue
        }
        set late  [expr {max($late, $arrival)}]
        set early [expr {min($early, $arrival)}]
        incr count
    }
    return [list $count $early $late]
}

puts "corner $corner, parasitics $::env(PARASITICS)"
puts [format "%-10s %-8s %7s %9s %9s %9s" clock derates sinks earliest latest spread]
foreach clock {clk_core clk_reg clk_link} {
    lassign [arrival_spread $clock] count early late
    puts [format "%-10s %-8s %7d %9.3f %9.3f %9.3f" $clock on $count $early $late [expr {$late - $early}]]
}

set_timing_derate -late  1.0 -cell_delay
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late  1.0 -net_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late  1.0 -cell_delay [get_lib_cells {*/sky130_sram_*}]
set_timing_derate -early 1.0 -cell_delay [get_lib_cells {*/sky130_sram_*}]
foreach clock {clk_core clk_reg clk_link} {
    lassign [arrival_spread $clock] count early late
    puts [format "%-10s %-8s %7d %9.3f %9.3f %9.3f" $clock off $count $early $late [expr {$late - $early}]]
}

# ==============================================================================
# report_head_slew.tcl : slew at the core clock tree's heads
# ==============================================================================

set kit $::env(KIT_DIR)
set lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

read_liberty $lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_2kbyte_1rw1r_32x512_8.lib
read_liberty $kit/sky130_sram_1kbyte_1rw1r_32x256_8.lib
read_db $::env(ODB)

set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# ------------------------------------------------------------------------------
# Heads and the band drivers that they feed
# ------------------------------------------------------------------------------
# The worst slew of each head net is the latest at any of its loads.
puts [format "%-36s %8s %8s %8s" "head" "load pF" "out ns" "worst ns"]
set worst 0.0
foreach cell [get_cells clk_core_*head*] {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set net [get_nets -of_objects $output]
    set out_slew [expr {max([get_property $output slew_max_rise], [get_property $output slew_max_fall])}]
    set far $out_slew
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set far [expr {max($far, [get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
    }
    set load_pf [get_property $net capacitance]
    puts [format "%-36s %8.3f %8.3f %8.3f" [get_full_name $cell] $load_pf $out_slew $far]
    set worst [expr {max($worst, $far)}]
}
puts [format "head slew at ss from %s: worst %.3f ns" [file tail $::env(SPEF)] $worst]

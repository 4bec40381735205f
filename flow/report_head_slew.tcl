# ==============================================================================
# report_head_slew.tcl : slew of the core clock stages above the taps
# ==============================================================================

set kit $::env(KIT_DIR)
set lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set limit $::env(STAGE_SLEW_LIMIT)

read_liberty $lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_2kbyte_1rw1r_32x512_8.lib
read_liberty $kit/sky130_sram_1kbyte_1rw1r_32x256_8.lib
read_db $::env(ODB)

# Bad-input run: one stage driver is swapped for a weak cell first
if {[info exists ::env(WEAK_STAGE)] && $::env(WEAK_STAGE) ne ""} {
    [[ord::get_db_block] findInst $::env(WEAK_STAGE)] setDoNotTouch 0
    replace_cell [get_cells $::env(WEAK_STAGE)] sky130_fd_sc_hd__clkinv_2
    puts "weakened $::env(WEAK_STAGE) to clkinv_2"
}

read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# ------------------------------------------------------------------------------
# Walk from the port to the taps
# ------------------------------------------------------------------------------
# Every driver from the port down to the taps' inputs is a stage above the
# taps, delay cells included. Its worst slew is the latest at any of its
# loads. The timer holds only register clock pins to the SDC's clock limit,
# so these pins are judged here.
set stages {}
set front [get_nets -of_objects [get_ports clk_core]]
while {[llength $front] > 0} {
    set next {}
    foreach net $front {
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            set name [get_full_name $cell]
            if {![string match clk_core_* $name] || [string match clk_core_tap* $name]} {
                continue
            }
            lappend stages $cell
            lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        }
    }
    set front $next
}
if {[llength $stages] == 0} {
    error "no clk_core stage found below the port"
}

puts [format "%-36s %-12s %8s %8s %8s" stage cell "load pF" "out ns" "worst ns"]
set worst 0.0
set over 0
foreach cell $stages {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set net [get_nets -of_objects $output]
    set out_slew [expr {max([get_property $output slew_max_rise], [get_property $output slew_max_fall])}]
    set far $out_slew
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set far [expr {max($far, [get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
    }
    set master [regsub {^sky130_fd_sc_hd__} [get_property [get_lib_cells -of_objects $cell] name] {}]
    set flag [expr {$far > $limit ? "over" : ""}]
    puts [format "%-36s %-12s %8.3f %8.3f %8.3f %s" [get_full_name $cell] $master \
        [get_property $net capacitance] $out_slew $far $flag]
    set worst [expr {max($worst, $far)}]
    if {$far > $limit} {
        incr over
    }
}

set summary [format "%d stages, worst %.3f ns, limit %.3f ns, from %s" [llength $stages] $worst $limit \
    [file tail $::env(SPEF)]]
if {$over > 0} {
    puts "clk_core stage slew at ss: FAIL, $over over the limit, $summary"
    exit 1
}
puts "clk_core stage slew at ss: PASS, $summary"

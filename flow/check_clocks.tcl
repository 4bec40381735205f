# ==============================================================================
# check_clocks.tcl : core clock skew and insertion delay
# ==============================================================================

foreach name {ODB SPEF SDC KIT_DIR CORNER SKEW_LIMIT INSERTION_LIMIT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL $name is not set"
        exit 1
    }
}
foreach name {ODB SPEF SDC} {
    if {![file readable $::env($name)]} {
        puts "FAIL cannot read $::env($name)"
        exit 1
    }
}

# ------------------------------------------------------------------------------
# Design at one corner
# ------------------------------------------------------------------------------
# One corner is loaded in each session, because arrivals read back from a
# session with two corners are the worst of both.
set lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corner $::env(CORNER)
switch $corner {
    ss_100C_1v60 { read_liberty $lib/sky130_fd_sc_hd__ss_100C_1v60.lib }
    ff_n40C_1v95 { read_liberty $lib/sky130_fd_sc_hd__ff_n40C_1v95.lib }
    default {
        puts "FAIL no Liberty for corner $corner"
        exit 1
    }
}
read_liberty $::env(KIT_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lib
read_liberty $::env(KIT_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lib
read_db $::env(ODB)

set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# ------------------------------------------------------------------------------
# Core sinks
# ------------------------------------------------------------------------------
# The SRAM clock pins are filed under the falling edge, which launches their
# outputs, but they capture on the rising edge like every flop. Every sink is
# therefore taken at its rising edge.
set sinks [all_registers -clock clk_core -clock_pins -edge_triggered]
foreach pin [all_registers -rise_clock clk_core -clock_pins -edge_triggered] {
    set rising($pin) 1
}
set macro_pins 0
foreach pin $sinks {
    set cell [get_cells -of_objects $pin]
    if {[string match sky130_sram_* [get_property $cell ref_name]]} {
        incr macro_pins
    } elseif {![info exists rising($pin)]} {
        puts "FAIL [get_full_name $pin] is a falling-edge sink"
        exit 1
    }
}
if {[llength $sinks] == 0 || $macro_pins != 16} {
    puts "FAIL [llength $sinks] sinks with $macro_pins SRAM clock pins, expected 16"
    exit 1
}

proc arrival_spread {sinks} {
    set early 1e9
    set late -1e9
    set early_pin ""
    set late_pin ""
    foreach pin $sinks {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            puts "FAIL [get_full_name $pin] has no clk_core arrival"
            exit 1
        }
        if {$arrival < $early} {
            set early $arrival
            set early_pin [get_full_name $pin]
        }
        if {$arrival > $late} {
            set late $arrival
            set late_pin [get_full_name $pin]
        }
    }
    return [list $early $late $early_pin $late_pin]
}

# ------------------------------------------------------------------------------
# Arrivals with and without the derates
# ------------------------------------------------------------------------------
# The late arrival of each sink is taken, so the row with the derates holds
# the insertion delay and the row without them the skew.
set rows {}
lappend rows on [arrival_spread $sinks]

set_timing_derate -late  1.0 -cell_delay
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late  1.0 -net_delay
set_timing_derate -early 1.0 -net_delay
set sram_cells [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -late  1.0 -cell_delay $sram_cells
set_timing_derate -early 1.0 -cell_delay $sram_cells
lappend rows off [arrival_spread $sinks]

puts ""
puts "clk_core at $corner, [llength $sinks] sinks, parasitics from [file tail $::env(SPEF)]"
puts [format "%-8s %9s %9s %9s   %s" derates earliest latest skew "latest sink"]
foreach {derates row} $rows {
    lassign $row early late early_pin late_pin
    puts [format "%-8s %9.3f %9.3f %9.3f   %s" $derates $early $late [expr {$late - $early}] $late_pin]
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
set misses {}
lassign [dict get $rows off] early late
set skew [expr {$late - $early}]
if {$skew > $::env(SKEW_LIMIT)} {
    lappend misses [format "skew %.3f ns over %.3f" $skew $::env(SKEW_LIMIT)]
}
if {$corner eq "ss_100C_1v60"} {
    set insertion [lindex [dict get $rows on] 1]
    if {$insertion > $::env(INSERTION_LIMIT)} {
        lappend misses [format "insertion %.3f ns over %.3f" $insertion $::env(INSERTION_LIMIT)]
    }
}
if {[llength $misses] > 0} {
    puts "check_clocks $corner: FAIL [join $misses {, }]"
    exit 1
}
puts "check_clocks $corner: pass"

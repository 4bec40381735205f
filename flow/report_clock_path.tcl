# ==============================================================================
# report_clock_path.tcl : stage table of the latest clk_core sink
# ==============================================================================

set kit $::env(KIT_DIR)
set lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

read_liberty $lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_2kbyte_1rw1r_32x512_8.lib
read_liberty $kit/sky130_sram_1kbyte_1rw1r_32x256_8.lib
read_db $::env(ODB)

set ::clock_tree_built 1
read_sdc $::env(SDC)

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set source [file tail $::env(SPEF)]
} else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
    set source "placement estimate"
}

# ------------------------------------------------------------------------------
# Latest sink
# ------------------------------------------------------------------------------
set latest_pin ""
set latest     0.0
set earliest   1e9
foreach pin [all_registers -clock_pins -edge_triggered -clock clk_core] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e10} {
        continue
    }
    set earliest [expr {min($earliest, $arrival)}]
    if {$arrival > $latest} {
        set latest     $arrival
        set latest_pin $pin
    }
}
if {$latest_pin eq ""} {
    error "report_clock_path: no clk_core sink has an arrival"
}

# ------------------------------------------------------------------------------
# Walk back to the port
# ------------------------------------------------------------------------------
# The sink sees a rising edge, and each inverter on the way flips it.
set rows {}
set pin  $latest_pin
set edge rise
while {1} {
    set net    [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
        lappend rows [list [get_full_name $net] port [get_property $pin arrival_max_$edge] \
                          [get_property $pin slew_max_$edge] 0 0]
        break
    }
    set cell   [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    set sinks  [llength [get_pins -of_objects $net -filter "direction == input"]]
    set load   [format %.4f [expr {[$net capacitance [sta::cmd_corner] max] * 1e12}]]
    lappend rows [list [get_full_name $cell] [regsub {^sky130_fd_sc_hd__} $master {}] \
                      [get_property $pin arrival_max_$edge] [get_property $pin slew_max_$edge] $sinks $load]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set next ""
    foreach input $inputs {
        if {[lsearch {A CLK} [get_property $input lib_pin_name]] >= 0} {
            set next $input
        }
    }
    if {$next eq ""} {
        error "report_clock_path: no clock input on [get_full_name $cell]"
    }
    if {[string match *inv* $master]} {
        set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    }
    set pin $next
}

puts "clk_core latest sink [get_full_name $latest_pin] at ss_100C_1v60 with the derates, parasitics from $source"
puts [format "earliest %.3f ns, latest %.3f ns" $earliest $latest]
puts [format "%-48s %-16s %8s %8s %8s %6s %8s" "driver of the net" cell "sink ns" "stage ns" "slew ns" sinks "load pF"]
set previous 0.0
foreach row [lreverse $rows] {
    lassign $row name master arrival slew sinks load
    puts [format "%-48s %-16s %8.3f %8.3f %8.3f %6d %8s" $name $master $arrival \
              [expr {$arrival - $previous}] $slew $sinks $load]
    set previous $arrival
}

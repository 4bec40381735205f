# ==============================================================================
# clock_power.tcl : clock network power by tree level and cell
# ==============================================================================

set kit $::env(KIT_DIR)
set lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

read_liberty $lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $kit/sky130_sram_2kbyte_1rw1r_32x512_8.lib
read_liberty $kit/sky130_sram_1kbyte_1rw1r_32x256_8.lib
read_db $::env(ODB)

set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach clock [all_clocks] {
    set_propagated_clock $clock
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set wires [file tail $::env(SPEF)]
} else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
    set wires "placement estimate"
}

# ------------------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------------------
# As in the sign-off's power check, a cell belongs to the clock network when
# a clock reaches its output.
set network {}
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
        continue
    }
    set inst [get_cells -of_objects $pin]
    set clock_of([get_full_name $inst]) [get_property [lindex $clocks 0] full_name]
    lappend network $inst
}

proc level_of {name cell} {
    switch -glob -- $name {
        clk_core_pin_*        { return "pin buffer" }
        clk_core_centre_*     { return "central driver" }
        clk_core_*_head*      { return "head" }
        clk_core_*_driver*    { return "band driver" }
        clk_core_*_sector*    { return "sector driver" }
        clk_core_tap*         { return "tap" }
        clk_core_pad*         { return "delay cell" }
        clk_core_leaf*        { return "leaf buffer" }
    }
    if {[string match *lclkp* $cell]} {
        return [expr {[string match *_copy* $name] ? "gate copy" : "gate"}]
    }
    return "builder tree"
}

# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------
# With a table from the sign-off's power check, its figures are taken as
# they stand. Without one, each gate and copy gets the enable activity of
# its gate on the workload, and every cell behind a gate the gated clock's.
set table_power [expr {[info exists ::env(POWER_TABLE)] && $::env(POWER_TABLE) ne ""}]
if {$table_power} {
    set stream [open $::env(POWER_TABLE)]
    gets $stream
    while {[gets $stream line] >= 0} {
        lassign [split $line \t] name cell internal switching leakage total
        set listed($name) [list $internal $switching $leakage $total]
    }
    close $stream
    set source "sign-off power table"
} else {
    source $::env(GATE_ACTIVITY)
    # A global setting would also override the pin settings below.
    set_power_activity -input_ports [get_ports {scan_en test_mode}] -activity 0 -duty 0

    # The table is in transitions per second, the command takes them per ns.
    proc set_activity {pin density duty} {
        set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
    }

    proc gate_key {name} {
        regsub {_copy[0-9]+$} [string map {\\ {}} $name] {} key
        return $key
    }

    proc mark_gated {net density duty} {
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set_activity $pin $density $duty
            set inst [get_cells -of_objects $pin]
            set cell [get_property $inst ref_name]
            if {![regexp {clkbuf|clkinv|clkdlybuf|^sky130_fd_sc_hd__buf_} $cell]} {
                continue
            }
            foreach output [get_pins -of_objects $inst -filter "direction == output"] {
                set_activity $output $density $duty
                mark_gated [get_nets -of_objects $output] $density $duty
            }
        }
    }

    set missing 0
    foreach inst $network {
        if {![string match *lclkp* [get_property $inst ref_name]]} {
            continue
        }
        set key [gate_key [get_full_name $inst]]
        if {![info exists ::gate_activity($key)]} {
            incr missing
            continue
        }
        lassign $::gate_activity($key) gate_density gate_duty clock_density clock_duty
        set_activity [get_pins [get_full_name $inst]/GATE] $gate_density $gate_duty
        set output [get_pins [get_full_name $inst]/GCLK]
        set_activity $output $clock_density $clock_duty
        mark_gated [get_nets -of_objects $output] $clock_density $clock_duty
    }
    if {$missing > 0} {
        puts "FAIL $missing clock gates have no entry in the enable activity table"
        exit 1
    }
    set source "own run, gate enables from [file tail $::env(GATE_ACTIVITY)]"
}

# ------------------------------------------------------------------------------
# Sums by level and cell
# ------------------------------------------------------------------------------
set corner [sta::cmd_corner]
set total_power 0.0
foreach inst $network {
    set name  [string map {\\ {}} [get_full_name $inst]]
    set cell  [regsub {^sky130_fd_sc_hd__} [get_property $inst ref_name] {}]
    set level [level_of $name $cell]
    set key   [list $clock_of([get_full_name $inst]) $level $cell]

    if {$table_power} {
        if {![info exists listed($name)]} {
            puts "FAIL $name is not in the power table"
            exit 1
        }
        set power $listed($name)
    } else {
        set power [sta::instance_power $inst $corner]
    }

    set input_cap 0.0
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {[get_property $pin is_clock] || [regexp {/(A|CLK)$} [get_full_name $pin]]} {
            set port [get_lib_pins -quiet [get_property $inst ref_name]/[get_property $pin lib_pin_name]]
            if {$port ne ""} {
                set input_cap [expr {$input_cap + [get_property $port capacitance]}]
            }
        }
    }
    set load_cap 0.0
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            set load_cap [expr {$load_cap + [$net pin_capacitance $corner max] * 1e12 \
                                          + [$net wire_capacitance $corner max] * 1e12}]
        }
    }

    if {![info exists sums($key)]} {
        set sums($key) {0 0.0 0.0 0.0 0.0 0.0}
    }
    lassign $sums($key) count inputs loads internal switching total
    lassign $power p_internal p_switching p_leakage p_total
    set sums($key) [list [expr {$count + 1}] [expr {$inputs + $input_cap}] [expr {$loads + $load_cap}] \
                         [expr {$internal + $p_internal * 1e3}] [expr {$switching + $p_switching * 1e3}] \
                         [expr {$total + $p_total * 1e3}]]
    set total_power [expr {$total_power + $p_total * 1e3}]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
# The trees of clk_reg and clk_link are summed by level alone.
foreach key [array names sums] {
    lassign $key clock level cell
    if {$clock eq "clk_core"} {
        set rows($key) $sums($key)
        continue
    }
    set merged [list $clock $level various]
    if {![info exists rows($merged)]} {
        set rows($merged) {0 0.0 0.0 0.0 0.0 0.0}
        set cells($merged) {}
    }
    set total_row {}
    foreach old $rows($merged) new $sums($key) {
        lappend total_row [expr {$old + $new}]
    }
    set rows($merged) $total_row
    lappend cells($merged) $cell
}
foreach key [array names cells] {
    if {[llength $cells($key)] == 1} {
        set rows([lreplace $key 2 2 [lindex $cells($key) 0]]) $rows($key)
        unset rows($key)
    }
}

set order {"pin buffer" "central driver" "head" "band driver" "sector driver" "tap" \
           "delay cell" "gate" "gate copy" "leaf buffer" "builder tree"}
set out [open $::env(OUT) w]
puts $out "Clock network power of [file tail $::env(ODB)] at tt_025C_1v80 ($source, wires from $wires)"
puts $out ""
set rule "========  ==============  ===================  =====  ========  =======  ===========  ============  ========"
puts $out $rule
puts $out [format "%-8s  %-14s  %-19s  %5s  %8s  %7s  %11s  %12s  %8s" Clock Level Cell Count "Input pF" "Load pF" \
               "Internal mW" "Switching mW" "Total mW"]
puts $out $rule
foreach clock {clk_core clk_reg clk_link} {
    foreach level $order {
        foreach key [lsort [array names rows]] {
            lassign $key key_clock key_level cell
            if {$key_clock ne $clock || $key_level ne $level} {
                continue
            }
            lassign $rows($key) count inputs loads internal switching total
            set name [string toupper [string index $level 0]][string range $level 1 end]
            set shown [expr {$cell eq "various" ? $cell : "``$cell``"}]
            puts $out [format "%-8s  %-14s  %-19s  %5d  %8.3f  %7.3f  %11.2f  %12.2f  %8.2f" \
                           $clock $name $shown $count $inputs $loads $internal $switching $total]
        }
    }
}
puts $out $rule
puts $out [format "Clock network total: %.2f mW" $total_power]
close $out
puts [format "clock_power %.2f mW (%s)" $total_power $source]

# ==============================================================================
# check_liberty.tcl : Liberty model against flat timing at one corner
# ==============================================================================

foreach name {STEP CORNER FIGURES TOLERANCE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "check_liberty: FAIL $name is not set"
        exit 1
    }
}
set corner $::env(CORNER)
set figures $::env(FIGURES)

proc fail {text} {
    puts "check_liberty $::corner: FAIL $text"
    exit 1
}

# A clock port's slack is that of the paths that its clock times, so clock
# ports are left out. The reset inputs are too, because their bound ignores
# clock latency, which the model's recovery arcs include.
proc port_slacks {} {
    set skipped_ports {rst_core_n rst_reg_n rst_link_n}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend skipped_ports [get_full_name $source]
        }
    }
    set rows {}
    set names [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]]
    foreach name $names {
        if {$name in {VDD VSS} || $name in $skipped_ports} {
            continue
        }
        set port [get_ports $name]
        lappend rows [list $name [get_property $port direction] \
            [get_property $port slack_max] [get_property $port slack_min]]
    }
    return $rows
}

# ------------------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------------------
if {$::env(STEP) eq "flat"} {
    foreach name {ODB SPEF SDC KIT_DIR WRAPPER} {
        if {![info exists ::env($name)] || ![file readable $::env($name)] && $name ne "WRAPPER"} {
            fail "cannot read $name"
        }
    }
    set lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
    read_liberty $lib/sky130_fd_sc_hd__$corner.lib
    read_liberty $::env(KIT_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lib
    read_liberty $::env(KIT_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lib
    read_db $::env(ODB)

    # The budgets are read as plain numbers against ideal clock edges, as in
    # the integration SDC, and the clocks then follow the tree.
    set ::clock_tree_built 0
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(SPEF)

    set output [open $figures w]
    foreach row [port_slacks] {
        puts $output [join $row \t]
    }
    close $output

    # Wrapper with the block's ports, bus by bus
    set buses {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set direction [string tolower [$bterm getIoType]]
        if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
            dict lappend buses $base $bit
            dict set directions $base $direction
        } else {
            dict set buses $name {}
            dict set directions $name $direction
        }
    }
    set names [lsort -dictionary [dict keys $buses]]
    set wrapper [open $::env(WRAPPER) w]
    puts $wrapper "module mle_wrapper ([join $names {, }]);"
    foreach name $names {
        set bits [dict get $buses $name]
        set range ""
        if {[llength $bits] > 0} {
            set bits [lsort -integer $bits]
            set range "\[[lindex $bits end]:[lindex $bits 0]\] "
        }
        puts $wrapper "  [dict get $directions $name] $range$name;"
    }
    puts $wrapper "  mle u_mle ([join [lmap name $names {format .%s(%s) $name $name}] {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
    puts "check_liberty $corner: [llength [port_slacks]] ports timed flat"
    exit 0
}

# ------------------------------------------------------------------------------
# Model timing
# ------------------------------------------------------------------------------
foreach name {LIB WRAPPER SDC FUNC_SDC} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        fail "cannot read $name"
    }
}
if {![file readable $figures]} {
    fail "cannot read the flat figures $figures"
}
read_liberty $::env(LIB)
read_verilog $::env(WRAPPER)
link_design mle_wrapper
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The model's clock-to-output arcs carry no derate, so the functional
# constraints' cell derates are put on the block instance, as the chip must.
# Its setup and hold arcs already hold them, and a cell delay derate leaves
# checks alone.
set derates {}
set input [open $::env(FUNC_SDC)]
foreach line [split [read $input] \n] {
    if {[regexp {^set_timing_derate\s+-(late|early)\s+([0-9.]+)\s+-cell_delay\s*$} $line -> edge value]} {
        dict set derates $edge $value
    }
}
close $input
if {[dict size $derates] != 2} {
    fail "no late and early cell derate in $::env(FUNC_SDC)"
}
set_timing_derate -cell_delay -late  [dict get $derates late]  [get_cells u_mle]
set_timing_derate -cell_delay -early [dict get $derates early] [get_cells u_mle]

set input [open $figures]
set flat {}
foreach line [split [string trim [read $input]] \n] {
    lassign [split $line \t] name direction late early
    dict set flat $name [list $direction $late $early]
}
close $input

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------
# Setup and hold at an input, and the late and early clock-to-output at an
# output, show as the port's slack for the same budget in both runs. A port
# without a path must have none in both.
set tolerance $::env(TOLERANCE)
set misses {}
set compared 0
set worst 0.0
set worst_text ""
foreach row [port_slacks] {
    lassign $row name direction late early
    if {![dict exists $flat $name]} {
        lappend misses [list 1e9 "$name is not in the flat figures"]
        continue
    }
    lassign [dict get $flat $name] flat_direction flat_late flat_early
    set kinds [expr {$direction eq "input" ? {setup hold} : {late_output early_output}}]
    foreach kind $kinds model_slack [list $late $early] flat_slack [list $flat_late $flat_early] {
        set model_open [expr {![string is double -strict $model_slack] || abs($model_slack) > 1e6}]
        set flat_open  [expr {![string is double -strict $flat_slack] || abs($flat_slack) > 1e6}]
        if {$model_open && $flat_open} {
            continue
        }
        if {$model_open != $flat_open} {
            lappend misses [list 1e9 "$name $kind: flat $flat_slack, model $model_slack"]
            continue
        }
        incr compared
        set difference [expr {$model_slack - $flat_slack}]
        if {abs($difference) > abs($worst)} {
            set worst $difference
            set worst_text [format "%s %s: flat %.3f, model %.3f" $name $kind $flat_slack $model_slack]
        }
        if {abs($difference) > $tolerance} {
            lappend misses [list [expr {abs($difference)}] \
                [format "%s %s: flat %.3f, model %.3f ns" $name $kind $flat_slack $model_slack]]
        }
    }
}
dict for {name values} $flat {
    if {[llength [get_ports -quiet $name]] == 0} {
        lappend misses [list 1e9 "$name is missing from the model"]
    }
}

puts [format "check_liberty %s: %d port arcs compared, largest difference %.4f ns (%s)" \
    $corner $compared $worst $worst_text]
if {$compared == 0} {
    fail "no port arc was compared"
}
if {[llength $misses] > 0} {
    foreach miss [lrange [lsort -real -decreasing -index 0 $misses] 0 19] {
        puts "  [lindex $miss 1]"
    }
    fail "[llength $misses] port arcs differ by more than $tolerance ns"
}
puts "check_liberty $corner: pass"

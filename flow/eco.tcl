# ==============================================================================
# eco.tcl : timing and slew repair on the routed database
# ==============================================================================

set kit $::env(KIT_DIR)
set lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

define_corners slow fast
read_liberty -corner slow $lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach corner {slow fast} {
    read_liberty -corner $corner $kit/sky130_sram_2kbyte_1rw1r_32x512_8.lib
    read_liberty -corner $corner $kit/sky130_sram_1kbyte_1rw1r_32x256_8.lib
}
read_db $::env(ODB_IN)

set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# Vias get the typical contact resistance of the kit's Magic technology file,
# which the technology LEF leaves out.
# The slow corner takes the kit's maximum RC and the fast one its minimum.
proc extract {} {
    set tech [ord::get_db_tech]
    dict for {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
        [$tech findLayer $layer] setResistance $ohms
    }
    foreach corner {slow fast} rules [list $::env(RC_RULES_SLOW) $::env(RC_RULES_FAST)] {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $rules
        set spef [file join $::env(ECO_DIR) eco_$corner.spef]
        write_spef $spef
        read_spef -corner $corner $spef
    }
}

# Sign-off's antenna check failed a net at exactly its ratio that the
# flow's checker passes, so every repair also takes the nets within a margin
# of their ratios below it, whether or not the checker finds a violation.
proc repair_antenna_rounds {} {
    for {set round 1} {$round <= 3} {incr round} {
        repair_antennas -ratio_margin $::env(ECO_ANTENNA_MARGIN)
        detailed_route -output_drc [file join $::env(ECO_DIR) eco_drc.rpt] -verbose 0
        if {[check_antennas] == 0} {
            break
        }
    }
}

proc summary {label} {
    set setup [worst_slack -max]
    set hold  [worst_slack -min]
    set setup_count [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000]]
    set hold_count  [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000]]
    puts [format "eco %s: setup %.3f ns (%d endpoints below zero), hold %.3f ns (%d below zero), slew %d, load %d" \
              $label $setup $setup_count $hold $hold_count \
              [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    return [list $setup $hold $setup_count $hold_count]
}

# Scan enable nets carry no case analysis during repairs, as in the flow.
unset_case_analysis [get_ports {scan_en test_mode}]
extract
lassign [summary before] setup hold setup_count hold_count

# ------------------------------------------------------------------------------
# Repair rounds
# ------------------------------------------------------------------------------
# A round repairs slew, then setup and hold below their margins, legalizes
# only new and changed cells, and routes again the nets of those cells. Slew
# repair and the new wires move hold, so a round that ends below zero is
# followed by another.
set block [ord::get_db_block]
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
    # Every cell is noted with its master and place first.
    array unset before
    foreach inst [$block getInsts] {
        set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    global_route -start_incremental
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin -setup_margin 0

    set changed {}
    set locked  {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation]]
        if {![info exists before($name)] || $before($name) ne $now} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set touched {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && $net ni $touched} {
                lappend touched $net
            }
        }
    }
    foreach net $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco round $round: [llength $changed] cells new or changed, [llength $touched] nets to route again"

    global_route -end_incremental
    if {[llength $touched] > 0} {
        detailed_route -output_drc [file join $::env(ECO_DIR) eco_drc.rpt] -verbose 0
        repair_antenna_rounds
    }

    extract
    lassign [summary "after round $round"] setup hold setup_count hold_count
    if {[llength $touched] == 0 || ($setup >= 0 && $hold >= 0)} {
        break
    }
}

# ------------------------------------------------------------------------------
# Trunk repair
# ------------------------------------------------------------------------------
# Where signal wires take the tracks beside a clock trunk, the router narrows
# the trunk to single width. Each pass takes up the trunk nets with such a
# segment away from their pins, and the signal nets with met3 or met4 wire
# within 1.5 um of one, and routes them again, so that the trunks find the
# tracks free. A band that widened with each pass took up more nets and left
# more narrow wire.
proc is_repeater {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 0
    }
    set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    if {$cell eq ""} {
        return 0
    }
    return [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
}

proc trunk_nets {block} {
    set nets {}
    foreach clock {clk_core clk_reg clk_link} {
        set pending [list [[$block findBTerm $clock] getNet]]
        while {[llength $pending] > 0} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            set trunk 1
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} {
                    continue
                }
                set inst [$iterm getInst]
                if {![is_repeater $inst] && ![string match *lclkp* [[$inst getMaster] getName]]} {
                    set trunk 0
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
            if {$trunk} {
                lappend nets $net
            }
        }
    }
    return $nets
}

# Narrow met3 and met4 segments of a net, less the row height around its
# pins, where the router reaches a pin at the default width.
proc narrow_segments {net allowance wide} {
    set boxes {}
    foreach iterm [$net getITerms] {
        lappend boxes [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
        lappend boxes [$bterm getBBox]
    }
    set found {}
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
        if {[$shape isVia] || [$iterator isPatch]} {
            continue
        }
        set layer [[$shape getTechLayer] getName]
        if {$layer in {met3 met4} && min([$shape getDX], [$shape getDY]) >= $wide} {
            continue
        }
        set box [$shape getBox]
        set near 0
        foreach pin $boxes {
            if {[$box xMin] >= [$pin xMin] - $allowance && [$box xMax] <= [$pin xMax] + $allowance &&
                [$box yMin] >= [$pin yMin] - $allowance && [$box yMax] <= [$pin yMax] + $allowance} {
                set near 1
                break
            }
        }
        if {!$near} {
            lappend found [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $found
}

# A round that changed nothing repaired no antenna, so the nets near their
# ratios get a repair here, and the passes below find any trunk it narrowed.
repair_antenna_rounds

set allowance [[[lindex [$block getRows] 0] getSite] getHeight]
set wide      [expr {2 * [[[ord::get_db_tech] findLayer met3] getWidth]}]
set reach     [expr {int(1.5 * [$block getDefUnits])}]
set trunks    [trunk_nets $block]
set previous  {}
for {set pass 1} {$pass <= $::env(ECO_TRUNK_PASSES)} {incr pass} {
    set narrow {}
    set jog_nets {}
    foreach net $trunks {
        if {[$net getWire] eq "NULL"} {
            continue
        }
        set segments [narrow_segments $net $allowance $wide]
        if {[llength $segments] > 0} {
            lappend jog_nets $net
            set narrow [concat $narrow $segments]
        }
    }
    if {[llength $jog_nets] == 0} {
        puts "eco trunk pass $pass: no narrow trunk segment"
        break
    }

    # A segment that a pass left as it was leaves a pin past the pin window,
    # usually beside a strap's via stack. The cell of the nearest pin is moved
    # 5 um away from it, so that the router reaches the pin another way.
    if {$narrow eq $previous} {
        global_route -start_incremental
        set moved {}
        foreach segment $narrow {
            lassign $segment layer x0 y0 x1 y1
            set x [expr {($x0 + $x1) / 2}]
            set y [expr {($y0 + $y1) / 2}]
            set nearest ""
            set best 1e12
            foreach net $jog_nets {
                foreach iterm [$net getITerms] {
                    set box [$iterm getBBox]
                    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
                    if {$distance < $best} {
                        set best $distance
                        set nearest $iterm
                    }
                }
            }
            set inst [$nearest getInst]
            if {[[$inst getMaster] isBlock] || $inst in $moved} {
                continue
            }
            lassign [$inst getLocation] cell_x cell_y
            set step [expr {int(5 * [$block getDefUnits])}]
            set cell_x [expr {$x > $cell_x ? $cell_x - $step : $cell_x + $step}]
            $inst setLocation $cell_x $cell_y
            lappend moved $inst
        }
        set locked {}
        foreach inst [$block getInsts] {
            if {$inst ni $moved && [$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        set touched {}
        foreach inst $moved {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && $net ni $touched} {
                    lappend touched $net
                    if {[$net getWire] ne "NULL"} {
                        odb::dbWire_destroy [$net getWire]
                    }
                }
            }
        }
        global_route -end_incremental
        puts "eco trunk pass $pass: [llength $moved] cells moved from pins that the passes left narrow,\
              [llength $touched] nets routed again"
        detailed_route -output_drc [file join $::env(ECO_DIR) eco_drc.rpt] -verbose 0
        set previous {}
        continue
    }
    set previous $narrow

    # Signal nets whose wire box meets a segment are read shape by shape.
    set neighbours {}
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL" || $net in $jog_nets || $net in $trunks} {
            continue
        }
        set bbox [[$net getWire] getBBox]
        if {$bbox eq "NULL" || $bbox eq ""} {
            continue
        }
        set candidate 0
        foreach segment $narrow {
            lassign $segment layer x0 y0 x1 y1
            if {[$bbox xMax] >= $x0 - $reach && [$bbox xMin] <= $x1 + $reach &&
                [$bbox yMax] >= $y0 - $reach && [$bbox yMin] <= $y1 + $reach} {
                set candidate 1
                break
            }
        }
        if {!$candidate} {
            continue
        }
        set hit 0
        $iterator begin [$net getWire]
        while {!$hit && [$iterator next $shape]} {
            if {[$shape isVia]} {
                continue
            }
            set layer [[$shape getTechLayer] getName]
            foreach segment $narrow {
                lassign $segment segment_layer x0 y0 x1 y1
                if {$layer eq $segment_layer &&
                    [$shape xMax] >= $x0 - $reach && [$shape xMin] <= $x1 + $reach &&
                    [$shape yMax] >= $y0 - $reach && [$shape yMin] <= $y1 + $reach} {
                    set hit 1
                    break
                }
            }
        }
        if {$hit} {
            lappend neighbours $net
        }
    }

    puts "eco trunk pass $pass: [llength $narrow] narrow segments on [llength $jog_nets] trunk nets,\
          [llength $neighbours] signal nets beside them routed again"
    foreach net [concat $jog_nets $neighbours] {
        odb::dbWire_destroy [$net getWire]
    }
    detailed_route -output_drc [file join $::env(ECO_DIR) eco_drc.rpt] -verbose 0
    repair_antenna_rounds
}

extract
summary "after trunk repair"

write_db $::env(ODB_OUT)

# ==============================================================================
# eco_layout.tcl : gate patch joined to the routed release database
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

set db    [ord::get_db]
set block [ord::get_db_block]
set eco_dir $::env(ECO_DIR)

# ------------------------------------------------------------------------------
# Parasitics and timing summary
# ------------------------------------------------------------------------------
# Vias get the typical contact resistance of the kit's Magic technology file,
# which the technology LEF leaves out. The slow corner takes the kit's maximum
# RC and the fast one its minimum.
proc extract {} {
    set tech [ord::get_db_tech]
    dict for {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
        [$tech findLayer $layer] setResistance $ohms
    }
    foreach corner {slow fast} rules [list $::env(RC_RULES_SLOW) $::env(RC_RULES_FAST)] {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $rules
        set spef [file join $::eco_dir eco_$corner.spef]
        write_spef $spef
        read_spef -corner $corner $spef
    }
}

proc summary {label} {
    set setup [worst_slack -max]
    set hold  [worst_slack -min]
    puts [format "eco %s: setup %.3f ns, hold %.3f ns, slew %d, load %d" $label $setup $hold \
              [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    return [list $setup $hold [sta::max_slew_violation_count]]
}

# Scan enable nets carry no case analysis, as in the flow's repairs.
unset_case_analysis [get_ports {scan_en test_mode}]

# ------------------------------------------------------------------------------
# Start
# ------------------------------------------------------------------------------
# Every cell of the start database is noted with its master and place, so
# that the end can show that none moved.
array set start {}
foreach inst [$block getInsts] {
    set start([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set start_count [array size start]

extract
lassign [summary "start"] start_setup start_hold start_slew

# The patch takes free sites, which fill cells hold in the start database.
# They are put back once the patch is routed.
remove_fillers
proc cell_state {} {
    set state [dict create]
    foreach inst [$::block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $state
}

set start_state [cell_state]
global_route -start_incremental

# ------------------------------------------------------------------------------
# Patch cells and nets
# ------------------------------------------------------------------------------
# The generated edit list calls these five procedures.
array set port_net {}
array set patch_net {}
set patch_cells {}
set driven_pins {}

# A new register is a scan flop beside its reference register, on the same
# clock, reset and scan enable nets, and joins the scan chain right behind it.
set new_flops {}

proc eco_flop {name master reference} {
    set ref_inst [$::block findInst $reference]
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    foreach pin {CLK RESET_B SCE} {
        [$inst findITerm $pin] connect [[$ref_inst findITerm $pin] getNet]
    }
    set chain_net [[$ref_inst findITerm Q] getNet]
    set next {}
    foreach iterm [$chain_net getITerms] {
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SCD"} {
            lappend next $iterm
        }
    }
    if {[llength $next] != 1} {
        error "eco: $reference feeds [llength $next] scan inputs, not one"
    }
    set next [lindex $next 0]
    set q_net [odb::dbNet_create $::block eco_[string map {[ _ ] "" $ _ . _} [lindex [split $name \$] 0]]]
    [$inst findITerm Q] connect $q_net
    [$inst findITerm SCD] connect $chain_net
    $next disconnect
    $next connect $q_net
    $inst setLocation {*}[$ref_inst getLocation]
    $inst setPlacementStatus PLACED
    lappend ::new_flops $inst
    puts "eco flop: $name beside $reference, before [[$next getInst] getName] in its scan chain"
}

proc eco_port {bit inst pin} {
    set iterm [[$::block findInst $inst] findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "eco: $inst/$pin has no net"
    }
    set ::port_net($bit) $net
}

proc eco_cell {master name} {
    set cell_master [$::db findMaster $master]
    if {$cell_master eq "NULL"} {
        error "eco: no master $master"
    }
    set inst [odb::dbInst_create $::block $cell_master eco[string map {_ ""} $name]]
    set ::patch_cell($name) $inst
    lappend ::patch_cells $inst
}

proc patch_net {name} {
    if {[info exists ::port_net($name)]} {
        return $::port_net($name)
    }
    if {![info exists ::patch_net($name)]} {
        if {[regexp {^_0*(\d+)_$} $name -> number]} {
            set net_name eco_net_$number
        } else {
            set net_name eco_[string map {[ _ ] ""} $name]
        }
        set ::patch_net($name) [odb::dbNet_create $::block $net_name]
    }
    return $::patch_net($name)
}

proc eco_connect {cell pin net} {
    [$::patch_cell($cell) findITerm $pin] connect [patch_net $net]
}

proc eco_drive {bit inst} {
    set iterm [[$::block findInst $inst] findITerm D]
    $iterm disconnect
    $iterm connect [patch_net $bit]
    lappend ::driven_pins $iterm
}

source $::env(EDIT_TCL)

# The start database keeps no supply rules, so they are given again for the
# new cells here and for the fill cells at the end.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^(VGND|VNB)$} -ground
global_connect
puts "eco patch: [llength $patch_cells] cells, [array size patch_net] new nets,\
      [llength $driven_pins] register inputs driven"

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# Each patch cell starts at the centre of the drivers of the start nets that
# it reads and of the placed pins on its own nets, and the detailed placer
# moves it to the nearest free sites. Every other cell is locked meanwhile.
proc pin_centre {inst placed} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set start_net [expr {![string match eco_* [$net getName]]}]
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || ![dict exists $placed $other_inst]} {
                continue
            }
            if {$start_net && [$other getIoType] ne "OUTPUT"} {
                continue
            }
            lassign [$other_inst getLocation] other_x other_y
            incr x $other_x
            incr y $other_y
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set is_patch [dict create]
foreach inst $patch_cells {
    dict set is_patch $inst 1
}
set placed [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $is_patch $inst]} {
        dict set placed $inst 1
    }
}

# A cell that drives a register's D pin starts beside that register.
set anchored [dict create]
foreach iterm $driven_pins {
    foreach other [[$iterm getNet] getITerms] {
        set inst [$other getInst]
        if {[$other getIoType] eq "OUTPUT" && [dict exists $is_patch $inst]} {
            $inst setLocation {*}[[$iterm getInst] getLocation]
            $inst setPlacementStatus PLACED
            dict set anchored $inst 1
            dict set placed $inst 1
        }
    }
}

# The others move to the centre of their neighbours over a few passes, from
# the registers outwards.
for {set pass 1} {$pass <= 8} {incr pass} {
    foreach inst $patch_cells {
        if {[dict exists $anchored $inst]} {
            continue
        }
        set centre [pin_centre $inst $placed]
        if {$centre eq {}} {
            continue
        }
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
        dict set placed $inst 1
    }
}
foreach inst $patch_cells {
    if {![dict exists $placed $inst]} {
        error "eco: patch cell [$inst getName] has no placed neighbour"
    }
}

array set target {}
foreach inst $patch_cells {
    set target($inst) [$inst getLocation]
}

proc legalize {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {![info exists ::start([$inst getName])] || [$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
}
legalize

set distance 0.0
foreach inst $patch_cells {
    lassign $target($inst) target_x target_y
    lassign [$inst getLocation] x y
    set distance [expr {max($distance, (abs($x - $target_x) + abs($y - $target_y)) / double([$block getDefUnits]))}]
}
puts [format "eco placement: largest move of a patch cell from its target %.1f um" $distance]

# ------------------------------------------------------------------------------
# Repairs and routing
# ------------------------------------------------------------------------------
# The patch was built for area. Repairs size its cells and buffer its nets
# and the start nets that it reads, and leave every other cell and net alone.
set_dont_touch [get_cells *]
unset_dont_touch [get_cells eco*]
set_dont_touch [get_nets *]
unset_dont_touch [get_nets eco_*]
foreach bit [array names port_net] {
    unset_dont_touch [get_nets [$port_net($bit) getName]]
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

proc repair {setup_margin} {
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0
    legalize
}

# Only the nets of cells that are new or changed since the state given are
# routed again.
proc route_changed {before} {
    set touched [dict create]
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] &&
            [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched $net 1
            }
        }
    }
    foreach net [dict keys $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco routing: [dict size $touched] nets to route"
    global_route -end_incremental
    detailed_route -output_drc [file join $::eco_dir eco_drc.rpt] -verbose 0

    # Sign-off's antenna check failed a net at exactly its ratio that the
    # flow's checker passes, so every repair also takes the nets within a
    # margin of their ratios below it.
    for {set round 1} {$round <= 3} {incr round} {
        repair_antennas -ratio_margin $::env(ECO_ANTENNA_MARGIN)
        detailed_route -output_drc [file join $::eco_dir eco_drc.rpt] -verbose 0
        if {[check_antennas] == 0} {
            break
        }
    }
}

# The first repair works from placement parasitics with a wider setup margin,
# because routing adds to the patch's wires. Later rounds work from the
# extracted wires.
estimate_parasitics -placement
repair $::env(ECO_PLACE_SETUP_MARGIN)
route_changed $start_state

for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
    extract
    lassign [summary "round $round"] setup hold slew
    if {$setup >= $::env(ECO_SETUP_MARGIN) && $hold >= 0 && $slew <= $start_slew} {
        break
    }
    set before [cell_state]
    global_route -start_incremental
    repair $::env(ECO_SETUP_MARGIN)
    route_changed $before
}

# ------------------------------------------------------------------------------
# Trunk repair
# ------------------------------------------------------------------------------
# Where the router took the tracks beside a clock trunk for the patch's nets,
# it narrowed the trunk to single width. Each pass routes again the trunk nets
# with such a segment away from their pins and the signal nets with met3 or
# met4 wire within 1.5 um of one, so that the trunks find the tracks free. No
# cell moves, so a pass that leaves the same segments ends the repair.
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
    if {$narrow eq $previous} {
        puts "eco trunk pass $pass: [llength $narrow] narrow segments left as they were"
        break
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
    detailed_route -output_drc [file join $eco_dir eco_drc.rpt] -verbose 0
    for {set round 1} {$round <= 3} {incr round} {
        repair_antennas -ratio_margin $::env(ECO_ANTENNA_MARGIN)
        detailed_route -output_drc [file join $eco_dir eco_drc.rpt] -verbose 0
        if {[check_antennas] == 0} {
            break
        }
    }
}

# ------------------------------------------------------------------------------
# Fill and checks
# ------------------------------------------------------------------------------
# The hold on start cells and nets ends here, since a held supply net takes
# no new connection.
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set moved 0
set removed 0
foreach name [array names start] {
    if {[string match FILLER* $name]} {
        continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr removed
        puts "eco: start cell $name removed"
        continue
    }
    lassign $start($name) master location orient
    if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        incr moved
        puts "eco: start cell $name changed from $master at $location"
    }
}
set added 0
foreach inst [$block getInsts] {
    if {![info exists start([$inst getName])] && ![string match FILLER* [$inst getName]]} {
        incr added
    }
}
puts "eco cells: $added added, $removed removed, $moved moved or resized, fill cells aside"

extract
summary "after patch"
report_checks -path_delay max -group_path_count 3 -format end -through [get_pins -of_objects [get_cells eco*]]
report_checks -path_delay min -group_path_count 3 -format end -through [get_pins -of_objects [get_cells eco*]]

write_db $::env(ODB_OUT)

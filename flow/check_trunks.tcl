# ==============================================================================
# check_trunks.tcl : clock trunk layers and widths on the routed design
# ==============================================================================

if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
    puts "FAIL no readable database in ODB"
    exit 1
}

# Liberty tells buffers and inverters from other cells.
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_db $::env(ODB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------------------
# Trunk rule
# ------------------------------------------------------------------------------
set trunk_layers {met3 met4}
foreach name $trunk_layers {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        puts "FAIL no layer $name in the technology"
        exit 1
    }
    set min_width [$layer getMinWidth]
    if {$min_width <= 0} {
        set min_width [$layer getWidth]
    }
    if {$min_width <= 0} {
        puts "FAIL no minimum width for $name"
        exit 1
    }
    set trunk_width($name) [expr {2 * $min_width}]
}

# Wire within one row height of a driver or load pin is pin access and is
# not judged. The router reaches an li1 pin through a via stack that it may
# set on the nearest free met2 and met3 tracks, and joins it at the default
# width before the doubled wire starts.
set allowance [[[lindex [$block getRows] 0] getSite] getHeight]

# ------------------------------------------------------------------------------
# Trunk nets
# ------------------------------------------------------------------------------
# A trunk net is reached from a clock port through buffers, inverters and
# clock gates, and drives no flop and no SRAM.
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

set trunk_nets {}
foreach clock {clk_core clk_reg clk_link} {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        puts "FAIL no net on port $clock"
        exit 1
    }
    set pending [list [$port getNet]]
    set found 0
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
            lappend trunk_nets $clock $net
            incr found
        }
    }
    if {$found == 0} {
        puts "FAIL no trunk net found for $clock"
        exit 1
    }
    set trunk_count($clock) $found
}

# ------------------------------------------------------------------------------
# Wire measurement
# ------------------------------------------------------------------------------
# A segment's length is its long side less its width, which removes the end
# extensions. Vias and the router's minimum-area patches at them are not
# wire and are left out. Only the part of an off-rule segment outside every pin window
# counts against the rule.
proc pin_windows {net allowance} {
    set windows {}
    set boxes {}
    foreach iterm [$net getITerms] {
        lappend boxes [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
        lappend boxes [$bterm getBBox]
    }
    foreach box $boxes {
        lappend windows [list [expr {[$box xMin] - $allowance}] [expr {[$box yMin] - $allowance}] \
                              [expr {[$box xMax] + $allowance}] [expr {[$box yMax] + $allowance}]]
    }
    return $windows
}

proc outside_length {box windows} {
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
    if {$horizontal} {
        set low $x0
        set high $x1
    } else {
        set low $y0
        set high $y1
    }
    set covered {}
    foreach window $windows {
        lassign $window wx0 wy0 wx1 wy1
        if {$horizontal} {
            if {$wy0 > $y0 || $wy1 < $y1} continue
            set start [expr {max($wx0, $x0)}]
            set end [expr {min($wx1, $x1)}]
        } else {
            if {$wx0 > $x0 || $wx1 < $x1} continue
            set start [expr {max($wy0, $y0)}]
            set end [expr {min($wy1, $y1)}]
        }
        if {$end > $start} {
            lappend covered [list $start $end]
        }
    }
    set inside 0
    set reach $low
    foreach interval [lsort -integer -index 0 $covered] {
        lassign $interval start end
        set start [expr {max($start, $reach)}]
        if {$end > $start} {
            incr inside [expr {$end - $start}]
        }
        set reach [expr {max($reach, $end)}]
    }
    return [expr {max(0, $high - $low - $inside)}]
}

set off_segments {}
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set unrouted {}
set net_rows {}
foreach {clock net} $trunk_nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend unrouted [$net getName]
        continue
    }
    set windows [pin_windows $net $allowance]
    set net_total 0
    set net_off 0
    set net_layers {}
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia] || [$iterator isPatch]} {
            continue
        }
        set layer [[$shape getTechLayer] getName]
        set box [$shape getBox]
        set width [expr {min([$shape getDX], [$shape getDY])}]
        set length [expr {max([$shape getDX], [$shape getDY]) - $width}]
        set key [list $layer $width]
        if {![info exists length_by($key)]} {
            set length_by($key) 0
            set off_by($key) 0
        }
        incr length_by($key) $length
        incr net_total $length

        if {$layer in $trunk_layers && $width >= $trunk_width($layer)} {
            continue
        }
        set off [outside_length $box $windows]
        if {$off > $length} {
            set off $length
        }
        incr off_by($key) $off
        incr net_off $off
        if {$off > 0} {
            lappend off_segments [list [$net getName] $layer $box $off]
        }
        if {$off > 0 && $layer ni $net_layers} {
            lappend net_layers $layer
        }
    }
    lappend net_rows [list [$net getName] $clock $net_total $net_off $net_layers]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

puts ""
puts [format "Trunk nets: clk_core %d, clk_reg %d, clk_link %d. Pin window %.2f um." \
          $trunk_count(clk_core) $trunk_count(clk_reg) $trunk_count(clk_link) [um $allowance]]
puts [format "Rule: %s at %.2f and %.2f um or wider." [join $trunk_layers " and "] \
          [um $trunk_width(met3)] [um $trunk_width(met4)]]
puts ""
puts [format "%-6s %9s %12s %12s" layer "width um" "length um" "off rule um"]
set total 0
set total_off 0
foreach key [lsort -index 0 [lsort -integer -index 1 [array names length_by]]] {
    lassign $key layer width
    puts [format "%-6s %9.3f %12.1f %12.1f" $layer [um $width] [um $length_by($key)] [um $off_by($key)]]
    incr total $length_by($key)
    incr total_off $off_by($key)
}
puts [format "%-6s %9s %12.1f %12.1f" total "" [um $total] [um $total_off]]

set worst [lsort -integer -decreasing -index 3 $net_rows]
puts ""
puts [format "%-36s %-9s %10s %12s  %s" "worst nets" clock "length um" "off rule um" layers]
foreach row [lrange $worst 0 9] {
    lassign $row name clock net_total net_off layers
    if {$net_off == 0} {
        break
    }
    puts [format "%-36s %-9s %10.1f %12.1f  %s" $name $clock [um $net_total] [um $net_off] [join $layers ,]]
}

# ------------------------------------------------------------------------------
# Off-rule segments and what they meet
# ------------------------------------------------------------------------------
# With TRUNK_JOGS set, each off-rule segment is listed with the supply shapes
# and SRAMs within 2 um of it, to find what made the router narrow it.
if {[info exists ::env(TRUNK_JOGS)] && $::env(TRUNK_JOGS)} {
    set reach [expr {2 * $dbu}]
    set supply {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    set name "via [[$via getBottomLayer] getName]"
                } else {
                    set name "[[$box getTechLayer] getName] [$net getName]"
                }
                lappend supply [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    puts ""
    puts [format "%-34s %-5s %9s %9s %7s  %s" "off-rule segment" layer "x um" "y um" "um" "meets"]
    foreach segment [lsort -integer -decreasing -index 3 $off_segments] {
        lassign $segment name layer box off
        set x0 [expr {[$box xMin] - $reach}]
        set y0 [expr {[$box yMin] - $reach}]
        set x1 [expr {[$box xMax] + $reach}]
        set y1 [expr {[$box yMax] + $reach}]
        set meets {}
        foreach item [concat $supply $macros] {
            lassign $item what ix0 iy0 ix1 iy1
            if {$ix1 < $x0 || $ix0 > $x1 || $iy1 < $y0 || $iy0 > $y1} {
                continue
            }
            if {[string match "via *" $what] || [lindex $what 0] in [list $layer met4 met5] || [string match u_* $what]} {
                lappend meets $what
            }
        }
        set meets [lsort -unique $meets]
        if {[llength $meets] == 0} {
            set meets [list "no supply shape or SRAM"]
        }
        puts [format "%-34s %-5s %9.2f %9.2f %7.2f  %s" $name $layer \
                  [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
                  [um $off] [join $meets ", "]]
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
set misses {}
if {[llength $unrouted] > 0} {
    lappend misses "[llength $unrouted] trunk nets unrouted ([lindex $unrouted 0] first)"
}
set off_nets 0
foreach row $net_rows {
    if {[lindex $row 3] > 0} {
        incr off_nets
    }
}
if {$total_off > 0} {
    lappend misses [format "%.1f um off the rule on %d of %d nets" [um $total_off] $off_nets [llength $net_rows]]
}
if {[llength $misses] > 0} {
    puts "check_trunks: FAIL [join $misses {, }]"
    exit 1
}
puts [format "check_trunks: pass, %.1f um of trunk wire on the rule" [um $total]]

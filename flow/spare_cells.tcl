# ==============================================================================
# spare_cells.tcl : fixed spare cell clusters for metal-only changes
# ==============================================================================

set block  [ord::get_db_block]
set db     [ord::get_db]
set dbu    [$block getDefUnits]
set prefix sky130_fd_sc_hd__

set pitch              [expr {round($::env(SPARE_PITCH) * $dbu)}]
set control_pitch      [expr {round($::env(SPARE_CONTROL_PITCH) * $dbu)}]
set flop_pitch         [expr {round($::env(SPARE_FLOP_PITCH) * $dbu)}]
set control_flop_pitch [expr {round($::env(SPARE_CONTROL_FLOP_PITCH) * $dbu)}]
set cluster_rows       $::env(SPARE_ROWS)
set tie_master         [$db findMaster ${prefix}$::env(SPARE_TIE_CELL)]

# ------------------------------------------------------------------------------
# Rows, keep-outs and blockages
# ------------------------------------------------------------------------------
# Row pieces are kept by row bottom, with their orientation. Cells already
# placed (well taps) are kept per row as occupied spans.
set site_width 0
set row_height 0
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend pieces([$box yMin]) [list [$box xMin] [$box xMax]]
    set row_orient([$box yMin]) [$row getOrient]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
}
set first_row [lindex [lsort -integer [array names pieces]] 0]

set macro_boxes {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } elseif {[$inst isPlaced]} {
        lappend occupied([$box yMin]) [list [$box xMin] [$box xMax]]
    }
}

set blockage_boxes {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockage_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc inside {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

proc row_of {y} {
    set bottom [expr {$::first_row + ($y - $::first_row) / $::row_height * $::row_height}]
    if {![info exists ::pieces($bottom)]} {
        return ""
    }
    return $bottom
}

proc on_rows {x y} {
    set bottom [row_of $y]
    if {$bottom eq ""} {
        return 0
    }
    foreach piece $::pieces($bottom) {
        lassign $piece x0 x1
        if {$x >= $x0 && $x < $x1} {
            return 1
        }
    }
    return 0
}

# A wire from a cluster reaches a point if one of the two L-shaped routes
# between them passes no SRAM.
proc crosses_macro {x0 y0 x1 y1} {
    set left   [expr {min($x0, $x1)}]
    set right  [expr {max($x0, $x1)}]
    set bottom [expr {min($y0, $y1)}]
    set top    [expr {max($y0, $y1)}]
    foreach box $::macro_boxes {
        lassign $box mx0 my0 mx1 my1
        if {$left < $mx1 && $right > $mx0 && $bottom < $my1 && $top > $my0} {
            return 1
        }
    }
    return 0
}

proc reaches {x0 y0 x1 y1 limit} {
    if {abs($x1 - $x0) + abs($y1 - $y0) > $limit} {
        return 0
    }
    if {![crosses_macro $x0 $y0 $x1 $y0] && ![crosses_macro $x1 $y0 $x1 $y1]} {
        return 1
    }
    expr {![crosses_macro $x0 $y0 $x0 $y1] && ![crosses_macro $x0 $y1 $x1 $y1]}
}

# ------------------------------------------------------------------------------
# Cluster contents
# ------------------------------------------------------------------------------
proc mix_cells {mix} {
    set cells {}
    foreach entry $mix {
        lassign [split $entry :] kind count
        set master [[ord::get_db] findMaster sky130_fd_sc_hd__$kind]
        if {$master eq "NULL"} {
            error "Spare cells: no master $kind"
        }
        for {set i 0} {$i < $count} {incr i} {
            lappend cells [list $kind $master]
        }
    }
    return [lsort -decreasing -integer -command {apply {{a b} {
        expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}}}} $cells]
}

# A span is free if it lies on one row piece, clear of placed cells and
# blockages.
proc free_span {bottom x0 x1} {
    foreach piece $::pieces($bottom) {
        lassign $piece p0 p1
        if {$x0 >= $p0 && $x1 <= $p1} {
            if {[info exists ::occupied($bottom)]} {
                foreach span $::occupied($bottom) {
                    lassign $span s0 s1
                    if {$x0 < $s1 && $x1 > $s0} {
                        return 0
                    }
                }
            }
            foreach box $::blockage_boxes {
                lassign $box bx0 by0 bx1 by1
                if {$x0 < $bx1 && $x1 > $bx0 && $bottom < $by1 && $bottom + $::row_height > $by0} {
                    return 0
                }
            }
            return 1
        }
    }
    return 0
}

# The cells of a cluster are packed into a few rows from a start, widest
# first, each into the row that is least full. Taps and other clusters are
# stepped over, and a cluster spreads at most half a pitch. The tie cell
# comes first, with a free site on each side, because conb_1 abutting some
# cells breaks rule npc.2. Returns the slots, or nothing if the cluster
# does not fit there.
proc pack_from {rows start cells} {
    set limit [expr {$start + $::pitch / 2}]
    foreach row $rows {
        set cursor($row) $start
    }
    set slots {}
    foreach cell $cells {
        lassign $cell kind master
        set pad [expr {$master eq $::tie_master ? $::site_width : 0}]
        set row [lindex $rows 0]
        foreach candidate $rows {
            if {$cursor($candidate) < $cursor($row)} {
                set row $candidate
            }
        }
        set left [expr {$cursor($row) + $pad}]
        while {![free_span $row [expr {$left - $pad}] [expr {$left + [$master getWidth] + $pad}]]} {
            incr left $::site_width
            if {$left > $limit} {
                return {}
            }
        }
        lappend slots [list $kind $master $left $row]
        set cursor($row) [expr {$left + [$master getWidth] + $pad}]
    }
    return $slots
}

# A cluster that finds no room east of its start, as at the east side of a
# channel, starts further west, by up to half a pitch.
proc pack {x y cells} {
    set bottom [row_of $y]
    if {$bottom eq ""} {
        return {}
    }
    set top [expr {$bottom + ($::cluster_rows - 1) * $::row_height}]
    if {![info exists ::pieces($top)]} {
        set bottom [expr {$bottom - ($::cluster_rows - 1) * $::row_height}]
    }
    set rows {}
    for {set i 0} {$i < $::cluster_rows} {incr i} {
        set row [expr {$bottom + $i * $::row_height}]
        if {![info exists ::pieces($row)]} {
            return {}
        }
        lappend rows $row
    }

    set width 0
    foreach cell $cells {
        incr width [[lindex $cell 1] getWidth]
    }
    set span [expr {$width / $::cluster_rows}]
    set start [expr {$x - $span / 2}]
    foreach piece $::pieces($bottom) {
        lassign $piece p0 p1
        if {$x >= $p0 && $x < $p1} {
            set start [expr {max($p0, min($start, $p1 - 2 * $span))}]
        }
    }
    for {set step 0} {$step <= 4} {incr step} {
        set left [expr {($start - $step * $::pitch / 8) / $::site_width * $::site_width}]
        set slots [pack_from $rows $left $cells]
        if {[llength $slots] > 0} {
            return $slots
        }
    }
    return {}
}

proc occupy {slots} {
    foreach slot $slots {
        lassign $slot kind master x row
        lappend ::occupied($row) [list $x [expr {$x + [$master getWidth]}]]
    }
}

# ------------------------------------------------------------------------------
# Cluster creation
# ------------------------------------------------------------------------------
# Gate inputs are tied low and flop resets high through the cluster's own
# tie cell. Outputs are left open. A flop is clocked from the clk_core port
# net and its scan enable from scan_en, so that the clock tree takes it as a
# free sink and the scan stitch puts it on a chain. Its scan input is left
# for the stitch.
set clock_net  [[$block findBTerm clk_core] getNet]
set enable_net [[$block findBTerm scan_en] getNet]
set clusters    {}
set flop_points {}
array set cluster_flops {}

proc tie_net {cluster level} {
    set name spare_c${cluster}_$level
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        [[$::block findInst spare_c${cluster}_tie] findITerm [string toupper $level]] connect $net
    }
    return $net
}

proc build {cluster slots} {
    foreach slot $slots {
        lassign $slot kind master left row
        if {$kind eq "tie"} {
            set name spare_c${cluster}_tie
        } else {
            set base [regsub {_[0-9]+$} $kind ""]
            for {set index 0} {[$::block findInst spare_c${cluster}_${base}_$index] ne "NULL"} {incr index} {}
            set name spare_c${cluster}_${base}_$index
        }
        set inst [odb::dbInst_create $::block $master $name]
        $inst setOrient $::row_orient($row)
        $inst setLocation $left $row
        $inst setPlacementStatus FIRM
        if {$kind eq "tie"} continue
        if {[$inst findITerm SCD] ne "NULL"} {
            lappend ::flop_points [list [expr {$left + [$master getWidth] / 2}] [expr {$row + $::row_height / 2}]]
            incr ::cluster_flops($cluster)
        }

        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
                continue
            }
            switch -- [$mterm getName] {
                CLK      { $iterm connect $::clock_net }
                SCE      { $iterm connect $::enable_net }
                SCD      { }
                RESET_B  -
                SET_B    { $iterm connect [tie_net $cluster hi] }
                default  { $iterm connect [tie_net $cluster lo] }
            }
        }
    }
}

# The tie cell is built first, so that the other cells find it. A cluster
# is kept as the centre of its cells, and a flop as its own centre.
proc add_cluster {x y mix} {
    set slots [pack $x $y [concat [list [list tie $::tie_master]] [mix_cells $mix]]]
    if {[llength $slots] == 0} {
        return 0
    }
    occupy $slots
    set cluster [llength $::clusters]
    build $cluster $slots

    set sum_x 0
    set sum_y 0
    foreach slot $slots {
        lassign $slot kind master left row
        incr sum_x [expr {$left + [$master getWidth] / 2}]
        incr sum_y [expr {$row + $::row_height / 2}]
    }
    lappend ::clusters [list [expr {$sum_x / [llength $slots]}] [expr {$sum_y / [llength $slots]}]]
    set ::cluster_flops($cluster) 0
    return 1
}

proc add_flop {cluster mix} {
    lassign [lindex $::clusters $cluster] x y
    set slots [pack $x $y [mix_cells $mix]]
    if {[llength $slots] == 0} {
        return 0
    }
    occupy $slots
    build $cluster $slots
    return 1
}

# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------
# Clusters stand on a diamond grid, rows a pitch apart and every second row
# shifted by half the spacing along a row. No point then lies farther from
# a cluster than the mean of the two spacings (Manhattan distance), so both
# are fitted to the core with that mean within the reach. The reach is the
# pitch less the 10 um of the sample grid below, so that a point between
# samples is within the pitch as well. A grid point that falls in an SRAM
# keep-out, a channel mouth or a short row moves north or south to the
# nearest place with room, by a pitch at most, which puts it on the band's
# edge. Points that no place takes are left out, and the coverage pass
# below closes the gap.
set sample  [expr {10 * $dbu}]
set reach   [expr {$pitch - $sample}]
set core    [$block getCoreArea]
set columns [expr {int(ceil([$core dx] / double($reach)))}]
set lines   [expr {max(1, int(floor([$core dy] / double($reach))))}]
set step_x  [expr {[$core dx] / double($columns)}]
if {([$core dy] / double($lines) + $step_x) / 2 > $reach} {
    incr lines
}
set step_y  [expr {[$core dy] / double($lines)}]

for {set line 0} {$line <= $lines} {incr line} {
    set y [expr {round([$core yMin] + $line * $step_y)}]
    for {set column [expr {$line % 2}]} {$column <= $columns} {incr column 2} {
        set x [expr {min(round([$core xMin] + $column * $step_x), [$core xMax] - $site_width)}]
        for {set shift 0} {$shift <= $pitch} {incr shift $row_height} {
            set placed 0
            foreach cy [list [expr {$y - $shift}] [expr {$y + $shift}]] {
                if {[on_rows $x $cy] && ![inside $x $cy $blockage_boxes] && [add_cluster $x $cy $::env(SPARE_MIX)]} {
                    set placed 1
                    break
                }
            }
            if {$placed} break
        }
    }
}
set grid_clusters [llength $clusters]

# ------------------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------------------
# The rows are sampled every 10 um, and a sample with no cluster centre
# within reach gets a cluster. The sweep runs column by column, south to
# north, so the new cluster is tried ahead of the point first, where it
# covers the most of what the sweep has not yet seen. The offset leaves a
# fifth of the reach for the packing, which moves the centre a little.
proc covered {x y limit points} {
    foreach point $points {
        lassign $point cx cy
        if {abs($cx - $x) + abs($cy - $y) <= $limit && [reaches $cx $cy $x $y $limit]} {
            return 1
        }
    }
    return 0
}

proc cover {x0 y0 x1 y1 limit mix} {
    set half [expr {$limit * 2 / 5}]
    set offsets [list [list $half $half] [list 0 $half] [list $half 0] [list $half -$half] {0 0}]
    set added 0
    for {set x $x0} {$x < $x1} {incr x $::sample} {
        for {set y $y0} {$y < $y1} {incr y $::sample} {
            if {![on_rows $x $y] || [covered $x $y $limit $::clusters]} {
                continue
            }
            set placed 0
            foreach offset $offsets {
                set cx [expr {$x + [lindex $offset 0]}]
                set cy [expr {$y + [lindex $offset 1]}]
                if {[on_rows $cx $cy] && ![inside $cx $cy $::blockage_boxes] && [reaches $cx $cy $x $y $limit] &&
                    [add_cluster $cx $cy $mix]} {
                    set placed 1
                    break
                }
            }
            if {!$placed} {
                puts [format "Spare cells: no room for a cluster near %.1f %.1f" \
                          [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
            }
            incr added $placed
        }
    }
    return $added
}

set gap_clusters [cover [$core xMin] [$core yMin] [$core xMax] [$core yMax] $reach $::env(SPARE_MIX)]

# ------------------------------------------------------------------------------
# Control units
# ------------------------------------------------------------------------------
# Retransmit and timers, commit and credit take more changes than the
# datapath, so their regions are covered again at a shorter reach with
# their own mix.
set control_clusters 0
foreach {x0 y0 x1 y1} $::env(SPARE_CONTROL_REGIONS) {
    incr control_clusters [cover [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                               [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
                               [expr {$control_pitch - $sample}] $::env(SPARE_CONTROL_MIX)]
}

# ------------------------------------------------------------------------------
# Flops
# ------------------------------------------------------------------------------
# A spare flop costs a clock pin at the full clock rate, and a leaf buffer
# of its own where no core flop stands near, so flops are planned at a
# longer reach than gates, and at a shorter one in the control regions. A
# sample with no flop within reach gives one to a cluster without a flop,
# the one farthest ahead in the sweep within four fifths of the reach, so
# that the flop, which stands beside the cluster, is still within reach.
proc cover_flops {x0 y0 x1 y1 limit mix} {
    set near [expr {$limit * 4 / 5}]
    set added 0
    for {set x $x0} {$x < $x1} {incr x $::sample} {
        for {set y $y0} {$y < $y1} {incr y $::sample} {
            if {![on_rows $x $y] || [covered $x $y $limit $::flop_points]} {
                continue
            }
            set choices {}
            set index 0
            foreach cluster $::clusters {
                lassign $cluster cx cy
                if {$::cluster_flops($index) == 0 && [reaches $cx $cy $x $y $near]} {
                    lappend choices [list $index [expr {$cx - $x + $cy - $y}]]
                }
                incr index
            }
            set placed 0
            foreach choice [lsort -integer -decreasing -index 1 $choices] {
                if {[add_flop [lindex $choice 0] $mix]} {
                    set placed 1
                    break
                }
            }
            if {!$placed} {
                puts [format "Spare cells: no cluster takes a flop near %.1f %.1f" \
                          [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
            }
            incr added $placed
        }
    }
    return $added
}

cover_flops [$core xMin] [$core yMin] [$core xMax] [$core yMax] [expr {$flop_pitch - $sample}] \
    $::env(SPARE_FLOP_MIX)
foreach {x0 y0 x1 y1} $::env(SPARE_CONTROL_REGIONS) {
    cover_flops [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {$control_flop_pitch - $sample}] $::env(SPARE_FLOP_MIX)
}

# ------------------------------------------------------------------------------
# Hold
# ------------------------------------------------------------------------------
# Gates, buffers, tie cells and tie nets are held from every repair now.
# The flops are held after the clock tree and the scan stitch, which must
# reconnect them.
set area  0.0
set count 0
set flops 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    incr count
    if {[$inst findITerm SCD] ne "NULL"} {
        incr flops
    } else {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}
puts [format "Spare cells: %d clusters (%d grid, %d gap, %d control), %d cells with %d flops, %.0f um2" \
          [llength $clusters] $grid_clusters $gap_clusters $control_clusters $count $flops $area]

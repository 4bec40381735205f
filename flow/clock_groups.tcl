# ==============================================================================
# clock_groups.tcl : grouping of clock sinks by place
# ==============================================================================

# Groups are grown from the westmost free item, each time by the item
# nearest to the group's centre, while the group holds at most the given
# count and spans at most the given half-perimeter.
proc cluster_groups {items size span} {
    set left   [lsort -integer -index 1 $items]
    set groups {}
    while {[llength $left] > 0} {
        set seed [lindex $left 0]
        set left [lrange $left 1 end]
        lassign [lrange $seed 1 2] x0 y0
        set x1 $x0
        set y1 $y0
        set group [list $seed]
        set sx $x0
        set sy $y0
        while {[llength $group] < $size} {
            set cx [expr {$sx / [llength $group]}]
            set cy [expr {$sy / [llength $group]}]
            set best ""
            set best_distance 0
            set index 0
            foreach item $left {
                lassign [lrange $item 1 2] x y
                if {$x - [lindex $seed 1] > $span} {
                    break
                }
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            if {$best eq ""} {
                break
            }
            lassign [lrange [lindex $left $best] 1 2] x y
            set nx0 [expr {min($x0, $x)}]
            set ny0 [expr {min($y0, $y)}]
            set nx1 [expr {max($x1, $x)}]
            set ny1 [expr {max($y1, $y)}]
            if {$nx1 - $nx0 + $ny1 - $ny0 > $span} {
                break
            }
            lassign [list $nx0 $ny0 $nx1 $ny1] x0 y0 x1 y1
            lappend group [lindex $left $best]
            set left [lreplace $left $best $best]
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        lappend groups $group
    }
    return $groups
}

proc centre {items} {
    set sx 0
    set sy 0
    foreach item $items {
        set sx [expr {$sx + [lindex $item 1]}]
        set sy [expr {$sy + [lindex $item 2]}]
    }
    set count [llength $items]
    return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}


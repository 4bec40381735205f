# ==============================================================================
# draw_flops.tcl : flops of each clock gate drawn into groups
# ==============================================================================

# The flops of one gate sit beside the logic of their bits, spread over up
# to 1.5 mm, so a gate needs a copy for every few of them. Ahead of detailed
# placement, the gate's flops are grouped as the tree will group them, over a
# wider span, and each flop is moved part of the way to its group's centre,
# so that the tree finds fuller groups.
source $::env(CLOCK_GROUPS_TCL)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set span  [expr {int($::env(DRAW_SPAN) * $dbu)}]
set pull  $::env(DRAW_PULL)
set port_net [[$block findBTerm clk_core] getNet]

set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [$inst getBBox]
    }
}

proc in_macro {x y boxes} {
    foreach box $boxes {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            return 1
        }
    }
    return 0
}

set moved 0
set distance 0.0
foreach iterm [$port_net getITerms] {
    set gate [$iterm getInst]
    if {![string match *lclkp* [[$gate getMaster] getName]]} {
        continue
    }
    set flops {}
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$load getIoType] ne "INPUT"} {
            continue
        }
        lassign [[$load getInst] getLocation] x y
        lappend flops [list [$load getInst] $x $y]
    }
    foreach group [cluster_groups $flops $::env(CLOCK_GATE_SIZE) $span] {
        lassign [centre $group] cx cy
        foreach item $group {
            lassign $item flop x y
            set nx [expr {int($x + $pull * ($cx - $x))}]
            set ny [expr {int($y + $pull * ($cy - $y))}]
            if {[in_macro $nx $ny $macro_boxes]} {
                continue
            }
            $flop setLocation $nx $ny
            incr moved
            set distance [expr {$distance + (abs($nx - $x) + abs($ny - $y)) / double($dbu)}]
        }
    }
}
puts [format "Draw flops: %d gated flops moved, %.1f um on average" $moved [expr {$moved ? $distance / $moved : 0}]]

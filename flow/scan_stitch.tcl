# ==============================================================================
# scan_stitch.tcl : scan chains by location after first placement
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------------------
# First placement
# ------------------------------------------------------------------------------
# The pins are fixed in the floorplan, so the flow's own placement without
# pins is skipped. A quick placement gives the flops a location to order by.
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced > 0} {
    global_placement -density $::env(PLACE_DENSITY)
}

# ------------------------------------------------------------------------------
# Scan flops by clock
# ------------------------------------------------------------------------------
# No chain mixes clocks. Chains are shared out by flop count, one at least
# for each clock that has flops.
set clocks {clk_core clk_link clk_reg}
set total 0
foreach clock $clocks {
    set members($clock) {}
    foreach cell [all_registers -cells -clock $clock] {
        set inst [$block findInst [get_full_name $cell]]
        if {[$inst findITerm SCD] ne "NULL"} {
            lappend members($clock) $inst
            set domain([$inst getName]) $clock
        }
    }
    incr total [llength $members($clock)]
}

set orphans 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && ![info exists domain([$inst getName])]} {
        puts "Scan: no clock reaches [$inst getName]"
        incr orphans
    }
}
if {$orphans > 0} {
    error "$orphans scan flops have no clock of the design"
}
if {$total == 0} {
    puts "Scan: no scan flops, chains left open"
    return
}

set chain_count $::env(SCAN_CHAINS)
set shares {}
set given 0
foreach clock $clocks {
    set count [llength $members($clock)]
    if {$count == 0} {
        set chains($clock) 0
        continue
    }
    set chains($clock) [expr {max(1, int($chain_count * $count / double($total)))}]
    incr given $chains($clock)
    lappend shares [list $clock [expr {$chain_count * $count / double($total) - $chains($clock)}]]
}
foreach share [lsort -real -decreasing -index 1 $shares] {
    if {$given >= $chain_count} break
    incr chains([lindex $share 0])
    incr given
}

# A small clock still takes a whole chain, so the largest gives one back.
while {$given > $chain_count} {
    set largest [lindex $clocks 0]
    foreach clock $clocks {
        if {$chains($clock) > $chains($largest)} {
            set largest $clock
        }
    }
    if {$chains($largest) <= 1} break
    incr chains($largest) -1
    incr given -1
}
if {$given != $chain_count} {
    error "cannot share $chain_count chains among the clocks"
}

# ------------------------------------------------------------------------------
# Synchronizer first stages
# ------------------------------------------------------------------------------
# A flop whose data comes from a port, a constant or a flop of another clock
# is the first stage of a synchronizer, and no chain may end on one.
proc first_stage {inst domain_name} {
    upvar $domain_name domain
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[string match *conb* $master]} {
            return 1
        }
        set key [$driver getName]
        if {[info exists domain($key)] && $domain($key) ne $domain([$inst getName])} {
            return 1
        }
    }
    return 0
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------
# Each clock's flops are cut west to east into equal slices, one per chain,
# and each slice is walked in columns of 40 um, up and down in turn.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set column [expr {40 * $dbu}]
set index 0
set lengths {}
foreach clock $clocks {
    if {$chains($clock) == 0} continue
    set keyed {}
    foreach inst $members($clock) {
        lappend keyed [list {*}[centre $inst] $inst]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set size [llength $keyed]

    for {set part 0} {$part < $chains($clock)} {incr part} {
        set first [expr {$part * $size / $chains($clock)}]
        set last  [expr {($part + 1) * $size / $chains($clock) - 1}]
        set walk {}
        foreach entry [lrange $keyed $first $last] {
            lassign $entry x y inst
            set lane [expr {$x / $column}]
            lappend walk [list $lane [expr {$lane % 2 ? -$y : $y}] $inst]
        }
        set walk [lsort -integer -index 1 $walk]
        set walk [lsort -integer -index 0 $walk]
        set order [lmap entry $walk {lindex $entry 2}]

        # Move a first stage off the end of the chain
        set end [expr {[llength $order] - 1}]
        for {set k $end} {$k >= 0 && [first_stage [lindex $order $k] domain]} {incr k -1} {}
        if {$k < 0} {
            error "chain $index holds only synchronizer first stages"
        }
        if {$k != $end} {
            set tail [lindex $order $k]
            set order [linsert [lreplace $order $k $k] end $tail]
        }
        set chain($index) $order
        lappend lengths "$clock:[llength $order]"
        incr index
    }
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------
# Each chain runs from scan_in[i] through the Q of each flop to scan_out[i].
# The scan_out port leaves the tie cell that held it low in the RTL.
proc q_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set block [ord::get_db_block]
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

for {set i 0} {$i < $chain_count} {incr i} {
    set in_net [[$block findBTerm "scan_in\[$i\]"] getNet]
    set previous $in_net
    foreach inst $chain($i) {
        [$inst findITerm SCD] connect $previous
        set previous [q_net $inst]
    }

    set out_port [$block findBTerm "scan_out\[$i\]"]
    set old_net  [$out_port getNet]
    $out_port disconnect
    $out_port connect $previous
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
        foreach iterm [$old_net getITerms] {
            set driver [$iterm getInst]
            $iterm disconnect
            set used 0
            foreach other [$driver getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    set used 1
                }
            }
            if {!$used} {
                odb::dbInst_destroy $driver
            }
        }
        odb::dbNet_destroy $old_net
    }
}
puts "Scan chains: [join $lengths { }]"

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------
# scan_en is held by case analysis in the functional constraints, so repair
# would leave it as one net. Its loads are cut by location into groups of at
# most 24, each behind a buf_4, level by level until the port drives 24 or
# fewer. The buffers are kept from later buffer removal.
proc split_loads {pins limit} {
    if {[llength $pins] <= $limit} {
        return [list $pins]
    }
    set xs {}
    set ys {}
    foreach pin $pins {
        lassign [$pin getAvgXY] ok x y
        lappend xs $x
        lappend ys $y
    }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set keyed [lsort -integer -index $axis [lmap pin $pins {list $pin {*}[lrange [$pin getAvgXY] 1 2]}]]
    set half [expr {[llength $keyed] / 2}]
    set lower [lmap entry [lrange $keyed 0 [expr {$half - 1}]] {lindex $entry 0}]
    set upper [lmap entry [lrange $keyed $half end] {lindex $entry 0}]
    concat [split_loads $lower $limit] [split_loads $upper $limit]
}

set enable_net [[$block findBTerm scan_en] getNet]
set level 0
set tree {}
while {[llength [$enable_net getITerms]] > 24} {
    set groups [split_loads [$enable_net getITerms] 24]
    set number 0
    foreach group $groups {
        set sx 0
        set sy 0
        foreach pin $group {
            lassign [$pin getAvgXY] ok x y
            incr sx $x
            incr sy $y
        }
        set location [list [expr {$sx / [llength $group] / double($dbu)}] [expr {$sy / [llength $group] / double($dbu)}]]
        set pin_names [lmap pin $group {string cat [[$pin getInst] getName] / [[$pin getMTerm] getName]}]
        set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins [get_pins $pin_names] \
                        -location $location -buffer_name scan_en_l${level}_$number -net_name scan_en_l${level}_$number]
        lappend tree $buffer
        incr number
    }
    puts "Scan enable tree level $level: $number buffers"
    incr level
}
if {[llength $tree] > 0} {
    set_dont_touch $tree
}

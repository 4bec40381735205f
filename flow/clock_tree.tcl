# ==============================================================================
# clock_tree.tcl : own clk_core tree from the pin to the leaf buffers
# ==============================================================================

set block  [ord::get_db_block]
set db     [ord::get_db]
set dbu    [$block getDefUnits]
set prefix sky130_fd_sc_hd__

set leaf_size    $::env(CLOCK_LEAF_SIZE)
set leaf_span    [expr {int($::env(CLOCK_LEAF_SPAN) * $dbu)}]
set region_span  [expr {int($::env(CLOCK_REGION_SPAN) * $dbu)}]
set tap_size     $::env(CLOCK_TAP_SIZE)
set leaf_master  [$db findMaster ${prefix}$::env(CLOCK_LEAF_CELL)]
set gate_master  [$db findMaster ${prefix}$::env(CLOCK_GATE_CELL)]
set tap_master   [$db findMaster ${prefix}$::env(CLOCK_TAP_CELL)]
set trunk_master [$db findMaster ${prefix}$::env(CLOCK_TRUNK_CELL)]

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------
proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

# Items are cut in two across the longer side of their box, at the median,
# until a group holds at most the given count and spans at most the given
# half-perimeter.
proc split_groups {items size span} {
    set xs {}
    set ys {}
    foreach item $items {
        lappend xs [lindex $item 1]
        lappend ys [lindex $item 2]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set width  [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    set count  [llength $items]
    if {$count <= 1 || ($count <= $size && $width + $height <= $span)} {
        return [list $items]
    }
    set index  [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $items]
    set half   [expr {$count / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
                   [split_groups [lrange $sorted $half end] $size $span]]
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

# A net never takes the name of a cell, which Verilog forbids.
proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] [regsub {^clk_core_} $name clknet_core_]]
    $net setSigType CLOCK
    return $net
}

proc place_at {inst xy} {
    lassign $xy x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc new_cell {master name input_net output_net xy} {
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            $iterm connect $input_net
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
            $iterm connect $output_net
        }
    }
    place_at $inst $xy
    return $inst
}

proc move_loads {group net} {
    foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $net
    }
}

# Each group of sinks gets a leaf buffer at its centre on the given net.
proc add_leaves {net items master size span name} {
    set inputs {}
    set nets {}
    set number 0
    foreach group [split_groups $items $size $span] {
        incr number
        set leaf_net [new_net ${name}_$number]
        set buffer   [new_cell $master ${name}_$number $net $leaf_net [centre $group]]
        move_loads $group $leaf_net
        lappend inputs [concat [list [$buffer findITerm A]] [centre $group]]
        lappend nets $leaf_net
    }
    return [list $inputs $nets]
}

proc is_inverter {master} {
    return [string match *inv* [$master getName]]
}

# ------------------------------------------------------------------------------
# Sinks of the port net
# ------------------------------------------------------------------------------
# Loads on the port net are flops, SRAM clock pins and clock gates, whose own
# flops sit behind them.
set port_net [[$block findBTerm clk_core] getNet]
set free  {}
set gates {}
foreach iterm [$port_net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
        continue
    }
    set inst [$iterm getInst]
    if {[string match ${prefix}*lclkp_* [[$inst getMaster] getName]]} {
        lappend gates $inst
    } else {
        lappend free [concat [list $iterm] [pin_xy $iterm]]
    }
}

# ------------------------------------------------------------------------------
# Gates and leaf buffers
# ------------------------------------------------------------------------------
# Every flop and SRAM clock pin hangs on a leaf buffer, which holds the clock
# pin slew that a gate cannot. A gate whose flops lie far apart gets a copy
# for each region, with the gate's enables, at the centre of its leaf
# buffers. The gates and the leaf buffers of free flops make up the level
# below the taps.
set branch_items {}
set leaf_nets    {}
set copies       0
set number       0
foreach gate $gates {
    set gclk  [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$gclk getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend loads [concat [list $iterm] [pin_xy $iterm]]
        }
    }
    $gate swapMaster $gate_master
    $gclk setSigType CLOCK

    set copy 0
    foreach region [split_groups $loads 1000000 $region_span] {
        if {$copy == 0} {
            set cell $gate
            set net  $gclk
        } else {
            set cell [odb::dbInst_create $block $gate_master "[$gate getName]_copy$copy"]
            set net  [new_net "[$gclk getName]_copy$copy"]
            foreach iterm [$gate getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "GCLK"} {
                    [$cell findITerm $pin] connect $net
                } elseif {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
                    [$cell findITerm $pin] connect [$iterm getNet]
                }
            }
            move_loads $region $net
            incr copies
        }
        incr copy
        incr number
        lassign [add_leaves $net $region $leaf_master $leaf_size $leaf_span clk_core_gate${number}_leaf] inputs nets
        set leaf_nets [concat $leaf_nets $nets [list $net]]
        place_at $cell [centre $inputs]
        lappend branch_items [concat [list [$cell findITerm CLK]] [centre $inputs]]
    }
}

lassign [add_leaves $port_net $free $leaf_master $leaf_size $leaf_span clk_core_leaf] inputs nets
set leaf_nets    [concat $leaf_nets $nets]
set branch_items [concat $branch_items $inputs]
puts "Clock tree: [llength $gates] gates with $copies copies, [llength $leaf_nets] nets below the gates"

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------
set taps {}
set trunk_nets [list $port_net]
set number 0
foreach group [split_groups $branch_items $tap_size [expr {1 << 40}]] {
    incr number
    set net [new_net clk_core_tap$number]
    set tap [new_cell $tap_master clk_core_tap$number $port_net $net [centre $group]]
    move_loads $group $net
    lappend taps [concat [list [$tap findITerm A]] [centre $group]]
    lappend trunk_nets $net
}
puts "Clock tree: $number taps"

# ------------------------------------------------------------------------------
# Central drivers and sectors
# ------------------------------------------------------------------------------
# The pin is in the middle of the north edge, and one trunk runs from it to
# a driver for each half of the band at the top of the central channel. The
# taps of each half are cut into sectors west to east, and a sector driver
# stands among its taps.
set port_box  [[$block findBTerm clk_core] getBBox]
set port_x    [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set centre_xy [list [expr {int($::env(CLOCK_CENTRE_X) * $dbu)}] [expr {int($::env(CLOCK_CENTRE_Y) * $dbu)}]]
set sector_size $::env(CLOCK_SECTOR_SIZE)

foreach side {west east} {
    set side_taps {}
    foreach item $taps {
        if {([lindex $item 1] < $port_x) == ($side eq "west")} {
            lappend side_taps $item
        }
    }
    set branch_net [new_net clk_core_$side]
    new_cell $trunk_master clk_core_$side $port_net $branch_net $centre_xy
    lappend trunk_nets $branch_net

    set count [expr {max(1, ([llength $side_taps] + $sector_size - 1) / $sector_size)}]
    set size  [expr {([llength $side_taps] + $count - 1) / $count}]
    set side_taps [lsort -integer -index 1 $side_taps]
    set number 0
    for {set first 0} {$first < [llength $side_taps]} {incr first $size} {
        incr number
        set group [lrange $side_taps $first [expr {$first + $size - 1}]]
        set net   [new_net clk_core_${side}_sector$number]
        new_cell $trunk_master clk_core_${side}_sector$number $branch_net $net [centre $group]
        move_loads $group $net
        lappend trunk_nets $net
    }
    puts "Clock tree: $number sectors in the $side half"
}

# Every other cell was created on the port net and moved, so only the two
# central drivers are left there. The gates need the true clock, so the
# inverters from the pin to a tap must pair up.
foreach iterm [$port_net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && ![regexp {^clk_core_(west|east)$} [[$iterm getInst] getName]]} {
        error "Clock tree: [[$iterm getInst] getName] left on the port net"
    }
}
set inverters [expr {2 * [is_inverter $trunk_master] + [is_inverter $tap_master]}]
if {$inverters % 2 != 0} {
    error "Clock tree: $inverters inverters from the pin to a tap"
}

# ------------------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------------------
# Groups differ in load and a gate is slower than a delay-free path, so each
# item of the level below the taps that the clock reaches early gets delay
# cells ahead of it, at most what it lacks against the latest. The cells'
# delays are measured again after each round.
proc sink_arrival {net} {
    set late 0.0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[regexp {clkbuf|clkinv|lclkp|clkdlybuf} [get_property $cell ref_name]]} {
            foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
                set late [expr {max($late, [sink_arrival [get_nets -of_objects $output]])}]
            }
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival < 1e10} {
            set late [expr {max($late, $arrival)}]
        }
    }
    return $late
}

proc item_arrival {iterm} {
    foreach output [[$iterm getInst] getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            return [sink_arrival [get_nets [[$output getNet] getName]]]
        }
    }
    return 0.0
}

set_propagated_clock [get_clocks clk_core]
set delay_cells {}
foreach name $::env(CLOCK_DELAY_CELLS) {
    lassign [split $name :] cell estimate
    lappend delay_cells [list [$db findMaster ${prefix}$cell] $estimate]
}
set margin $::env(CLOCK_BALANCE_MARGIN)
set added 0
for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    set arrivals {}
    foreach item $branch_items {
        lappend arrivals [item_arrival [lindex $item 0]]
    }
    set latest   [tcl::mathfunc::max {*}$arrivals]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    puts [format "Clock tree: round %d, groups reached from %.3f to %.3f ns" $round $earliest $latest]

    set placed 0
    foreach item $branch_items arrival $arrivals {
        set lack [expr {$latest - $arrival}]
        set choice ""
        foreach cell $delay_cells {
            if {[lindex $cell 1] <= $lack - $margin} {
                set choice [lindex $cell 0]
                break
            }
        }
        if {$choice eq ""} {
            continue
        }
        set input [lindex $item 0]
        incr added
        set net [new_net clk_core_pad$added]
        new_cell $choice clk_core_pad$added [$input getNet] $net [lrange $item 1 2]
        $input disconnect
        $input connect $net
        lappend leaf_nets $net
        incr placed
    }
    if {$placed == 0} {
        break
    }
}
puts "Clock tree: $added delay cells"

# ------------------------------------------------------------------------------
# Hand-off to the tree builder
# ------------------------------------------------------------------------------
# The builder leaves every net of this tree as it is and builds the trees of
# the other clocks. The inverter repair ahead of it copies clock inverters,
# and the builder resizes the cells of a tree, so this tree's cells are held.
set own_nets {}
foreach net [concat $trunk_nets $leaf_nets] {
    lappend own_nets [$net getName]
}
set_cts_config -skip_nets $own_nets
global_connect
foreach net [concat $trunk_nets $leaf_nets] {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            [$iterm getInst] setDoNotTouch 1
        }
    }
}

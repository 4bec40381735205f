# ==============================================================================
# clock_tree.tcl : own clk_core tree from the pin to the leaf buffers
# ==============================================================================

set block  [ord::get_db_block]
set db     [ord::get_db]
set dbu    [$block getDefUnits]
set prefix sky130_fd_sc_hd__

set leaf_size    $::env(CLOCK_LEAF_SIZE)
set leaf_span    [expr {int($::env(CLOCK_LEAF_SPAN) * $dbu)}]
set tap_size     $::env(CLOCK_TAP_SIZE)
set pin_master   [$db findMaster ${prefix}$::env(CLOCK_PIN_CELL)]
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

source $::env(CLOCK_GROUPS_TCL)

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

# Cells whose output is a trunk net stand clear of the SRAMs, because the
# macros' met4 ring sides and pins along their edges leave no room there for
# the doubled wire, and the router narrows it to pass.
set ::macro_boxes {}
set clearance [expr {int($::env(CLOCK_MACRO_CLEARANCE) * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::macro_boxes [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
                                  [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    }
}

proc clear_of_macros {xy} {
    lassign $xy x y
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
            continue
        }
        set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
    return [list $x $y]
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
    if {![string match clk_core_*leaf* $name]} {
        set xy [clear_of_macros $xy]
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

# A group's buffer is the smallest of a list whose estimated load, pins and
# wire along the half-perimeter, stays within the cell's limit.
proc sized_master {group masters limits} {
    set xs {}
    set ys {}
    set load 0.0
    foreach item $group {
        lappend xs [lindex $item 1]
        lappend ys [lindex $item 2]
        set iterm [lindex $item 0]
        set port [get_lib_pins -quiet */[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]]
        if {$port ne ""} {
            set load [expr {$load + [get_property [lindex $port 0] capacitance]}]
        }
    }
    set dbu [[ord::get_db_block] getDefUnits]
    set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                           + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    set load [expr {$load + $span * $::env(CLOCK_WIRE_CAP)}]
    foreach master $masters limit $limits {
        if {$limit eq "" || $load <= $limit} {
            return $master
        }
    }
    return [lindex $masters end]
}

proc masters {names} {
    set masters {}
    foreach name $names {
        lappend masters [[ord::get_db] findMaster sky130_fd_sc_hd__$name]
    }
    return $masters
}

# Each group of sinks gets a leaf buffer at its centre on the given net.
proc add_leaves {net items size span name masters limits} {
    set inputs {}
    set nets {}
    foreach group [cluster_groups $items $size $span] {
        incr ::leaf_number
        set leaf_net [new_net ${name}_$::leaf_number]
        set buffer   [new_cell [sized_master $group $masters $limits] ${name}_$::leaf_number \
                          $net $leaf_net [centre $group]]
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
# Gate copies and leaf buffers
# ------------------------------------------------------------------------------
# A gate gets a copy for each small group of its flops, placed among them,
# so that it drives them without a leaf buffer. Every copy takes the gate's
# enables. Free flops and SRAM clock pins hang on leaf buffers. Gate copies
# and leaf buffers make up the level below the taps.
set gate_size    $::env(CLOCK_GATE_SIZE)
set gate_span    [expr {int($::env(CLOCK_GATE_SPAN) * $dbu)}]
set gate_master  [[ord::get_db] findMaster sky130_fd_sc_hd__$::env(CLOCK_GATE_CELL)]
set trunk_nets   [list $port_net]
set branch_items {}
set leaf_nets    {}
set copies       0
set ::leaf_number 0
foreach gate $gates {
    set gclk  [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$gclk getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend loads [concat [list $iterm] [pin_xy $iterm]]
        }
    }
    $gclk setSigType CLOCK

    set copy 0
    foreach group [cluster_groups $loads $gate_size $gate_span] {
        if {$copy == 0} {
            set cell $gate
            set net  $gclk
            $gate swapMaster $gate_master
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
            move_loads $group $net
            incr copies
        }
        incr copy
        lappend leaf_nets $net
        place_at $cell [centre $group]
        lappend branch_items [concat [list [$cell findITerm CLK]] [centre $group]]
    }
}

lassign [add_leaves $port_net $free $leaf_size $leaf_span clk_core_leaf \
             [masters $::env(CLOCK_LEAF_CELLS)] $::env(CLOCK_LEAF_LOADS)] inputs nets
set leaf_nets    [concat $leaf_nets $nets]
set branch_items [concat $branch_items $inputs]
puts "Clock tree: [llength $gates] gates with $copies copies, [llength $inputs] leaf buffers"

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------
set taps   {}
set number 0
foreach group [cluster_groups $branch_items $tap_size [expr {int($::env(CLOCK_TAP_SPAN) * $dbu)}]] {
    incr number
    set net    [new_net clk_core_tap$number]
    set master [sized_master $group [masters $::env(CLOCK_TAP_CELLS)] $::env(CLOCK_TAP_LOADS)]
    set tap    [new_cell $master clk_core_tap$number $port_net $net [centre $group]]
    move_loads $group $net
    lappend taps [concat [list [$tap findITerm A]] [centre $group]]
    lappend trunk_nets $net
}
puts "Clock tree: $number taps"

# ------------------------------------------------------------------------------
# Distribution from the pin to the taps
# ------------------------------------------------------------------------------
# The pin is in the middle of the north edge, above the central channel of
# the SRAM strip. Two buffers at the pin, one for each band, drive trunks to
# the four central drivers, one for each quarter, which stand in the channel
# and drive the heads of the half bands: the north heads at the top of the
# channel, the south heads at its bottom.
# Each head drives the band drivers along its half band, and each of those
# its sector drivers, which stand among their taps. A head whose farthest
# band driver lies beyond its reach moves out along the band, so that the
# run from the quarter's central driver is shared between the two nets.
set port_box [[$block findBTerm clk_core] getBBox]
set port_x   [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y   [expr {([$port_box yMin] + [$port_box yMax]) / 2}]

set strip_bottom 1e12
set strip_top    0
set channel_west 0
set channel_east 1e12
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set strip_bottom [expr {min($strip_bottom, [$box yMin])}]
    set strip_top    [expr {max($strip_top, [$box yMax])}]
    if {[$box xMax] <= $port_x} {
        set channel_west [expr {max($channel_west, [$box xMax])}]
    }
    if {[$box xMin] >= $port_x} {
        set channel_east [expr {min($channel_east, [$box xMin])}]
    }
}
set channel_x  [expr {($channel_west + $channel_east) / 2}]
set strip_mid  [expr {($strip_bottom + $strip_top) / 2}]
set head_gap   [expr {int($::env(CLOCK_HEAD_GAP) * $dbu)}]
set core_top   [[$block getCoreArea] yMax]

# Two pin buffers, one for each band, so that each drives only the two
# central drivers of its band.
foreach band {north south} {
    set pin_net($band) [new_net clk_core_pin_$band]
    new_cell $pin_master clk_core_pin_$band $port_net $pin_net($band) [list $port_x [expr {$core_top - $head_gap}]]
    lappend trunk_nets $pin_net($band)
}

set sector_size  $::env(CLOCK_SECTOR_SIZE)
set sector_span  [expr {int($::env(CLOCK_SECTOR_SPAN) * $dbu)}]
set driver_size  $::env(CLOCK_DRIVER_SIZE)
set driver_span  [expr {int($::env(CLOCK_DRIVER_SPAN) * $dbu)}]
set head_size    $::env(CLOCK_HEAD_SIZE)
set head_reach   [expr {int($::env(CLOCK_HEAD_REACH) * $dbu)}]
set head_items   {}
set driver_items {}
set sector_items {}
foreach band {north south} {
    foreach side {west east} {
        set quarter ${band}_$side
        set quarter_taps {}
        foreach item $taps {
            set north [expr {[lindex $item 2] >= $strip_mid}]
            set west  [expr {[lindex $item 1] < $channel_x}]
            if {$north == ($band eq "north") && $west == ($side eq "west")} {
                lappend quarter_taps $item
            }
        }
        if {[llength $quarter_taps] == 0} {
            continue
        }

        # Each quarter has its own central driver, half way down the run from
        # the pin buffers to its end of the channel, so that the pin net and
        # its own net share that run.
        set head_y [expr {$band eq "north" ? $strip_top + $head_gap : $strip_bottom - $head_gap}]
        set head_x [expr {$side eq "west" ? $channel_x - $head_gap : $channel_x + $head_gap}]
        set centre_y [expr {($core_top - $head_gap + $head_y) / 2}]
        set centre_run [expr {$core_top - $head_gap - $centre_y}]
        set parent [new_net clk_core_centre_$quarter]
        new_cell $trunk_master clk_core_centre_$quarter $pin_net($band) $parent [list $head_x $centre_y]
        lappend trunk_nets $parent

        set sectors {}
        set number 0
        foreach group [split_groups $quarter_taps $sector_size $sector_span] {
            incr number
            set net  [new_net clk_core_${quarter}_sector$number]
            set cell [new_cell $trunk_master clk_core_${quarter}_sector$number $parent $net [centre $group]]
            move_loads $group $net
            lappend sectors [concat [list [$cell findITerm A]] [centre $group]]
            lappend sector_items [lindex $sectors end]
            lappend trunk_nets $net
        }

        set drivers {}
        foreach group [split_groups $sectors $driver_size $driver_span] {
            set name clk_core_${quarter}_driver[expr {[llength $drivers] + 1}]
            set net  [new_net $name]
            set cell [new_cell $trunk_master $name $parent $net [centre $group]]
            move_loads $group $net
            lappend drivers [concat [list [$cell findITerm A]] [centre $group]]
            lappend driver_items [lindex $drivers end]
            lappend trunk_nets $net
        }

        # Heads stand at the end of the central channel and drive their band
        # drivers along the half band.
        set heads 0
        foreach group [split_groups $drivers $head_size [expr {1 << 40}]] {
            incr heads
            set far 0
            foreach item $group {
                set far [expr {max($far, abs([lindex $item 1] - $head_x) + abs([lindex $item 2] - $head_y))}]
            }
            set shift [expr {$far > $head_reach ? max(0, ($far - $centre_run) / 2) : 0}]
            set x [expr {$side eq "west" ? $head_x - $shift : $head_x + $shift}]
            set net [new_net clk_core_${quarter}_head$heads]
            set cell [new_cell $trunk_master clk_core_${quarter}_head$heads $parent $net [list $x $head_y]]
            lappend head_items [list [$cell findITerm A] $x $head_y]
            puts [format "Clock tree: %s head%d, farthest band driver %.0f um, moved %.0f um along the band" \
                      $quarter $heads [expr {double($far) / $dbu}] [expr {double($shift) / $dbu}]]
            move_loads $group $net
            lappend trunk_nets $net
        }
        set number "$heads heads, [llength $drivers] band drivers, $number"
        puts "Clock tree: $quarter has [llength $quarter_taps] taps, $number sectors"
    }
}

# Every cell below the pin buffers was created on the port net and moved, so
# only the pin buffers are left there. The gates need the true clock, so the
# inverters from the pin to a tap must pair up.
foreach iterm [$port_net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && ![string match clk_core_pin_* [[$iterm getInst] getName]]} {
        error "Clock tree: [[$iterm getInst] getName] left on the port net"
    }
}
foreach band {north south} {
    foreach iterm [$pin_net($band) getITerms] {
        if {[$iterm getIoType] eq "INPUT" && ![string match clk_core_centre_${band}_* [[$iterm getInst] getName]]} {
            error "Clock tree: [[$iterm getInst] getName] left on the pin buffer's net"
        }
    }
}
set inverters [expr {4 * [is_inverter $trunk_master] + [is_inverter $pin_master]}]
if {$inverters % 2 != 0} {
    error "Clock tree: $inverters inverters from the pin to a tap"
}

# ------------------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------------------
# Branches differ in load, so a branch whose sinks the clock reaches early
# gets a delay cell at its input, at most what it lacks against the latest
# sink. The levels are taken from the heads down, so one cell high in the
# tree serves a whole early branch, and arrivals are measured again before
# each level. A branch of the trunk takes buffers, because a delay cell
# driving a trunk inverter is slowed by its load far beyond its own delay.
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
proc delay_cells {names} {
    set cells {}
    foreach name $names {
        lassign [split $name :] cell estimate
        lappend cells [list [[ord::get_db] findMaster sky130_fd_sc_hd__$cell] $estimate]
    }
    return $cells
}
set trunk_delays [delay_cells $::env(CLOCK_TRUNK_DELAY_CELLS)]
set leaf_delays  [delay_cells $::env(CLOCK_DELAY_CELLS)]
set margin $::env(CLOCK_BALANCE_MARGIN)
set added    0
set removed  0
set inserted {}
set levels [list heads $head_items $trunk_delays drivers $driver_items $trunk_delays \
                 sectors $sector_items $trunk_delays taps $taps $leaf_delays \
                 "gates and leaves" $branch_items $leaf_delays]
for {set round 1} {$round <= $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
    foreach {level items delay_cells} $levels {
        estimate_parasitics -placement
        set arrivals {}
        foreach item $items {
            lappend arrivals [item_arrival [lindex $item 0]]
        }
        set latest [sink_arrival [get_nets [$port_net getName]]]

        set placed 0
        foreach item $items arrival $arrivals {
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
            set parent [$input getNet]
            incr added
            set net [new_net clk_core_pad$added]
            set pad [new_cell $choice clk_core_pad$added $parent $net [lrange $item 1 2]]
            $input disconnect
            $input connect $net
            lappend inserted [list $input $parent $pad $net]
            incr placed
        }

        # A cell that made its branch the latest is taken out again.
        estimate_parasitics -placement
        foreach entry $inserted {
            lassign $entry input parent pad net
            if {[item_arrival $input] > $latest} {
                $input disconnect
                $input connect $parent
                odb::dbInst_destroy $pad
                odb::dbNet_destroy $net
                incr placed -1
                incr removed
            } else {
                lappend leaf_nets $net
            }
        }
        set inserted {}
        puts [format "Clock tree: round %d, %s reached from %.3f ns, latest sink %.3f ns, %d delay cells" \
                  $round $level [tcl::mathfunc::min {*}$arrivals] $latest $placed]
    }
}
puts "Clock tree: [expr {$added - $removed}] delay cells, $removed taken out again"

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

# ==============================================================================
# macros.tcl : SRAM strip across the middle of the core
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------------
# Find the SRAMs
# ------------------------------------------------------------------------------
# Each kit macro sits inside its wrapper, so it is found by master and named
# by the wrapper instance on its path. West to east: context SRAMs turned
# R270, read-write port facing the north band, then payload buffers turned
# R90, port 0 facing the south band and port 1 the north band.
set strip {
    u_ctx0 sky130_sram_1kbyte_1rw1r_32x256_8 R270
    u_ctx1 sky130_sram_1kbyte_1rw1r_32x256_8 R270
    u_bmp  sky130_sram_1kbyte_1rw1r_32x256_8 R270
    u_ack  sky130_sram_1kbyte_1rw1r_32x256_8 R270
    u_pay0 sky130_sram_2kbyte_1rw1r_32x512_8 R90
    u_pay1 sky130_sram_2kbyte_1rw1r_32x512_8 R90
    u_pay2 sky130_sram_2kbyte_1rw1r_32x512_8 R90
    u_pay3 sky130_sram_2kbyte_1rw1r_32x512_8 R90
}

set placed {}
set strip_width 0
foreach {wrapper master_name orient} $strip {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        if {[lsearch -exact [split [$inst getName] "./"] $wrapper] >= 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master_name under $wrapper, found [llength $found]"
    }
    set inst [lindex $found 0]
    set master [$inst getMaster]

    # A turned macro is as wide as it was tall
    set width  [$master getHeight]
    set height [$master getWidth]
    set strip_width [expr {$strip_width + $width}]
    lappend placed $inst $orient $width $height
}

# ------------------------------------------------------------------------------
# Place the strip
# ------------------------------------------------------------------------------
# Nine equal channels, one at each end because every macro side has pins.
# Each macro sits near the core's middle row, at the height where a pair of
# met5 supply straps lies on the bottom sides of its ring (ground 2.23 um in
# from the edge).
set site     [expr {round(0.46 * $dbu)}]
set channels [expr {[llength $placed] / 4 + 1}]
set channel  [expr {(([$core xMax] - [$core xMin]) - $strip_width) / $channels}]
set channel  [expr {$channel / $site * $site}]
set middle   [expr {([$core yMin] + [$core yMax]) / 2}]
set pitch    [expr {round($::env(MET5_PITCH) * $dbu)}]
set first    [expr {[$core yMin] + round(($::env(MET5_OFFSET) - 2.23) * $dbu)}]

set x [expr {[$core xMin] + $channel}]
foreach {inst orient width height} $placed {
    set y [expr {$first + round(($middle - $height / 2 - $first) / double($pitch)) * $pitch}]

    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts [format "%-40s %-5s %9.3f %9.3f" [$inst getName] $orient [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set x [expr {$x + $width + $channel}]
}
puts [format "SRAM channels: %.2f um" [expr {$channel / double($dbu)}]]

# ------------------------------------------------------------------------------
# Channel mouths
# ------------------------------------------------------------------------------
# Soft blockages over the ends of each channel keep the placer from packing
# logic where the channel meets the bands, which overflowed global routing.
# Capture flops beside the SRAM pins further in are not affected.
set depth [expr {round($::env(CHANNEL_MOUTH_DEPTH) * $dbu)}]
set edges [list [$core xMin]]
set tops  {}
set bottoms {}
foreach {inst orient width height} $placed {
    set box [$inst getBBox]
    lappend edges [$box xMin] [$box xMax]
    lappend tops [$box yMax]
    lappend bottoms [$box yMin]
}
lappend edges [$core xMax]

set mouths 0
for {set i 0} {$i < $channels} {incr i} {
    set left  [lindex $edges [expr {2 * $i}]]
    set right [lindex $edges [expr {2 * $i + 1}]]
    set neighbours [lrange $tops [expr {max($i - 1, 0)}] [expr {min($i, $channels - 2)}]]
    set low_neighbours [lrange $bottoms [expr {max($i - 1, 0)}] [expr {min($i, $channels - 2)}]]
    set top    [tcl::mathfunc::min {*}$neighbours]
    set bottom [tcl::mathfunc::max {*}$low_neighbours]

    foreach {y0 y1} [list [expr {$top - $depth}] $top $bottom [expr {$bottom + $depth}]] {
        set blockage [odb::dbBlockage_create $block $left $y0 $right $y1]
        $blockage setSoft
        incr mouths
    }
}
puts "Channel mouth blockages: $mouths"

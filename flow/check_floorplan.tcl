# ==============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ==============================================================================

# Reads the database named by ODB and the flow settings from the environment,
# and exits 1 on the first missing input and at the end on any failed rule.
set failures 0
proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}
proc pass {text} {
    puts "ok   $text"
}

foreach name {ODB START_UTILIZATION MAX_ROUTING_LAYER MACRO_KEEPOUT SCAN_CHAINS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL $name is not set"
        exit 1
    }
}
if {![file readable $::env(ODB)]} {
    puts "FAIL cannot read $::env(ODB)"
    exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# ------------------------------------------------------------------------------
# Outline and starting utilization
# ------------------------------------------------------------------------------
set width  [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
set aspect [expr {$width / $height}]
if {abs($aspect - 3.0) > 0.02} {
    fail [format "core aspect %.3f, not 3:1" $aspect]
} else {
    pass [format "core %.1f x %.1f um" $width $height]
}

# Cells that the flow adds later (taps, spare cells, the timing-driven
# placement's buffers, scan enable tree) are left out, so the figure is the
# one that sized the core. The spare cells and the placement's buffers are
# reported beside it.
set area 0.0
set spare_area 0.0
set buffer_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $cell_area}]
        continue
    }
    if {[string match rebuffer* [$inst getName]]} {
        set buffer_area [expr {$buffer_area + $cell_area}]
        continue
    }
    if {[string match *tapvpwrvgnd* [$master getName]] || [string match scan_en_l* [$inst getName]]} continue
    set area [expr {$area + $cell_area}]
}
set core_area   [expr {$width * $height}]
set utilization [expr {$area / $core_area}]
set with_others [format "%.3f with %.0f um2 of placement buffers, %.3f with %.0f um2 of spare cells too" \
    [expr {($area + $buffer_area) / $core_area}] $buffer_area \
    [expr {($area + $buffer_area + $spare_area) / $core_area}] $spare_area]
if {abs($utilization - $::env(START_UTILIZATION)) > 0.03} {
    fail [format "utilization %.3f, target %.2f (%s)" $utilization $::env(START_UTILIZATION) $with_others]
} else {
    pass [format "utilization %.3f (%s)" $utilization $with_others]
}

# ------------------------------------------------------------------------------
# SRAM strip
# ------------------------------------------------------------------------------
# West to east, with the orientation that puts the read-write port of the
# context SRAMs and port 1 of the payload buffers to the north. The pin sides
# are read from the placed shapes, so a wrong turn shows whatever its name.
set expected {
    u_ctx0 R270 north
    u_ctx1 R270 north
    u_bmp  R270 north
    u_ack  R270 north
    u_pay0 R90  south
    u_pay1 R90  south
    u_pay2 R90  south
    u_pay3 R90  south
}

proc pin_side {inst pin} {
    set box [$inst getBBox]
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
        return none
    }
    lassign [$term getAvgXY] ok x y
    set gaps [list north [expr {[$box yMax] - $y}] south [expr {$y - [$box yMin]}] \
                   east [expr {[$box xMax] - $x}] west [expr {$x - [$box xMin]}]]
    set side none
    set least {}
    foreach {name gap} $gaps {
        if {$least eq "" || $gap < $least} {
            set least $gap
            set side $name
        }
    }
    return $side
}

set strip_x {}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 8} {
    fail "[llength $macros] macros, expected 8"
}
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach {wrapper orient port0_side} $expected {
    set match {}
    foreach inst $macros {
        if {[lsearch -exact [split [$inst getName] "./"] $wrapper] >= 0} {
            lappend match $inst
        }
    }
    if {[llength $match] != 1} {
        fail "$wrapper: [llength $match] SRAMs found"
        continue
    }
    set inst [lindex $match 0]
    set box [$inst getBBox]
    lappend strip_x [$box xMin]

    if {[$inst getOrient] ne $orient} {
        fail "$wrapper orientation [$inst getOrient], expected $orient"
    }
    set side [pin_side $inst csb0]
    if {$side ne $port0_side} {
        fail "$wrapper port 0 faces $side, expected $port0_side"
    } else {
        pass "$wrapper [$inst getOrient], port 0 faces $side"
    }
    if {[$box yMin] > $middle || [$box yMax] < $middle} {
        fail "$wrapper is off the middle of the core"
    }
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
        fail "$wrapper is not fixed"
    }
}
if {$strip_x ne [lsort -integer $strip_x]} {
    fail "SRAMs are out of order west to east"
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------
# No row may come nearer a macro than the keep-out, and every channel mouth
# has its soft blockage.
set keepout [expr {round($::env(MACRO_KEEPOUT) * $dbu)}]
set near 0
foreach row [$block getRows] {
    set row_box [$row getBBox]
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$row_box xMin] < [$box xMax] + $keepout && [$row_box xMax] > [$box xMin] - $keepout &&
            [$row_box yMin] < [$box yMax] + $keepout && [$row_box yMax] > [$box yMin] - $keepout} {
            incr near
        }
    }
}
if {$near > 0} {
    fail "$near rows inside a macro keep-out"
} else {
    pass "rows clear of the macro keep-outs"
}
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr soft
    }
}
if {$soft < 18} {
    fail "$soft soft blockages, expected two for each of nine channel mouths"
} else {
    pass "$soft soft blockages at the channel mouths"
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
set sides {
    lite_*     north
    desc_*     north
    cpl_*      north
    axi_*      north
    clk_core   north
    clk_reg    north
    rst_core_n north
    rst_reg_n  north
    link_*     south
    clk_link   south
    rst_link_n south
    test_mode  west
    scan_en    west
    scan_in*   west
    scan_out*  east
}
proc port_side {bterm die} {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set gaps [list north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}] \
                   east [expr {[$die xMax] - $x}] west [expr {$x - [$die xMin]}]]
    set best none
    set least {}
    foreach {name gap} $gaps {
        if {$least eq "" || $gap < $least} {
            set least $gap
            set best $name
        }
    }
    return $best
}
set wrong 0
set placed 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set want ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set want $side
            break
        }
    }
    if {$want eq ""} {
        fail "port $name has no side rule"
        continue
    }
    if {[llength [$bterm getBPins]] == 0} {
        fail "port $name is not placed"
        continue
    }
    if {[port_side $bterm $die] ne $want} {
        fail "port $name on the [port_side $bterm $die] edge, expected $want"
        incr wrong
    }
    incr placed
}
if {$wrong == 0} {
    pass "$placed ports on their edges"
}
foreach clock {clk_core clk_reg clk_link} {
    set boxes [[lindex [[$block findBTerm $clock] getBPins] 0] getBoxes]
    set layer [[[lindex $boxes 0] getTechLayer] getName]
    if {$layer ne "met4"} {
        fail "$clock pin on $layer, expected met4"
    }
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
# Signals stay on met4 and below, and met5 carries supply alone.
if {$::env(MAX_ROUTING_LAYER) ne "met4"} {
    fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), expected met4"
} else {
    pass "signal layers up to met4"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq "met5"} {
                fail "signal pin [$bterm getName] on met5"
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# Every scan flop is on a chain once stitched: its scan input is driven, and
# each scan_out port is driven by a scan flop.
set open 0
set flops 0
foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SCD]
    if {$scan_input eq "NULL"} continue
    incr flops
    if {[$scan_input getNet] eq "NULL"} {
        incr open
    }
}
if {$flops == 0} {
    fail "no scan flops"
} elseif {$open > 0} {
    fail "$open of $flops scan flops off every chain"
} else {
    pass "$flops scan flops on chains"
}
# Port buffers and repair inverters may stand between the last flop and the
# port.
proc driver_of {net} {
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![regexp {__(clk)?(buf|inv|bufbuf|bufinv)_[0-9]+$} [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return NULL
}
set unchained 0
for {set i 0} {$i < $::env(SCAN_CHAINS)} {incr i} {
    set driver [driver_of [[$block findBTerm "scan_out\[$i\]"] getNet]]
    if {$driver eq "NULL" || [$driver findITerm SCD] eq "NULL"} {
        fail "scan_out\[$i\] is not driven by a chain"
        incr unchained
    }
}
if {$unchained == 0} {
    pass "scan outputs driven by the chains"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
if {$failures > 0} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: passed"

# ==============================================================================
# eco_route.tcl : the changed nets routed with every other wire held
# ==============================================================================
# The router moves neighbouring nets and clock trunks when it routes a few
# nets in a routed block, whatever their wire type. In this scratch session
# every routed net other than the changed ones becomes special wiring, which
# the router takes as fixed, and only the changed nets' wiring is kept.

read_db $::env(ODB_IN)
set block [ord::get_db_block]

set file [open $::env(CHANGED_NETS)]
set changed [split [string trim [read $file]] "\n"]
close $file

# ------------------------------------------------------------------------------
# Held wiring
# ------------------------------------------------------------------------------
set held 0
set shapes 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[lsearch -exact $changed [$net getName]] >= 0} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        $net setSpecial
        continue
    }

    set swire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        set box [$shape getBox]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set origin [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$box xMin] - [$origin xMin]}] \
                [expr {[$box yMin] - [$origin yMin]}] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] \
                [$box xMax] [$box yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "eco_route: $held nets held as special wiring, $shapes shapes"

# ------------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------------
set_routing_layers -signal $::env(ECO_MIN_LAYER)-$::env(ECO_MAX_LAYER)
global_route -allow_congestion -verbose
detailed_route -bottom_routing_layer $::env(ECO_MIN_LAYER) -top_routing_layer $::env(ECO_MAX_LAYER) \
    -output_drc $::env(DRC_REPORT) -verbose 1

set routed 0
foreach net_name $changed {
    set net [$block findNet $net_name]
    if {[$net getWire] eq "NULL"} {
        puts "eco_route: FAIL $net_name has no wiring"
        exit 1
    }
    incr routed
}
puts "eco_route: $routed changed nets routed"

# The scratch DEF carries only the changed nets' wiring, since the held
# wiring stays that of the start database.
foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
}
write_def $::env(DEF_OUT)

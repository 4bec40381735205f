# ==============================================================================
# pins.tcl : pin placement by interface and edge
# ==============================================================================

# Spreads the ports that match a pattern evenly over a share of one edge, in
# index order. North and south run west to east, west and east south to north.
proc spread_pins {patterns edge from to layer} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set die   [$block getDieArea]
    set die_x0 [expr {[$die xMin] / double($dbu)}]
    set die_y0 [expr {[$die yMin] / double($dbu)}]
    set die_x1 [expr {[$die xMax] / double($dbu)}]
    set die_y1 [expr {[$die yMax] / double($dbu)}]

    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    set names [lsort -dictionary -unique $names]
    set count [llength $names]
    if {$count == 0} {
        error "no port matches $patterns"
    }
    set index 0
    foreach name $names {
        set share [expr {$count == 1 ? ($from + $to) / 2.0 : $from + ($to - $from) * $index / ($count - 1.0)}]
        switch $edge {
            north { set location [list [expr {$die_x0 + $share * ($die_x1 - $die_x0)}] $die_y1] }
            south { set location [list [expr {$die_x0 + $share * ($die_x1 - $die_x0)}] $die_y0] }
            west  { set location [list $die_x0 [expr {$die_y0 + $share * ($die_y1 - $die_y0)}]] }
            east  { set location [list $die_x1 [expr {$die_y0 + $share * ($die_y1 - $die_y0)}]] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# ------------------------------------------------------------------------------
# North edge, toward the cache fabric
# ------------------------------------------------------------------------------
# Interfaces stand west to east over the units that serve them: registers in
# the north-west, then descriptors, completions and the AXI4 manager.
spread_pins lite_*      north 0.010 0.140 met2
spread_pins clk_reg     north 0.147 0.147 met4
spread_pins rst_reg_n   north 0.153 0.153 met2
spread_pins desc_*      north 0.160 0.370 met2
spread_pins cpl_*       north 0.380 0.480 met2
spread_pins clk_core    north 0.500 0.500 met4
spread_pins rst_core_n  north 0.510 0.510 met2
spread_pins axi_*       north 0.530 0.990 met2

# ------------------------------------------------------------------------------
# South edge, toward the PCS
# ------------------------------------------------------------------------------
# The link sits under the payload buffers in the east half.
spread_pins link_tx_*   south 0.560 0.740 met2
spread_pins clk_link    south 0.750 0.750 met4
spread_pins rst_link_n  south 0.760 0.760 met2
spread_pins {link_rx_data* link_rx_k* link_rx_sync} south 0.770 0.950 met2

# ------------------------------------------------------------------------------
# Test ports
# ------------------------------------------------------------------------------
spread_pins {test_mode scan_en} west 0.300 0.340 met3
spread_pins scan_in*    west 0.360 0.640 met3
spread_pins scan_out*   east 0.360 0.640 met3

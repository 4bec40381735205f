# ==============================================================================
# floorplan.tcl : report of the fixed outline against the cell area
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------------------
# Cell and macro area
# ------------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# The outline was fixed at RTL freeze and is given in the settings. The
# synthesized area is only reported against it.
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

puts [format "Outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um (%.3f mm2), utilization %.3f against %.2f" \
          $cell_area $macro_area $core_width $core_height [expr {$core_width * $core_height / 1e6}] \
          [expr {($cell_area + $macro_area) / ($core_width * $core_height)}] $::env(START_UTILIZATION)]

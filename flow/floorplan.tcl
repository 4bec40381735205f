# ==============================================================================
# floorplan.tcl : core outline from the synthesized area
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
# The core is sized for the starting utilization with the macros counted as
# cells, in a 3:1 outline, and snapped to whole sites and rows.
set site_width 0.46
set row_height 2.72
set core_area  [expr {($cell_area + $macro_area) / $::env(START_UTILIZATION)}]
set aspect     $::env(OUTLINE_ASPECT)

set core_width  [expr {$site_width * round(sqrt($core_area * $aspect) / $site_width)}]
set core_height [expr {$row_height * round($core_width / $aspect / $row_height)}]

# Room between die and core for the pins and the ends of the supply straps
set margin_x [expr {22 * $site_width}]
set margin_y [expr {4 * $row_height}]

set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
                          [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "Outline: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um (%.3f mm2), utilization %.3f" \
          $cell_area $macro_area $core_width $core_height [expr {$core_width * $core_height / 1e6}] \
          [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ==============================================================================
# check_utilization.tcl : starting utilization of the routed outline
# ==============================================================================

if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
    puts "FAIL no readable database in ODB"
    exit 1
}

proc cell_area {block} {
    set dbu [$block getDefUnits]
    set cells 0.0
    set macros 0.0
    set other 0.0
    set spares 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        if {[string match spare_* [$inst getName]]} {
            set spares [expr {$spares + $area}]
        } elseif {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {[$master isFiller] || [string match *decap* [$master getName]] || [string match *fill* [$master getName]]} {
            set other [expr {$other + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    return [list $cells $macros $other $spares]
}

# ------------------------------------------------------------------------------
# Synthesized netlist
# ------------------------------------------------------------------------------
# The synthesized cells and the SRAMs set the core at the first floorplan,
# so the routed outline is held against them. A first run on the
# synthesized database prints their areas for the second.
read_db $::env(ODB)
if {[info exists ::env(AREA_ONLY)]} {
    lassign [cell_area [ord::get_db_block]] cells macros
    puts [format "area %.3f %.3f" $cells $macros]
    exit 0
}
foreach name {SYNTH_CELLS SYNTH_MACROS START_UTILIZATION UTILIZATION_TOLERANCE} {
    if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
        puts "FAIL $name is not set to a number"
        exit 1
    }
}
set synth_cells  $::env(SYNTH_CELLS)
set synth_macros $::env(SYNTH_MACROS)
if {$synth_cells <= 0 || $synth_macros <= 0} {
    puts "FAIL no synthesized cells or SRAMs"
    exit 1
}

# ------------------------------------------------------------------------------
# Routed design
# ------------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set die_area  [expr {double([$die dx]) * [$die dy] / ($dbu * $dbu)}]
lassign [cell_area $block] cells macros other spares
if {abs($macros - $synth_macros) > 1} {
    puts [format "FAIL SRAM area %.0f um2 in the routed design, %.0f um2 synthesized" $macros $synth_macros]
    exit 1
}

# The spare cells are not in the synthesized netlist but share the fixed
# outline, so the starting utilization is held with and without them.
set start       [expr {($synth_cells + $synth_macros) / $core_area}]
set start_spare [expr {($synth_cells + $spares + $synth_macros) / $core_area}]
set final       [expr {($cells + $spares + $macros) / $core_area}]

puts [format "%-34s %10.2f x %.2f um, %.3f mm2" "die" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] [expr {$die_area / 1e6}]]
puts [format "%-34s %10.2f x %.2f um, %.3f mm2" "core" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] [expr {$core_area / 1e6}]]
puts [format "%-34s %12.0f um2" "synthesized cells" $synth_cells]
puts [format "%-34s %12.0f um2" "routed cells and taps" $cells]
puts [format "%-34s %12.0f um2" "spare cells" $spares]
puts [format "%-34s %12.0f um2" "SRAMs" $macros]
puts [format "%-34s %12.0f um2" "fill and decap" $other]
puts [format "%-34s %12.1f %%" "starting utilization" [expr {100 * $start}]]
puts [format "%-34s %12.1f %%" "starting, with spare cells" [expr {100 * $start_spare}]]
puts [format "%-34s %12.1f %%" "routed utilization" [expr {100 * $final}]]

set target $::env(START_UTILIZATION)
set tolerance $::env(UTILIZATION_TOLERANCE)
foreach {figure label} [list $start "starting utilization" $start_spare "starting utilization with spare cells"] {
    if {abs($figure - $target) > $tolerance} {
        puts [format "check_utilization: FAIL %s %.3f, target %.2f within %.2f" $label $figure $target $tolerance]
        exit 1
    }
}
puts [format "check_utilization: pass, starting utilization %.3f (%.3f with spare cells) against %.2f" \
          $start $start_spare $target]

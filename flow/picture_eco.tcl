# ==============================================================================
# picture_eco.tcl : used spare cells and the ECO's new wires
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $::env(KIT_DIR)/*.lef] {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Used spares, the cells that the change joins and the changed nets
set file [open $::env(PATCH)]
set cells {}
set nets {}
foreach line [split [read $file] "\n"] {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    lassign $line cell pin net
    lappend cells $cell
    lappend nets $net
}
close $file

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Misc/Instances/*" visible true

foreach cell [lsort -unique $cells] {
    select -type Inst -name $cell -highlight 0
}
foreach net [lsort -unique $nets] {
    select -type Net -name $net -highlight 1
}

# Area: the cells on the changed nets, leaving out the reset net's far pins
set xmin 1e12
set ymin 1e12
set xmax 0
set ymax 0
foreach net_name [lsort -unique $nets] {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [llength [$net getITerms]] > 8} continue
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set xmin [expr {min($xmin, [$box xMin])}]
        set ymin [expr {min($ymin, [$box yMin])}]
        set xmax [expr {max($xmax, [$box xMax])}]
        set ymax [expr {max($ymax, [$box yMax])}]
    }
}
set margin [expr {15 * $dbu}]
save_image -area [list [expr {($xmin - $margin) / double($dbu)}] [expr {($ymin - $margin) / double($dbu)}] \
                       [expr {($xmax + $margin) / double($dbu)}] [expr {($ymax + $margin) / double($dbu)}]] \
    -resolution 0.2 $::env(PNG)
exit

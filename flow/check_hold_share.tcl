# ==============================================================================
# check_hold_share.tcl : hold buffer share of the cell area
# ==============================================================================

foreach name {ODB HOLD_SHARE_LIMIT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL $name is not set"
        exit 1
    }
}
if {![file readable $::env(ODB)]} {
    puts "FAIL cannot read $::env(ODB)"
    exit 1
}

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------------------
# Cell areas
# ------------------------------------------------------------------------------
# Hold repair names each buffer it inserts hold<N>, at the tree stage and on
# global routes alike. Fillers, taps and the SRAMs are left out of the total.
set total 0.0
set hold_area 0.0
set hold_count 0
set not_buffers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_ANTENNACELL}} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    set total [expr {$total + $area}]
    if {![regexp {^hold[0-9]+$} [$inst getName]]} {
        continue
    }
    set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    if {$cell eq "" || ![get_property $cell is_buffer]} {
        lappend not_buffers [$inst getName]
        continue
    }
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    incr by_master([$master getName])
}

# A share of zero most likely means that the repair names its buffers
# differently, so it fails rather than passes.
if {$hold_count == 0} {
    puts "FAIL no hold buffers named hold<N> found"
    exit 1
}
if {[llength $not_buffers] > 0} {
    puts "FAIL [llength $not_buffers] cells named as hold buffers are not buffers ([lindex $not_buffers 0] first)"
    exit 1
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
puts ""
puts [format "%-36s %8s" "hold buffer cell" count]
foreach name [lsort [array names by_master]] {
    puts [format "%-36s %8d" $name $by_master($name)]
}
set share [expr {100.0 * $hold_area / $total}]
puts ""
puts [format "%-36s %12.0f um2" "hold buffers, $hold_count cells" $hold_area]
puts [format "%-36s %12.0f um2" "standard cells" $total]
puts [format "%-36s %12.2f %%" "share" $share]

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
if {$share > $::env(HOLD_SHARE_LIMIT)} {
    puts [format "check_hold_share: FAIL %.2f %% over %s %%" $share $::env(HOLD_SHARE_LIMIT)]
    exit 1
}
puts [format "check_hold_share: pass, %.2f %% within %s %%" $share $::env(HOLD_SHARE_LIMIT)]

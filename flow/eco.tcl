# ==============================================================================
# eco.tcl : timing and slew repair on the routed database
# ==============================================================================

set kit $::env(KIT_DIR)
set lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

define_corners slow fast
read_liberty -corner slow $lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach corner {slow fast} {
    read_liberty -corner $corner $kit/sky130_sram_2kbyte_1rw1r_32x512_8.lib
    read_liberty -corner $corner $kit/sky130_sram_1kbyte_1rw1r_32x256_8.lib
}
read_db $::env(ODB_IN)

set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# Vias get the typical contact resistance of the kit's Magic technology file,
# which the technology LEF leaves out.
# The slow corner takes the kit's maximum RC and the fast one its minimum.
proc extract {} {
    set tech [ord::get_db_tech]
    dict for {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
        [$tech findLayer $layer] setResistance $ohms
    }
    foreach corner {slow fast} rules [list $::env(RC_RULES_SLOW) $::env(RC_RULES_FAST)] {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $rules
        set spef [file join $::env(ECO_DIR) eco_$corner.spef]
        write_spef $spef
        read_spef -corner $corner $spef
    }
}

proc summary {label} {
    set setup [worst_slack -max]
    set hold  [worst_slack -min]
    set setup_count [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000]]
    set hold_count  [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000]]
    puts [format "eco %s: setup %.3f ns (%d endpoints below zero), hold %.3f ns (%d below zero), slew %d, load %d" \
              $label $setup $setup_count $hold $hold_count \
              [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    return [list $setup $hold $setup_count $hold_count]
}

# Scan enable nets carry no case analysis during repairs, as in the flow.
unset_case_analysis [get_ports {scan_en test_mode}]
extract
lassign [summary before] setup hold setup_count hold_count

# ------------------------------------------------------------------------------
# Repair rounds
# ------------------------------------------------------------------------------
# A round repairs slew, then setup and hold below their margins, legalizes
# only new and changed cells, and routes again the nets of those cells. Slew
# repair and the new wires move hold, so a round that ends below zero is
# followed by another.
set block [ord::get_db_block]
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
    # Every cell is noted with its master and place first.
    array unset before
    foreach inst [$block getInsts] {
        set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    global_route -start_incremental
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin -setup_margin 0

    set changed {}
    set locked  {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation]]
        if {![info exists before($name)] || $before($name) ne $now} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set touched {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && $net ni $touched} {
                lappend touched $net
            }
        }
    }
    foreach net $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco round $round: [llength $changed] cells new or changed, [llength $touched] nets to route again"

    global_route -end_incremental
    if {[llength $touched] > 0} {
        detailed_route -output_drc [file join $::env(ECO_DIR) eco_drc.rpt] -verbose 0
        for {set pass 1} {$pass <= 3 && [check_antennas]} {incr pass} {
            repair_antennas
            detailed_route -output_drc [file join $::env(ECO_DIR) eco_drc.rpt] -verbose 0
        }
    }

    extract
    lassign [summary "after round $round"] setup hold setup_count hold_count
    if {[llength $touched] == 0 || ($setup >= 0 && $hold >= 0)} {
        break
    }
}

write_db $::env(ODB_OUT)

# ==============================================================================
# spef_compare.tcl : one corner timed with two SPEF files
# ==============================================================================

foreach name {CORNER NETLIST TOP SDC LEFS LIBS VIEWS_SPEF SIGNOFF_SPEF OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "spef_compare: FAIL $name is not set"
        exit 1
    }
}
foreach file [concat $::env(NETLIST) $::env(SDC) $::env(LEFS) $::env(LIBS) $::env(VIEWS_SPEF) $::env(SIGNOFF_SPEF)] {
    if {![file readable $file]} {
        puts "spef_compare: FAIL cannot read $file"
        exit 1
    }
}
set corner $::env(CORNER)
set out $::env(OUT)
file mkdir $out

# ------------------------------------------------------------------------------
# Netlist with one scene for each file
# ------------------------------------------------------------------------------
# Both scenes hold the same Liberty, so every difference between them comes
# from the parasitics.
set scenes {views signoff}
foreach lef $::env(LEFS) {
    read_lef $lef
}
define_corners {*}$scenes
foreach scene $scenes {
    foreach lib $::env(LIBS) {
        read_liberty -corner $scene $lib
    }
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

# ------------------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------------------
# The port budgets follow the mean register arrival of each scene, so the
# files are read before the constraints. They are read again afterwards,
# because a net that the constraints timed keeps the reduced model that it
# had before set_load.
proc read_parasitics {} {
    read_spef -corner views $::env(VIEWS_SPEF)
    read_spef -corner signoff $::env(SIGNOFF_SPEF)
}
read_parasitics

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_parasitics

set_cmd_units -time ns -capacitance fF -resistance kohm

# ------------------------------------------------------------------------------
# Path reports
# ------------------------------------------------------------------------------
proc report_path {file scene side args} {
    report_checks -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack \
        -format full_clock_expanded -fields {capacitance slew fanout net} -digits 4 {*}$args > $file
}

# Slack, start and end of the first path of a report, and each stage as
# {section net pin load delay}, where section is launch, data or capture.
proc read_path {file} {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set slack ""
    set start ""
    set start_kind ""
    set end ""
    set end_kind ""
    set stages {}
    set section launch
    set pending {}
    foreach line $lines {
        if {$slack ne ""} {
            break
        }
        if {[regexp {^Startpoint: (\S+)(?: \((.*))?} $line -> start start_kind]} {
            if {[string match "input port*" $start_kind]} {
                set section data
            }
            continue
        }
        if {[regexp {^Endpoint: (\S+)(?: \((.*))?} $line -> end end_kind]} {
            continue
        }
        if {[regexp {^\s+\(([^)]*)\)\s*$} $line -> kind]} {
            if {$end eq ""} {
                set start_kind $kind
            } else {
                set end_kind $kind
            }
            continue
        }
        if {[regexp {^\s+(\S+) \(net\)} $line -> net] && [llength $pending]} {
            lappend stages [list $section $net {*}$pending]
            set pending {}
            continue
        }
        if {[regexp {^\s+\d+\s+(\S+)\s+\S+\s+(\S+)\s+\S+\s+[\^v]\s+(\S+)} $line -> load delay pin]} {
            set pending [list $pin $load $delay]
            continue
        }
        if {$section eq "launch" && [regexp {^\s+\S+\s+\S+\s+\S+\s+[\^v]\s+\S+/\S+ \(} $line]} {
            set section data
            continue
        }
        if {[string match "*data arrival time*" $line]} {
            set section capture
            continue
        }
        regexp {^\s+(-?[0-9.]+)\s+slack \(} $line -> slack
    }
    return [list $slack $start $start_kind $end $end_kind $stages]
}

proc endpoint_objects {name kind} {
    if {[string match "*port*" $kind]} {
        return [get_ports $name]
    }
    return [get_cells $name]
}

# ------------------------------------------------------------------------------
# Worst paths of each scene, and the same paths in the other scene
# ------------------------------------------------------------------------------
set summary [open $out/$corner.tsv w]
foreach side {max min} {
    foreach scene $scenes {
        set other [expr {$scene eq "views" ? "signoff" : "views"}]
        set own_file $out/${corner}_${side}_${scene}.rpt
        report_path $own_file $scene $side
        lassign [read_path $own_file] slack start start_kind end end_kind stages
        if {$slack eq ""} {
            puts "spef_compare $corner: FAIL no $side path with the $scene file"
            exit 1
        }

        set cross_file $out/${corner}_${side}_${scene}_path_in_${other}.rpt
        report_path $cross_file $other $side \
            -from [endpoint_objects $start $start_kind] -to [endpoint_objects $end $end_kind]
        lassign [read_path $cross_file] cross_slack - - - - cross_stages

        puts $summary [join [list worst $side $scene $slack $start $end $other $cross_slack] \t]
        foreach own $stages cross $cross_stages {
            lassign $own section net pin load delay
            lassign $cross - cross_net - cross_load cross_delay
            if {$net ne $cross_net} {
                puts $summary [join [list stage $side $scene $section $net $load $delay ? ? ?] \t]
                continue
            }
            puts $summary [join [list stage $side $scene $section $net $load $delay $cross_load $cross_delay $pin] \t]
        }
    }
}

# ------------------------------------------------------------------------------
# Mean register arrival of each clock
# ------------------------------------------------------------------------------
foreach clock [all_clocks] {
    foreach scene $scenes {
        set arrival [mean_clock_arrival [get_full_name $clock] $scene]
        puts $summary [join [list clock [get_full_name $clock] $scene [format %.4f $arrival]] \t]
    }
}
close $summary
puts "spef_compare $corner: done"

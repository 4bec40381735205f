# ==============================================================================
# report_exceptions.tcl : endpoints covered by each timing exception
# ==============================================================================

foreach name {NETLIST SPEF SDC MODE KIT_DIR CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL $name is not set"
        exit 1
    }
}
foreach name {NETLIST SPEF SDC} {
    if {![file readable $::env($name)]} {
        puts "FAIL cannot read $::env($name)"
        exit 1
    }
}

sta::set_thread_count 4
set kit $::env(KIT_DIR)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$::env(CORNER).lib
read_liberty $kit/sky130_sram_2kbyte_1rw1r_32x512_8.lib
read_liberty $kit/sky130_sram_1kbyte_1rw1r_32x256_8.lib
read_verilog $::env(NETLIST)
link_design mle
read_spef $::env(SPEF)
set sta_recovery_removal_checks_enabled 1

# ------------------------------------------------------------------------------
# Exceptions as the constraints give them
# ------------------------------------------------------------------------------
# Each exception command is recorded with its line before it runs. The file
# is sourced rather than read with read_sdc, so that the line is the file's.
# The timer reads the command of each frame as a list, hence the tailcall.
set exception_commands {
    set_false_path set_max_delay set_min_delay set_multicycle_path
    set_case_analysis set_disable_timing set_clock_groups
}
set exceptions {}
foreach command $exception_commands {
    rename ::$command ::sdc_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set frame [info frame -1]
        set line "?"
        if {[dict exists $frame line]} {
            set line [dict get $frame line]
        }
        lappend ::exceptions [list COMMAND $line $args]
        tailcall ::sdc_COMMAND {*}$args
    }]
}

set ::clock_tree_built 1
source $::env(SDC)

# ------------------------------------------------------------------------------
# Endpoint names and groups
# ------------------------------------------------------------------------------
# A group is a register or a bus with its bit indices, the synthesized cell
# suffix and the number of a gate's copy taken off, together with the pin.
proc endpoint_group {name} {
    set pin ""
    set slash [string last "/" $name]
    if {$slash >= 0} {
        set pin [string range $name $slash end]
        set name [string range $name 0 [expr {$slash - 1}]]
    }
    regsub {\$.*$} $name "" name
    regsub -all {\[[0-9]+\]} $name {[*]} name
    regsub {_copy[0-9]+$} $name {_copy*} name
    return "$name$pin"
}

proc report_endpoints {names} {
    set counts {}
    foreach name $names {
        dict incr counts [endpoint_group $name]
    }
    set ranked [lsort -integer -decreasing -index 1 [lsort -index 0 [lmap {group count} $counts {list $group $count}]]]
    set shown 0
    foreach entry $ranked {
        if {$shown == 12} {
            puts [format "%12s %7d more endpoints in %d more groups" "" \
                [tcl::mathop::+ 0 {*}[lmap entry [lrange $ranked 12 end] {lindex $entry 1}]] \
                [expr {[llength $ranked] - 12}]]
            break
        }
        puts [format "%12s %7d  %s" "" [lindex $entry 1] [lindex $entry 0]]
        incr shown
    }
}

# ------------------------------------------------------------------------------
# Path exceptions
# ------------------------------------------------------------------------------
# The endpoints are those of the paths that match the exception's -from, -to
# and -through. A hold-only false path covers the same endpoints as the setup
# paths between the same points, so those are searched.
proc path_endpoints {command arguments} {
    set search {}
    set setup 0
    set hold 0
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -- $word {
            -from - -to - -through - -rise_from - -fall_from - -rise_to - -fall_to -
            -rise_through - -fall_through {
                incr index
                lappend search $word [lindex $arguments $index]
            }
            -comment {
                incr index
            }
            -setup { set setup 1 }
            -hold  { set hold 1 }
            -rise - -fall - -start - -end - -ignore_clock_latency - -reset_path {}
            default {
                if {[string match -* $word]} {
                    error "$command: option $word is not handled"
                }
            }
        }
    }

    set delay max
    set extra {}
    switch -- $command {
        set_min_delay { set delay min }
        set_multicycle_path {
            if {$hold && !$setup} { set delay min }
        }
        set_false_path {
            if {$setup && !$hold} { set delay min }
            if {$setup == $hold} { set extra -unconstrained }
        }
    }

    set names {}
    foreach path_end [find_timing_paths {*}$search -path_delay $delay {*}$extra \
                          -group_path_count 1000000 -endpoint_path_count 1] {
        dict set names [get_full_name [$path_end pin]] 1
    }
    return [dict keys $names]
}

# ------------------------------------------------------------------------------
# Case analysis
# ------------------------------------------------------------------------------
# A case analysis covers the endpoints whose timing it alone decides: those
# whose worst setup or hold slack differs once it is taken off, or that are
# timed only with it or only without it.
proc endpoint_slacks {} {
    # the endpoint list follows a changed case analysis only after a search
    sta::find_timing
    set slacks {}
    foreach pin [sta::endpoints] {
        dict set slacks [get_full_name $pin] [list [get_property $pin slack_max] [get_property $pin slack_min]]
    }
    return $slacks
}

proc case_endpoints {arguments} {
    lassign $arguments value pins
    set held [endpoint_slacks]
    unset_case_analysis $pins
    set free [endpoint_slacks]
    ::sdc_set_case_analysis $value $pins
    set names {}
    dict for {name slacks} $held {
        if {![dict exists $free $name] || [dict get $free $name] ne $slacks} {
            lappend names $name
        }
    }
    dict for {name slacks} $free {
        if {![dict exists $held $name]} {
            lappend names $name
        }
    }
    return $names
}

proc object_names {objects} {
    return [join [lmap object $objects {get_full_name $object}] " "]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
sta::find_timing
puts "mode $::env(MODE), corner $::env(CORNER), constraints $::env(SDC)"
puts "timed endpoints [sta::endpoint_count]"
puts ""
puts [format "%-5s %-20s %9s  %s" line command endpoints arguments]

set path_total 0
set failed 0
foreach exception $exceptions {
    lassign $exception command line arguments
    switch -- $command {
        set_case_analysis {
            set names [case_endpoints $arguments]
            set shown "[lindex $arguments 0] [object_names [lindex $arguments 1]]"
        }
        set_false_path - set_max_delay - set_min_delay - set_multicycle_path {
            set names [path_endpoints $command $arguments]
            incr path_total [llength $names]
            set shown [lmap word $arguments {
                expr {[string match -* $word] || [string is double $word] ? $word : [object_names $word]}
            }]
        }
        default {
            puts "FAIL line $line: $command is not counted by this report"
            set failed 1
            continue
        }
    }
    puts [format "%-5s %-20s %9d  %s" $line $command [llength $names] $shown]
    report_endpoints $names
    if {![llength $names]} {
        puts "FAIL line $line: $command covers no endpoint"
        set failed 1
    }
}

puts ""
puts "exceptions [llength $exceptions], endpoints under path exceptions $path_total"
exit $failed

# ==============================================================================
# integration_sdc.tcl : stand-alone SDC of the block for the chip
# ==============================================================================

# Each command of the functional SDC is run as usual and written out once
# more with its objects and values resolved, beneath the comments that stand
# above it in the source. The clocks are taken as ideal, so every port budget
# is a plain number against its clock.
set kit $::env(KIT_DIR)
set lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_2kbyte_1rw1r_32x512_8.lib
read_liberty $kit/sky130_sram_1kbyte_1rw1r_32x256_8.lib
read_db $::env(ODB)

set ::clock_tree_built 0

# ------------------------------------------------------------------------------
# Commands that are written out
# ------------------------------------------------------------------------------
# The derates are left out, because the block's Liberty model holds them and
# the chip applies its own to its own cells.
set kept_commands {
    create_clock create_generated_clock set_clock_groups set_clock_uncertainty
    set_case_analysis set_driving_cell set_load set_max_transition
    set_input_delay set_output_delay set_max_delay set_min_delay
    set_false_path set_multicycle_path set_input_transition
}
set dropped_commands {set_timing_derate set_propagated_clock}

# Port vectors whose every bit is named are written as name[*].
proc port_widths {} {
    set widths {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {[regexp {^(.*)\[[0-9]+\]$} $name -> base]} {
            dict incr widths $base
        }
    }
    return $widths
}
set widths [port_widths]

proc object_text {objects} {
    set kinds {}
    set names {}
    foreach object $objects {
        set type [sta::object_type $object]
        switch $type {
            Port    { lappend kinds get_ports;  lappend names [get_full_name $object] }
            Clock   { lappend kinds get_clocks; lappend names [get_name $object] }
            Pin     { lappend kinds get_pins;   lappend names [get_full_name $object] }
            Instance { lappend kinds get_cells; lappend names [get_full_name $object] }
            Net     { lappend kinds get_nets;   lappend names [get_full_name $object] }
            default { error "cannot write an object of type $type" }
        }
    }
    set kinds [lsort -unique $kinds]
    if {[llength $kinds] != 1} {
        error "mixed objects $kinds"
    }
    set kind [lindex $kinds 0]
    if {$kind eq "get_ports"} {
        set names [compress_buses $names]
    }
    return "\[$kind [list [lsort -dictionary $names]]\]"
}

proc compress_buses {names} {
    global widths
    set bits {}
    set result {}
    foreach name $names {
        if {[regexp {^(.*)\[[0-9]+\]$} $name -> base]} {
            dict incr bits $base
        } else {
            lappend result $name
        }
    }
    dict for {base count} $bits {
        if {$count == [dict get $widths $base]} {
            lappend result "$base\[*\]"
        } else {
            foreach name $names {
                if {[string match "$base\\\[*" $name]} {
                    lappend result $name
                }
            }
        }
    }
    return $result
}

proc is_object_list {value} {
    if {$value eq "" || [catch {llength $value} count] || $count == 0} {
        return 0
    }
    foreach item $value {
        if {![regexp {^_[0-9a-f]+_p_} $item]} {
            return 0
        }
    }
    return 1
}

# The current_design argument of a design limit is written as is.
proc command_text {command arguments} {
    set words [list $command]
    foreach argument $arguments {
        if {[is_object_list $argument]} {
            lappend words [object_text $argument]
        } elseif {$argument eq [current_design]} {
            lappend words {[current_design]}
        } else {
            lappend words [list $argument]
        }
    }
    return [join $words " "]
}

# ------------------------------------------------------------------------------
# Recording wrappers
# ------------------------------------------------------------------------------
set written {}
foreach command [concat $kept_commands $dropped_commands] {
    rename $command ::original_$command
    if {$command in $kept_commands} {
        proc $command {args} [format {
            global written
            lappend written [command_text %1$s $args]
            ::original_%1$s {*}$args
        } $command]
    } else {
        proc $command {args} [format {::original_%1$s {*}$args} $command]
    }
}

# ------------------------------------------------------------------------------
# Source, one command at a time
# ------------------------------------------------------------------------------
# Comments are held until a command below them is written out, so that a
# reason stays with its exception. A ruled title drops the comments held
# from the section before it.
set source_file [open $::env(SDC)]
set lines [split [read $source_file] \n]
close $source_file

set ruler {^# -+$}
set output {}
set banner {}
set comments {}
set chunk ""
set gap 0
foreach line [lrange $lines 3 end] {
    if {$chunk eq "" && [regexp {^\s*#} $line]} {
        set gap 1
        lappend comments $line
        if {[regexp $ruler $line] && [llength $comments] >= 3
            && [regexp $ruler [lindex $comments end-2]]} {
            set banner [lrange $comments end-2 end]
            set comments {}
        }
        continue
    }
    if {$chunk eq "" && [string trim $line] eq ""} {
        set gap 1
        if {[llength $comments] > 0 && [lindex $comments end] ne ""} {
            lappend comments ""
        }
        continue
    }
    append chunk $line \n
    if {![info complete $chunk]} {
        continue
    }
    set written {}
    uplevel #0 $chunk
    set chunk ""
    if {[llength $written] > 0} {
        if {[llength $banner] > 0} {
            lappend output "" {*}$banner
            set banner {}
        }
        if {$gap || [llength $comments] > 0} {
            lappend output ""
        }
        if {[lindex $comments end] eq ""} {
            set comments [lrange $comments 0 end-1]
        }
        lappend output {*}$comments {*}$written
        set comments {}
        set gap 0
    }
}

# ------------------------------------------------------------------------------
# View
# ------------------------------------------------------------------------------
set header {
# Generated by flow/views/integration_sdc.tcl from constraints/mle_func.sdc
# ==============================================================================
# mle.sdc : functional constraints of the mle block for integration
# ==============================================================================

# Port budgets count from the mean clock arrival at the block's registers,
# to which the chip balances its own tree (Maitland-MLE Cache-Mirror Link
# Engine: Integration Notes, section 4.2). The derates are left out, because
# the chip applies the block's and its own (section 8.2 there).}
set view [open $::env(VIEW) w]
puts $view [string trim $header]
puts $view [join $output \n]
close $view

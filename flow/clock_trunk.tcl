# ==============================================================================
# clock_trunk.tcl : list of the core clock trunk for its picture
# ==============================================================================

read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
foreach lef [lsort [glob $::env(KIT_DIR)/*.lef]] {
    read_lef $lef
}
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_def $::env(DEF)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Load pins
# ------------------------------------------------------------------------------
# Liberty tells register clock pins, buffers and inverters apart. A clock
# gate input is neither, so a net that feeds gates stays in the trunk.
proc pin_kind {iterm} {
    global pin_kinds
    set master [[$iterm getInst] getMaster]
    set key [$master getName]/[[$iterm getMTerm] getName]
    if {[info exists pin_kinds($key)]} {
        return $pin_kinds($key)
    }
    set kind other
    if {[$master isBlock]} {
        set kind sink
    } else {
        set pin [lindex [get_lib_pins -quiet */$key] 0]
        set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
        if {$pin ne "" && [get_property $pin is_register_clock]} {
            set kind sink
        } elseif {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
            set kind repeater
        } elseif {[string match *lclkp* [$master getName]]} {
            set kind repeater
        }
    }
    set pin_kinds($key) $kind
    return $kind
}

# ------------------------------------------------------------------------------
# Walk from the port
# ------------------------------------------------------------------------------
# A net that reaches a flop or SRAM clock pin is a leaf net and ends the walk.
set port [$block findBTerm clk_core]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "clock_trunk: FAIL no net on port clk_core"
    exit 1
}

set trunk_nets {}
set repeaters {}
set pending [list [$port getNet] 0 ""]
while {[llength $pending] > 0} {
    set pending [lassign $pending net level driver]
    set next {}
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        switch [pin_kind $iterm] {
            sink {
                set leaf 1
            }
            repeater {
                lappend next [$iterm getInst]
            }
        }
    }
    if {$leaf} {
        continue
    }

    lappend trunk_nets [$net getName] $level
    if {$driver ne ""} {
        lappend repeaters [$driver getName] $level [[$driver getMaster] getName]
    }
    foreach inst $next {
        foreach output [$inst getITerms] {
            if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet] [expr {$level + 1}] $inst
            }
        }
    }
}

if {[llength $repeaters] == 0} {
    puts "clock_trunk: FAIL no buffer or inverter on the trunk of clk_core"
    exit 1
}

# ------------------------------------------------------------------------------
# List
# ------------------------------------------------------------------------------
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set out [open $::env(TREE) w]
puts $out [format "core %.3f %.3f %.3f %.3f" [expr {[$core xMin] / double($dbu)}] \
               [expr {[$core yMin] / double($dbu)}] [expr {[$core xMax] / double($dbu)}] \
               [expr {[$core yMax] / double($dbu)}]]
foreach {name level} $trunk_nets {
    puts $out "net $name $level"
}
foreach {name level master} $repeaters {
    puts $out "repeater $name $level $master"
}
close $out
puts "clock_trunk: [expr {[llength $trunk_nets] / 2}] trunk nets, [expr {[llength $repeaters] / 3}] repeaters"

# ==============================================================================
# check_spares.tcl : planned spare cells in a later database
# ==============================================================================

# Reads the database named by ODB, the plan listing named by PLAN and, after
# a metal-only change, the change's list of used spares named by USED. Exits
# 1 on a missing input and at the end on any failed rule.
set failures 0
proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}

foreach name {ODB PLAN} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "FAIL no readable $name"
        exit 1
    }
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set plan {}
set file [open $::env(PLAN)]
foreach line [split [read $file] "\n"] {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    lappend plan $line
}
close $file
if {[llength $plan] == 0} {
    puts "FAIL no spare cell in $::env(PLAN)"
    exit 1
}

# ------------------------------------------------------------------------------
# Used spares
# ------------------------------------------------------------------------------
# The list has one row for each pin that the change connects (instance, pin,
# net). Rows of function cells are not checked here.
set used {}
set used_file [expr {[info exists ::env(USED)] ? [string trim $::env(USED)] : ""}]
if {$used_file ne ""} {
    if {![file readable $used_file]} {
        puts "FAIL no readable USED $used_file"
        exit 1
    }
    set file [open $used_file]
    foreach line [split [read $file] "\n"] {
        if {[string match #* $line] || [string trim $line] eq ""} continue
        lassign $line name pin net
        if {[string match spare_* $name]} {
            dict set used $name $pin $net
        }
    }
    close $file
    if {[dict size $used] == 0} {
        puts "FAIL no spare cell in $used_file"
        exit 1
    }
}

# A change clears the mark of the tie net that its spares leave, so the tie
# nets of those clusters need not be held.
set changed_clusters {}
foreach name [dict keys $used] {
    regexp {^(spare_c[0-9]+)_} $name -> cluster
    dict set changed_clusters $cluster 1
}

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------
array set def_orient {R0 N R90 W R180 S R270 E MY FN MX FS MXR90 FW MYR90 FE}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Antenna diodes and the antenna repair's load buffers, whose outputs are
# left open, are no loads.
proc dead_end {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![dead_end [$iterm getInst]]} {
            lappend found $iterm
        }
    }
    return $found
}

proc is_buffer {inst} {
    regexp {__(clk)?(buf|inv|dly)[a-z0-9]*_[0-9]+$} [[$inst getMaster] getName]
}

# Hold and repair buffers may stand on a scan path, so a flop's output is
# followed through them to the one scan input or scan_out port that it
# feeds.
proc scan_successor {net} {
    while {1} {
        set sinks [loads $net]
        set ports [$net getBTerms]
        if {[llength $sinks] + [llength $ports] != 1} {
            return ""
        }
        if {[llength $ports] == 1} {
            return [[lindex $ports 0] getName]
        }
        set sink [lindex $sinks 0]
        set inst [$sink getInst]
        if {[[$sink getMTerm] getName] eq "SCD"} {
            return [$inst getName]
        }
        if {![is_buffer $inst]} {
            return ""
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "NULL"} {
            return ""
        }
    }
}

proc from_port {net port} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return 1
            }
        }
        set source [driver $net]
        if {$source eq "NULL" || ![is_buffer $source]} {
            return 0
        }
        set net [[$source findITerm A] getNet]
    }
    return 0
}

# ------------------------------------------------------------------------------
# Planned cells
# ------------------------------------------------------------------------------
set cells 0
set flops 0
foreach line $plan {
    lassign $line name master x y orient
    incr cells
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "$name is missing"
        continue
    }
    if {[[$inst getMaster] getName] ne $master} {
        fail "$name is [[$inst getMaster] getName], planned $master"
    }
    lassign [$inst getLocation] at_x at_y
    if {$at_x != round($x * $dbu) || $at_y != round($y * $dbu) || $def_orient([$inst getOrient]) ne $orient} {
        fail [format "%s at %.3f %.3f %s, planned %.3f %.3f %s" $name [expr {$at_x / double($dbu)}] \
                  [expr {$at_y / double($dbu)}] $def_orient([$inst getOrient]) $x $y $orient]
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail "$name is [$inst getPlacementStatus], not fixed"
    }
    set connections [expr {[dict exists $used $name] ? [dict get $used $name] : {}}]
    if {![dict exists $used $name] && ![$inst isDoNotTouch]} {
        fail "$name is not held from repairs"
    }
    foreach pin [dict keys $connections] {
        if {[$inst findITerm $pin] eq "NULL"} {
            fail "$name has no pin $pin"
        }
    }

    regexp {^(spare_c[0-9]+)_} $name -> cluster
    set tie [$block findInst ${cluster}_tie]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        set pin [$mterm getName]
        set net [$iterm getNet]

        # Pins of a used spare
        if {[dict exists $connections $pin]} {
            set wanted [dict get $connections $pin]
            set actual [expr {$net eq "NULL" ? "no net" : [$net getName]}]

            # The database keeps the escapes of a bus bit's name
            if {[string map {\\ {}} $actual] ne $wanted} {
                fail "$name/$pin is on $actual, the change names $wanted"
            }
            continue
        }

        # Tie cell outputs
        if {$name eq "${cluster}_tie"} {
            if {$net ne "NULL" && ![$net isDoNotTouch] && ![dict exists $changed_clusters $cluster]} {
                fail "$name/$pin net [$net getName] is not held from repairs"
            }
            if {$net ne "NULL"} {
                foreach sink [loads $net] {
                    if {![string match ${cluster}_* [[$sink getInst] getName]]} {
                        fail "$name/$pin ties [[$sink getInst] getName]"
                    }
                }
            }
            continue
        }

        # Flop pins
        if {[$inst findITerm SCD] ne "NULL"} {
            switch -- $pin {
                CLK {
                    set leaf [expr {$net eq "NULL" ? "NULL" : [driver $net]}]
                    if {$leaf eq "NULL" || ![string match clk_core_leaf_* [$leaf getName]]} {
                        fail "$name/CLK is not on a clk_core leaf buffer"
                    }
                }
                SCE {
                    if {$net eq "NULL" || ![from_port $net scan_en]} {
                        fail "$name/SCE is not driven from scan_en"
                    }
                }
                SCD {
                    if {$net eq "NULL" || [driver $net] eq "NULL" && [llength [$net getBTerms]] == 0} {
                        fail "$name/SCD is not on a scan chain"
                    }
                }
                Q {
                    if {$net eq "NULL" || [scan_successor $net] eq ""} {
                        fail "$name/Q feeds more than the next scan input"
                    }
                }
                default {
                    if {[$mterm getIoType] eq "INPUT" && ($net eq "NULL" || [driver $net] ne $tie)} {
                        fail "$name/$pin is not tied by ${cluster}_tie"
                    }
                }
            }
            continue
        }

        # Gate and buffer pins
        if {[$mterm getIoType] eq "OUTPUT"} {
            if {$net ne "NULL" && [llength [loads $net]] + [llength [$net getBTerms]] > 0} {
                fail "$name/$pin drives [$net getName]"
            }
        } elseif {$net eq "NULL" || [driver $net] ne $tie} {
            fail "$name/$pin is not tied by ${cluster}_tie"
        }
    }
    if {[$inst findITerm SCD] ne "NULL"} {
        incr flops
    }
}

# Spare cells that the plan does not hold
set planned {}
foreach line $plan {
    dict set planned [lindex $line 0] 1
}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![dict exists $planned [$inst getName]]} {
        fail "[$inst getName] is not in the plan"
    }
}
foreach name [dict keys $used] {
    if {![dict exists $planned $name]} {
        fail "$name is used by the change but not in the plan"
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
if {$failures > 0} {
    puts "check_spares: FAIL $failures of the checks on $cells planned spare cells"
    exit 1
}
if {[dict size $used] > 0} {
    puts "check_spares: pass, $cells spare cells with $flops flops at their planned places,\
          [dict size $used] used as listed in $used_file and the rest tied and held"
} else {
    puts "check_spares: pass, $cells spare cells with $flops flops at their planned places, tied and held"
}

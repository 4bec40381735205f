# ==============================================================================
# eco_connect.tcl : spare cells reconnected to the patch's nets
# ==============================================================================

read_db $::env(ODB_IN)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------------------
# Patch rows
# ------------------------------------------------------------------------------
set rows {}
set file [open $::env(PATCH)]
foreach line [split [read $file] "\n"] {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    if {[llength $line] != 3} {
        puts "eco: FAIL unreadable patch line: $line"
        exit 1
    }
    lappend rows $line
}
close $file

# ------------------------------------------------------------------------------
# Distance from each spare to the logic that it joins
# ------------------------------------------------------------------------------
proc pin_distance {inst net} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best -1
    set function_pins [lsearch -all -inline -not [lmap iterm [$net getITerms] {
        expr {[string match spare_* [[$iterm getInst] getName]] ? "" : $iterm}
    }] {}]
    if {$function_pins eq {}} {
        set function_pins [$net getITerms]
    }
    foreach iterm $function_pins {
        set other [$iterm getInst]
        if {$other eq $inst} continue
        set obox [$other getBBox]
        set ox [expr {([$obox xMin] + [$obox xMax]) / 2}]
        set oy [expr {([$obox yMin] + [$obox yMax]) / 2}]
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best < 0 || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

# ------------------------------------------------------------------------------
# Reconnection
# ------------------------------------------------------------------------------
# A used spare and the tie net that it leaves lose their dont_touch mark
# first, because a held object refuses a change of its connections. The tie
# net gets it back once the used pins have left it.
set changed {}
set used {}
set tie_nets {}
foreach row $rows {
    lassign $row name pin net_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "eco: FAIL no instance $name"
        exit 1
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        puts "eco: FAIL no pin $name/$pin"
        exit 1
    }
    if {[string match spare_* $name] && [lsearch -exact $used $name] < 0} {
        lappend used $name
        $inst setDoNotTouch false
    }

    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[$old getName] eq $net_name} continue
        if {[$old isDoNotTouch]} {
            lappend tie_nets $old
        }
        $old setDoNotTouch false
        lappend changed [$old getName]
        $iterm disconnect
    }

    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
        puts "eco: new net $net_name"
    }
    $iterm connect $net
    lappend changed [$net getName]
    set old_name [expr {$old eq "NULL" ? "open" : [$old getName]}]
    puts [format "eco: %-34s %-3s %-24s -> %s" $name $pin $old_name $net_name]
}
set changed [lsort -unique $changed]

# A tie net keeps its mark while it still ties unused spares.
foreach net [lsort -unique $tie_nets] {
    $net setDoNotTouch true
}

# The distance of each used spare from the nearest function cell on each net
# that it joins, against the reach of the spare cells' plan
foreach name $used {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set distance [pin_distance $inst $net]
        puts [format "eco: distance %-24s %-3s %-24s %8.1f um" $name [[$iterm getMTerm] getName] \
                  [$net getName] [expr {double($distance) / $dbu}]]
    }
}

# ------------------------------------------------------------------------------
# Wires of the changed nets
# ------------------------------------------------------------------------------
foreach net_name $changed {
    set net [$block findNet $net_name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts "eco: changed net $net_name, [llength [$net getITerms]] pins"
}

set file [open $::env(CHANGED_NETS) w]
puts $file [join $changed "\n"]
close $file

# The marks that a DEF does not carry, for the database read back from DEF
set file [open $::env(HELD_LIST) w]
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        puts $file "inst [$inst getName]"
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        puts $file "net [$net getName]"
    }
}
close $file

puts "eco: [llength $used] spare cells used, [llength $changed] nets changed"
write_db $::env(ODB_OUT)
write_def $::env(DEF_OUT)

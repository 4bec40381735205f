# ==============================================================================
# spare_bad_copy.tcl : database copy with one spare cell changed
# ==============================================================================

read_db $::env(ODB)
set block [ord::get_db_block]
set inst  [$block findInst $::env(SPARE)]
if {$inst eq "NULL"} {
    puts "FAIL no cell $::env(SPARE)"
    exit 1
}
set change [expr {[info exists ::env(CHANGE)] ? $::env(CHANGE) : "move"}]

switch -- $change {
    move {
        # One site east, still fixed
        lassign [$inst getLocation] x y
        set site [[[lindex [$block getRows] 0] getSite] getWidth]
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + $site}] $y
        $inst setPlacementStatus FIRM
    }
    reconnect {
        set net [$block findNet $::env(NET)]
        if {$net eq "NULL"} {
            puts "FAIL no net $::env(NET)"
            exit 1
        }
        set input NULL
        foreach iterm [$inst getITerms] {
            set tie [$iterm getNet]
            if {[$iterm isInputSignal] && $tie ne "NULL" && [regexp {^spare_c[0-9]+_lo$} [$tie getName]]} {
                set input $iterm
                break
            }
        }
        if {$input eq "NULL"} {
            puts "FAIL no input of $::env(SPARE) on a tie net"
            exit 1
        }

        # The marks refuse any change of connection, so they are cleared for
        # the move and set again, which leaves the reconnection as the only
        # fault.
        $inst setDoNotTouch 0
        $tie setDoNotTouch 0
        $input disconnect
        $input connect $net
        $tie setDoNotTouch 1
        $inst setDoNotTouch 1
        puts "spare_bad_copy: $::env(SPARE)/[[$input getMTerm] getName] moved from [$tie getName] to $::env(NET)"
    }
    default {
        puts "FAIL no change $change"
        exit 1
    }
}

write_db $::env(ODB_OUT)

# ==============================================================================
# scan_swap.tcl : flops to scan flops after the floorplan
# ==============================================================================

# Every flop takes the scan version of its own cell, with the same name and
# connections. The scan enable is wired to scan_en here and the scan inputs
# are left open until the chains are stitched after the first placement.
# swapMaster refuses a master with other pins, so each flop is made anew.
set block    [ord::get_db_block]
set db       [ord::get_db]
set scan_en  [[$block findBTerm scan_en] getNet]
set prefix   sky130_fd_sc_hd__

set flops {}
foreach inst [$block getInsts] {
    if {[regexp "^${prefix}(e?df\[a-z\]+_\[0-9\]+)\$" [[$inst getMaster] getName] -> kind]} {
        lappend flops $inst $kind
    }
}

set swapped 0
foreach {inst kind} $flops {
    set scan_master [$db findMaster ${prefix}s$kind]
    if {$scan_master eq "NULL"} {
        error "no scan cell for ${prefix}$kind ([$inst getName])"
    }

    set name   [$inst getName]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            lappend pins [[$iterm getMTerm] getName] $net
        }
    }

    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    $scan_flop setOrient $orient
    $scan_flop setLocation $x $y
    $scan_flop setPlacementStatus $status
    foreach {pin net} $pins {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_en
    incr swapped
}
puts "Scan swap: $swapped flops"

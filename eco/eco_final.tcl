# ==============================================================================
# eco_final.tcl : ECO database from the spliced DEF
# ==============================================================================

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF_IN)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Marks that a DEF does not carry
# ------------------------------------------------------------------------------
set file [open $::env(HELD_LIST)]
set count 0
foreach line [split [read $file] "\n"] {
    if {$line eq ""} continue
    lassign $line kind name
    if {$kind eq "inst"} {
        set object [$block findInst $name]
    } else {
        set object [$block findNet $name]
    }
    if {$object eq "NULL"} {
        puts "eco_final: FAIL held $kind $name not in the DEF"
        exit 1
    }
    $object setDoNotTouch true
    incr count
}
close $file
puts "eco_final: $count cells and nets held again"

write_db $::env(ODB_OUT)

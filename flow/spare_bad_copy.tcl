# ==============================================================================
# spare_bad_copy.tcl : database copy with one spare cell moved
# ==============================================================================

read_db $::env(ODB)
set block [ord::get_db_block]
set inst  [$block findInst $::env(SPARE)]
if {$inst eq "NULL"} {
    puts "FAIL no cell $::env(SPARE)"
    exit 1
}

# One site east, still fixed
lassign [$inst getLocation] x y
set site [[[lindex [$block getRows] 0] getSite] getWidth]
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + $site}] $y
$inst setPlacementStatus FIRM
write_db $::env(ODB_OUT)

# the first table way faces west instead of east
set ways {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} { lappend ways [list [$inst getName] $inst] }
}
set inst [lindex [lsort -dictionary -index 0 $ways] 0 1]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setPlacementStatus FIRM

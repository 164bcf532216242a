# u_cluster2 moves 10 um east in memory, the database file is not written
set inst [[ord::get_db_block] findInst u_cluster2]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 10 * [[ord::get_db_block] getDbUnitsPerMicron]}] $y

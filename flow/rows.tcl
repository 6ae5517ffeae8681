# SLIVER ROWS
# Between the halos of two macros that stand back to back, row cutting leaves
# pieces of row 0.43 to 0.49 um wide. No supply strap reaches them, so a cell
# placed there draws its current along the rails from far off, and it is hard
# to reach for the router. Rows narrower than ROW_MIN_WIDTH go, with the end
# cap and tap cells that stand in them.
set block [ord::get_db_block]
set minimum [ord::microns_to_dbu $::env(ROW_MIN_WIDTH)]
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box getDX] >= $minimum} continue
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        lassign [$inst getLocation] x y
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            odb::dbInst_destroy $inst
        }
    }
    odb::dbRow_destroy $row
    incr removed
}
puts "Rows narrower than $::env(ROW_MIN_WIDTH) um removed: $removed"

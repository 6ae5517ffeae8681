read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "$::env(LAYOUT_DB) holds no gcell grid from global routing"
}

# The router stores for each gcell and layer the tracks of the layer's own
# direction as capacity, and as usage its wires plus the tracks that
# blockages and layer reserves take away.
set map [open $::env(CONGESTION_MAP) w]
set die [$block getDieArea]
puts $map "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDbUnitsPerMicron]"

set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getRoutingLevel] == 0} continue
    lappend layers $layer
    puts $map "layer [$layer getName] [string tolower [$layer getDirection]]"
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $map "macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# GCELLS
set xs [concat [$grid getGridX] [$die xMax]]
set ys [concat [$grid getGridY] [$die yMax]]
for {set column 0} {$column < [llength $xs] - 1} {incr column} {
    for {set row 0} {$row < [llength $ys] - 1} {incr row} {
        set line [list gcell [lindex $xs $column] [lindex $ys $row] \
            [lindex $xs $column+1] [lindex $ys $row+1]]
        foreach layer $layers {
            lappend line [expr {int([$grid getUsage $layer $column $row])}] \
                [expr {int([$grid getCapacity $layer $column $row])}]
        }
        puts $map [join $line]
    }
}
close $map

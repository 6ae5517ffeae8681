# Repair after placement buffers scan_en as a deep chain. It is taken down and
# built again as a tree of clusters by place, leaves first, so that every scan
# flop and clock gate sees about the same number of stages.
set enable_port [[$block findBTerm scan_en] getNet]
set enable_sinks {}
set enable_cells {}
set front [list [list $enable_port 0]]
while {[llength $front]} {
    lassign [lindex $front end] net inverted
    set front [lrange $front 0 end-1]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[[$iterm getMTerm] getName] eq "SE"} {
            if {$inverted} {
                error "[$inst getName]/SE sees scan_en inverted"
            }
            lassign [$iterm getAvgXY] found x y
            lappend enable_sinks [list $x $y $iterm]
            continue
        }
        if {![regexp {^(BUF|INV|CKINV)} [$master getName] -> kind]} {
            error "scan_en reaches [$inst getName] ([$master getName]), which is neither a buffer nor a scan pin"
        }
        lappend enable_cells $inst
        lappend front [list [[$inst findITerm Y] getNet] [expr {$inverted ^ ($kind ne "BUF")}]]
    }
}
foreach inst $enable_cells {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

proc enable_tree_level {block items master level limit span} {
    set drivers {}
    set index 0
    foreach group [split_by_place $items $limit $span] {
        set x [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 0 }]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / [llength $group]}]
        set buffer [odb::dbInst_create $block $master "scan_en_buffer_${level}_$index"]
        set net [odb::dbNet_create $block "scan_en_tree_${level}_$index"]
        [$buffer findITerm Y] connect $net
        foreach item $group {
            set iterm [lindex $item 2]
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
            $iterm connect $net
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend drivers [list $x $y [$buffer findITerm A]]
        incr index
    }
    return $drivers
}

set db [ord::get_db]
set items [enable_tree_level $block $enable_sinks [$db findMaster BUFx4_ASAP7_75t_R] 0 \
    $::env(SCAN_TREE_LEAF) [ord::microns_to_dbu $::env(SCAN_TREE_LEAF_SPAN)]]
set level 1
while {[llength $items] > $::env(SCAN_TREE_FANOUT)} {
    set items [enable_tree_level $block $items [$db findMaster BUFx8_ASAP7_75t_R] $level \
        $::env(SCAN_TREE_FANOUT) [ord::microns_to_dbu 1000]]
    incr level
}
foreach item [enable_tree_level $block $items [$db findMaster BUFx16f_ASAP7_75t_R] $level 1000 [ord::microns_to_dbu 1000]] {
    [lindex $item 2] connect $enable_port
}
puts "Scan enable tree: [llength $enable_cells] cells taken out, [llength $enable_sinks] pins, [expr {$level + 1}] levels"

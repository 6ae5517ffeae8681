set block [ord::get_db_block]

# CLOCK WIRES
# The tree's long wires run on M5 and above, so it is estimated with M5's
# resistance rather than the platform's default of 51 ohm/um. The slew aim at
# the registers leaves room under sign-off's 60 ps at the typical corner.
set_wire_rc -clock -layer M5
set_max_transition $::env(CTS_CLOCK_SLEW) -clock_path [all_clocks]

# CLOCK GATES AT THE LEAVES
# A gate that drives a wide register group would get a subtree of its own and
# be clocked far ahead of its registers, which takes that time off its enable
# path. Each gate is therefore copied until every copy drives one small group
# of nearby registers, and the tree then reaches it as a leaf. The copies share
# the enable and test enable of the gate they come from. A copy with many
# registers, or with registers spread over more than half the span, is the
# strong gate: an ICGx1 with four registers spread within the 40 um span gave
# them 61 ps of slew at TT, over sign-off's 60.
proc split_by_place {sinks limit span} {
    set xs [lmap sink $sinks { lindex $sink 0 }]
    set ys [lmap sink $sinks { lindex $sink 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= $limit && $width + $height <= $span} {
        return [list $sinks]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    concat [split_by_place [lrange $sorted 0 $half-1] $limit $span] \
        [split_by_place [lrange $sorted $half end] $limit $span]
}

set gate_limit $::env(CTS_GATE_SINKS)
set gate_span [ord::microns_to_dbu $::env(CTS_GATE_SPAN)]
set strong_gate [[ord::get_db] findMaster $::env(CTS_GATE_STRONG)]
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}

# A gate in front of a register file's clock pin is placed beside that pin and
# left to the repair hook, which hangs it on the tree with the macro's lead.
proc drives_macro {gate} {
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}

set copies 0
set macro_gates {}
foreach gate $gates {
    if {[drives_macro $gate]} {
        lappend macro_gates $gate
        continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $x $y $iterm]
    }
    set index 0
    foreach group [split_by_place $sinks $gate_limit $gate_span] {
        set x [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 0 }]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / [llength $group]}]
        if {$index == 0} {
            set copy $gate
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_leaf$index"]
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$gated getName]_leaf$index"]
            [$copy findITerm GCLK] connect $net
            foreach sink $group {
                set iterm [lindex $sink 2]
                $iterm disconnect
                $iterm connect $net
            }
            incr copies
        }
        set xs [lmap sink $group { lindex $sink 0 }]
        set ys [lmap sink $group { lindex $sink 1 }]
        set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {[llength $group] > $gate_limit / 2 || $extent > $gate_span / 2} {
            $copy swapMaster $strong_gate
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr index
    }
}
puts "Clock gates: [llength $gates] in the netlist, $copies copies added"

foreach gate $macro_gates {
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        set macro [$iterm getInst]
        if {![[$macro getMaster] isBlock]} continue
        lassign [$iterm getAvgXY] found x y
        set box [$macro getBBox]
        set outward [expr {$x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
        set width [[$gate getMaster] getWidth]
        $gate setLocation [expr {$outward > 0 ? $x + [ord::microns_to_dbu 0.5] : $x - [ord::microns_to_dbu 0.5] - $width}] $y
        $gate setPlacementStatus PLACED
    }
}
puts "Register file clock gates placed beside their pins: [llength $macro_gates]"

# SCAN ENABLE TREE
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
detailed_placement

# REGISTER FILES
# The register files leave the clock net while the tree is built, so that the
# builder balances the registers alone and puts no macro on a tree of its own.
# The repair hook hangs them on the register tree ahead of their registers. A
# clock pin behind its own gate leaves with the gate's clock pin.
set clock_net [[$block findBTerm gpu_clk] getNet]
set unhung 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {wclk rclk} {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne $clock_net} {
            set drivers [lmap driver [[$iterm getNet] getITerms] {
                if {[$driver isOutputSignal]} { $driver getInst } else continue
            }]
            set gate [lindex $drivers 0]
            if {[llength $drivers] != 1 || ![string match ICG* [[$gate getMaster] getName]]
                    || [[$gate findITerm CLK] getNet] ne $clock_net} {
                error "[$inst getName]/$pin is neither on gpu_clk nor behind a gate on it"
            }
            set iterm [$gate findITerm CLK]
        }
        $iterm disconnect
        incr unhung
    }
}
puts "Register file clock pins taken off the tree: $unhung"

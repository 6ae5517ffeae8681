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
source [file join [file dirname [info script]] clusters.tcl]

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
source [file join [file dirname [info script]] scan_enable_tree.tcl]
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

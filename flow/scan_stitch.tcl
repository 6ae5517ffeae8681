set block [ord::get_db_block]

# FIRST PLACEMENT
# The pins are placed in the floorplan, so the flow's own first placement is
# skipped. A quick one without timing gives the locations for the stitch.
global_placement -density $::env(PLACE_DENSITY)

# SCAN FLOPS BY STRIPE
# The flops are cut into sixteen vertical stripes of equal count, west to east,
# so that the chains are balanced.
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
}
set flops [lsort -integer -index 0 $flops]

set scan_in {}
set scan_out {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
        lappend scan_in [list $bit $bterm]
    } elseif {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> bit]} {
        lappend scan_out [list $bit $bterm]
    }
}
set scan_in [lmap entry [lsort -integer -index 0 $scan_in] { lindex $entry 1 }]
set scan_out [lmap entry [lsort -integer -index 0 $scan_out] { lindex $entry 1 }]
set chains [llength $scan_in]
if {$chains == 0 || [llength $scan_out] != $chains} {
    error "scan ports do not pair up: [llength $scan_in] in, [llength $scan_out] out"
}

# Before stitching a scan output is held low by a tie cell, perhaps behind a
# buffer. Both go, and the output is then driven by the last flop of its chain.
proc free_output {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} return
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if {![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
            error "[$bterm getName] is driven by [$driver getName], not by a tie cell"
        }
        set sources {}
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend sources [$input getNet]
            }
        }
        odb::dbInst_destroy $driver
        foreach source $sources {
            set left [$source getITerms]
            if {[llength $left] != 1} continue
            set tie [[lindex $left 0] getInst]
            if {[string match TIE* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $source
            }
        }
    }
    $bterm disconnect
    odb::dbNet_destroy $net
}

proc net_of_port {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
        $bterm connect $net
    }
    return $net
}

# STITCH
# Each chain enters at the north end of its stripe, runs south through the west
# half and comes back north through the east half. SDFHx* has QN only, so the
# data inverts at every flop along the chain.
set total [llength $flops]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set stripe [lrange $flops $first $last]
    set middle [lindex $stripe [expr {[llength $stripe] / 2}] 0]
    set down {}
    set up {}
    foreach flop $stripe {
        if {[lindex $flop 0] < $middle} {
            lappend down $flop
        } else {
            lappend up $flop
        }
    }
    set order [concat [lsort -integer -decreasing -index 1 $down] [lsort -integer -increasing -index 1 $up]]

    set net [net_of_port [lindex $scan_in $chain]]
    foreach flop $order {
        set inst [lindex $flop 2]
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]"]
            $output connect $net
        }
    }
    set out_port [lindex $scan_out $chain]
    free_output $out_port
    $out_port connect $net
    lappend lengths [llength $order]
}
puts "Scan chains: $chains, lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"

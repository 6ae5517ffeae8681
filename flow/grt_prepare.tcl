# LAYER RESERVES
# The platform keeps a quarter of every layer back for the detailed router. Cell
# pins are reached on M2 and M3, so these keep most of it. Above them a reserve
# serves only via landings, and a quarter of M6 left the crossing from the pack
# into the queue columns, where M6 is the only free layer over the macros, short
# by one or two tracks in many gcells.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10

# REPAIR MARGIN
# Repair on global routes aims 15% under the 120 ps slew limit. Detailed
# routing took one net that it had met over the limit, to 127.7 ps at sign-off
# (S6). The margin is set here so that it holds for this stage alone and the
# placement and clock tree stages keep their own repair.
set ::env(SLEW_MARGIN) 15

# CONSTANT OUTPUTS
# Synthesis leaves the constant AXI outputs on one tie cell for each value, so
# that one net reaches several ports along the south edge, and repair on global
# routes then drives each such net through one buffer: at 80 ps, eight ports on
# one BUFx12f read 108.2 ps (G3). A part that sets PORT_TIES_SPLIT gives each
# such port its own tie cell beside its pin and holds that short net; a tie
# left without loads is removed.
if {[env_var_exists_and_non_empty PORT_TIES_SPLIT]} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set split 0
    set removed 0
    set ties {}
    foreach port [$block getBTerms] {
        if {[$port getIoType] ne "OUTPUT"} continue
        set net [$port getNet]
        if {$net eq "NULL"} continue
        set drivers [lmap iterm [$net getITerms] {
            expr {[$iterm isOutputSignal] ? $iterm : [continue]}
        }]
        if {[llength $drivers] != 1} continue
        set tie [[lindex $drivers 0] getInst]
        set master [$tie getMaster]
        if {![string match TIE* [$master getName]]} continue
        set box [$port getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
        set name [string map {[ _ ] _} [$port getName]]
        set cell [odb::dbInst_create $block $master "port_tie_$name"]
        set own [odb::dbNet_create $block "port_tie_net_$name"]
        $port connect $own
        foreach iterm [$cell getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal]} {
                $iterm connect $own
            } elseif {$pin in {VDD VSS}} {
                $iterm connect [$block findNet $pin]
            }
        }
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        $own setDoNotTouch 1
        dict set ties [$tie getName] $tie
        incr split
    }
    dict for {name tie} $ties {
        set loads 0
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
                set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            }
        }
        if {$loads == 0} {
            foreach iterm [$tie getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    set net [$iterm getNet]
                    $iterm disconnect
                    odb::dbNet_destroy $net
                }
            }
            odb::dbInst_destroy $tie
            incr removed
        }
    }
    puts "Constant outputs: $split ports given a tie cell of their own, $removed shared tie cells removed"
    detailed_placement
}

set block [ord::get_db_block]

# CONSTRAINTS AFTER THE TREE
# The SDC counts port budgets from the mean clock arrival at the registers,
# which it can only find once the tree stands, so it is read again here.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

# REGISTER FILE CLOCKS
# Each register file gets a buffer of its own beside its clock pins. The buffer
# is tried on each level of the clock path of the nearest register that feeds
# the macro, from the leaf up, fed either from that level's net or through a
# repeater halfway to where the path meets the net, and stays where the macro
# is clocked nearest to CTS_MACRO_LEAD ahead of its registers at the fast
# corner while every input still meets hold with the flow's margin and the
# slew at SS on the buffer's input, the repeater's and the clock pins stays
# within CTS_MACRO_SLEW. The repeater halves the long wire that a window bank
# far from its registers would hang on the tree net. The macro's 50 ps input hold is so met by skew, with no
# hold buffer in front of it. Without the slew aim eleven buffers took the same
# upper tree net, whose slew then read 158 ps at sign-off.
proc registers_behind {macro} {
    set found {}
    set seen {}
    set nets {}
    foreach iterm [$macro getITerms] {
        if {[$iterm isInputSignal] && [$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [string match ICG* [$master getName]]} continue
            if {[$master isSequential]} {
                dict set found [$inst getName] $inst
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend nets [$input getNet]
                }
            }
        }
    }
    dict values $found
}

# Nets on the way from a register up to the clock port, leaf first, each with
# the place where that path's pin sits on it. Nets behind a clock gate are
# passed over, because a register file must not be gated.
proc clock_path_nets {register} {
    set path {}
    set pin [$register findITerm CLK]
    set net [$pin getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set pin [$driver findITerm CLK]
            set net [$pin getNet]
            continue
        }
        lassign [$pin getAvgXY] found x y
        lappend path [list $net $x $y]
        set inputs [lmap iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getSigType] eq "SIGNAL"} { set iterm } else continue
        }]
        set pin [lindex $inputs 0]
        set net [$pin getNet]
    }
    lassign [$pin getAvgXY] found x y
    lappend path [list $net $x $y]
}

proc worst_input_hold {macro} {
    set worst 1e9
    foreach pin [get_pins -of_objects [get_cells [$macro getName]] -filter "direction == input && is_clock == 0"] {
        set slack [get_property $pin slack_min]
        if {$slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc arrival_at {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {![regexp {\(gpu_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

set slew_aim $::env(CTS_MACRO_SLEW)
set macro_buffer [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)]
set repeater_master [[ord::get_db] findMaster $::env(CTS_MACRO_REPEATER)]
# A clock pin that the preparing hook left on a net stands behind its own
# gate, and the buffer then drives the gate, which keeps the tapped net's load
# that of one buffer. The buffer stands outside the gates.
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm wclk]
    lassign [$pin getAvgXY] found x y
    set box [$inst getBBox]
    set outward [expr {$x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
    set buffer [odb::dbInst_create $block $macro_buffer "[$inst getName]_clock_buffer"]
    set net [odb::dbNet_create $block "[$inst getName]_clock"]
    [$buffer findITerm Y] connect $net
    set gates {}
    foreach name {wclk rclk} {
        set iterm [$inst findITerm $name]
        if {[$iterm getNet] eq "NULL"} {
            $iterm connect $net
            continue
        }
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal]} {
                set gate [$driver getInst]
            }
        }
        [$gate findITerm CLK] connect $net
        lappend gates $gate
    }
    set offset [expr {[llength $gates] ? 4.0 : 2.0}]
    $buffer setLocation [expr {$x + $outward * [ord::microns_to_dbu $offset]}] $y
    $buffer setPlacementStatus PLACED
    lappend macros [list $inst $buffer $gates]
}
detailed_placement
estimate_parasitics -placement

set hold_margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0}]
set lead_wanted $::env(CTS_MACRO_LEAD)
foreach pair $macros {
    lassign $pair macro buffer gates
    set registers [registers_behind $macro]
    lassign [[$buffer findITerm A] getAvgXY] found x y
    set nearest ""
    foreach register $registers {
        lassign [[$register findITerm CLK] getAvgXY] found register_x register_y
        set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $register
            set best $distance
        }
    }
    foreach scene {slow fast} {
        set arrivals [lmap register $registers { arrival_at [get_pins "[$register getName]/CLK"] $scene }]
        dict set mean $scene [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    }

    set clock_pins [get_pins -of_objects [get_cells [$macro getName]] -filter "name == wclk || name == rclk"]
    foreach gate $gates {
        lappend clock_pins [get_pins "[$gate getName]/CLK"]
    }
    set clock_pin [get_pins "[$macro getName]/wclk"]
    set input [$buffer findITerm A]
    lassign [$buffer getLocation] buffer_x buffer_y
    set repeater [odb::dbInst_create $block $repeater_master "[$macro getName]_clock_repeater"]
    set feed [odb::dbNet_create $block "[$macro getName]_clock_feed"]
    [$repeater findITerm Y] connect $feed
    $repeater setPlacementStatus PLACED
    set choice {}
    set fallback {}
    set level 0
    foreach tap [clock_path_nets $nearest] {
        lassign $tap net tap_x tap_y
        set reached 0
        foreach repeated {0 1} {
            foreach iterm [list $input [$repeater findITerm A]] {
                if {[$iterm getNet] ne "NULL"} {
                    $iterm disconnect
                }
            }
            if {$repeated} {
                [$repeater findITerm A] connect $net
                $input connect $feed
                $repeater setLocation [expr {($tap_x + $buffer_x) / 2}] [expr {($tap_y + $buffer_y) / 2}]
            } else {
                $input connect $net
            }
            estimate_parasitics -placement
            set lead [expr {[dict get $mean fast] - [arrival_at $clock_pin fast]}]
            set hold [worst_input_hold $macro]
            set slews [list [get_property [get_pins "[$buffer getName]/A"] slew_max] \
                {*}[lmap pin $clock_pins { get_property $pin slew_max }]]
            if {$repeated} {
                lappend slews [get_property [get_pins "[$repeater getName]/A"] slew_max]
            }
            set slew [tcl::mathfunc::max {*}$slews]
            set miss [expr {abs($lead - $lead_wanted)}]
            puts [format "  level %d%s: lead %.1f ps, input hold %.1f ps, slew %.1f ps" $level \
                [expr {$repeated ? " with a repeater" : ""}] $lead $hold $slew]
            if {$hold >= $hold_margin && $slew <= $slew_aim && ([llength $choice] == 0 || $miss < [lindex $choice 0])} {
                set choice [list $miss $net $level $repeated]
            }
            if {$hold >= $hold_margin && ([llength $fallback] == 0 || $slew < [lindex $fallback 0])} {
                set fallback [list $slew $net $level $repeated]
            }
            if {$lead > $lead_wanted + 30} {
                set reached 1
            }
        }
        if {$reached} break
        incr level
    }
    if {![llength $choice] && [llength $fallback]} {
        puts "Register file [$macro getName]: no level within the slew aim, the level of least slew taken"
        set choice $fallback
    }
    if {![llength $choice]} {
        error "no level of the clock tree meets hold at [$macro getName]"
    }
    lassign $choice miss net level repeated
    foreach iterm [list $input [$repeater findITerm A]] {
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
    }
    if {$repeated} {
        lassign [lindex [clock_path_nets $nearest] $level] - tap_x tap_y
        [$repeater findITerm A] connect $net
        $input connect $feed
        $repeater setLocation [expr {($tap_x + $buffer_x) / 2}] [expr {($tap_y + $buffer_y) / 2}]
    } else {
        $input connect $net
        odb::dbInst_destroy $repeater
        odb::dbNet_destroy $feed
    }
    estimate_parasitics -placement
    set slews [list [get_property [get_pins "[$buffer getName]/A"] slew_max] \
        {*}[lmap pin $clock_pins { get_property $pin slew_max }]]
    if {$repeated} {
        lappend slews [get_property [get_pins "[$repeater getName]/A"] slew_max]
    }
    puts [format "Register file %s: %d registers, %d levels above the leaf%s%s, lead %.1f ps (fast) %.1f ps (slow), input hold %.1f ps, slew %.1f ps" \
        [$macro getName] [llength $registers] $level [expr {$repeated ? ", with a repeater" : ""}] \
        [expr {[llength $gates] ? ", [llength $gates] gates" : ""}] \
        [expr {[dict get $mean fast] - [arrival_at $clock_pin fast]}] \
        [expr {[dict get $mean slow] - [arrival_at $clock_pin slow]}] [worst_input_hold $macro] \
        [tcl::mathfunc::max {*}$slews]]
}
detailed_placement
estimate_parasitics -placement

# REPAIR
# Slew and fanout first, since the enables of the copied clock gates carry more
# pins than before, then setup and hold at every corner.
repair_design_helper
repair_timing_helper

# PORT BUFFERS
# Repair can take out the buffer that placement gave an input port, or hang a
# critical load ahead of it, which leaves the port meeting logic directly
# (axi_awready into a NOR2 on L18 and into an OR2 on G13, topo_data[3] and
# [13] into an AO32 on G0), and sign-off's port check fails that. Each input
# but the clock that reaches a cell other than a buffer or an inverter gets a
# buffer beside its pin again, and every input's net is held from here on,
# so that no later repair takes the buffer out.
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$port getIoType] ne "INPUT"
            || [$port getName] eq "gpu_clk"} continue
    set bare 0
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {$bare} {
        set box [$port getBBox]
        insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [$net getName] \
            -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]] \
            -buffer_name port_buffer -net_name port_buffer
        puts "Port buffer on [$port getName]"
    }
    $net setDoNotTouch 1
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# CLOCK REPORT
foreach scene {slow fast} {
    report_clock_latency -scenes $scene
}
report_clock_skew -setup
foreach pair $macros {
    lassign $pair macro buffer gates
    foreach gate $gates {
        set pin [get_pins "[$gate getName]/GCLK"]
        set sinks [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
        puts [format "Gated register file clock %s: slew %.1f ps at the gate, %.1f ps at the macro" \
            [get_full_name [get_nets -of_objects $pin]] [get_property $pin slew_max] \
            [tcl::mathfunc::max {*}[lmap sink $sinks { get_property $sink slew_max }]]]
    }
}
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_tns

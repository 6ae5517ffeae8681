# PARASITICS BY CORNER
# The stock report reads its SPEF once for the whole session, which leaves hold
# at the fast corner a few ps off. Each corner reads it here, as sign-off does.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set report [open $::env(REPORTS_DIR)/6_corners.rpt w]
proc put {channel args} {
    puts $channel [join $args]
    puts [join $args]
}

# SLACK
proc worst_slack {corner side} {
    with_output_to_variable text {
        report_checks -scenes $corner -path_delay $side -format end -group_path_count 1
    }
    if {![regexp {(-?[0-9.]+) \((?:VIOLATED|MET)\)} $text -> slack]} {
        error "no $side path at the $corner corner"
    }
    return $slack
}
foreach {corner side} {slow max fast min slow min fast max} {
    put $report [format "%-5s %-5s worst slack %8.2f ps" $corner [expr {$side eq "max" ? "setup" : "hold"}] \
        [worst_slack $corner $side]]
}
with_output_to_variable total { report_tns -max }
put $report "setup $total"
with_output_to_variable total { report_tns -min }
put $report "hold $total"
with_output_to_variable paths {
    report_checks -path_delay max -group_path_count 20 -format end -scenes slow
    report_checks -path_delay min -group_path_count 20 -format end -scenes fast
}
puts $report $paths

# CLOCK ARRIVALS
# Latency is taken at the clock pin of every register, midway between early and
# late, as sign-off takes it. Register files and clock gates are no sinks.
proc arrival_at {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(gpu_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2}
}

set registers [get_cells -filter "ref_name =~ SDF*" *]
# Scan ports are left out, as functional timing holds scan_en low.
set port_registers {}
set inputs [lmap port [all_inputs -no_clocks] { if {[string match scan_* [get_full_name $port]]} continue; set port }]
set outputs [lmap port [all_outputs] { if {[string match scan_* [get_full_name $port]]} continue; set port }]
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}
foreach corner {slow fast} {
    set arrivals {}
    set at_ports {}
    foreach cell $registers {
        set time [arrival_at [get_pins -of_objects $cell -filter "name == CLK"] $corner]
        if {$time eq ""} continue
        lappend arrivals $time
        if {[dict exists $port_registers [get_full_name $cell]]} {
            lappend at_ports $time
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set means $corner $mean
    set offset [tcl::mathfunc::max {*}[lmap time $at_ports { expr {abs($time - $mean)} }]]
    put $report [format "%-5s registers %d, clock latency mean %.1f ps, min %.1f, max %.1f, skew %.1f ps" $corner \
        [llength $arrivals] $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
        [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
    put $report [format "%-5s port registers %d, furthest %.1f ps from the mean" $corner [llength $at_ports] $offset]
}

# REGISTER FILES
# Each register file's lead over the mean register arrival, its worst input
# hold and the hold buffers that drive its inputs, which should be none.
foreach macro [get_cells -filter "ref_name =~ fakeregfile*" *] {
    set clock_pin [get_pins -of_objects $macro -filter "name == wclk"]
    set leads {}
    foreach corner {slow fast} {
        lappend leads [expr {[dict get $means $corner] - [arrival_at $clock_pin $corner]}]
    }
    set hold 1e9
    set buffered 0
    foreach pin [get_pins -of_objects $macro -filter "direction == input && is_clock == 0"] {
        set slack [get_property $pin slack_min]
        if {$slack ne "INF"} {
            set hold [expr {min($hold, $slack)}]
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            if {[regexp {^hold\d+$} [get_full_name [get_cells -of_objects $driver]]]} {
                incr buffered
            }
        }
    }
    put $report [format "register file %s: lead %.1f ps (slow) %.1f ps (fast), input hold %.1f ps, %d hold buffers in front" \
        [get_full_name $macro] {*}$leads $hold $buffered]
}

# GATED REGISTER FILE CLOCKS
# Slew at the slow corner on each net from a clock gate to a register file.
set gated_nets 0
set worst_gated 0.0
foreach macro [get_cells -filter "ref_name =~ fakeregfile*" *] {
    foreach pin [get_pins -of_objects $macro -filter "name == wclk || name == rclk"] {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {![string match ICG* [get_property [get_cells -of_objects $driver] ref_name]]} continue
        set slew [get_property $pin slew_max]
        incr gated_nets
        set worst_gated [expr {max($worst_gated, $slew)}]
        put $report [format "gated clock %s: slew %.1f ps at %s" [get_full_name [get_nets -of_objects $pin]] $slew \
            [get_full_name $pin]]
    }
}
put $report [format "gated register file clocks %d, worst slew %.1f ps (slow)" $gated_nets $worst_gated]

# CELLS
# Hold buffers are those that hold repair named, in every stage.
set block [ord::get_db_block]
set cells 0
set area 0.0
set super_low 0
set hold_cells 0
set hold_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    if {[string match DECAP* [$master getName]] || [string match TAPCELL* [$master getName]]} continue
    set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr cells
    set area [expr {$area + $size}]
    if {[string match *_SL [$master getName]]} {
        incr super_low
    }
    if {[string match hold* [$inst getName]]} {
        incr hold_cells
        set hold_area [expr {$hold_area + $size}]
    }
}
put $report [format "cells %d, area %.1f um2, SLVT %d (%.1f%%), hold buffers %d, %.1f um2 (%.2f%% of cell area)" \
    $cells $area $super_low [expr {100.0 * $super_low / $cells}] $hold_cells $hold_area [expr {100.0 * $hold_area / $area}]]

# ROUTING
# A net with two or more pins and no wire is unrouted.
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
put $report [format "unrouted nets %d %s" [llength $unrouted] [lrange $unrouted 0 4]]
close $report

# CORNERS
# Every corner is loaded in one session, each with the extracted SPEF, and the
# SDC is read after the parasitics, as sign-off reads it, so that the port
# budgets count from the same mean register arrival.
set corners {slow fast typical}
define_corners {*}$corners
foreach corner $corners {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(TIMING_DB)
source $::env(LAYER_PARASITICS_FILE)
foreach corner $corners {
    read_spef -corner $corner $::env(TIMING_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

set report [open $::env(TIMING_REPORT) w]
set mode $::env(SIGNOFF_MODE)
puts $report "mode $mode"
puts $report "layout $::env(TIMING_DB)"
puts $report "constraints $::env(TIMING_SDC)"

# The driver that an ECO would touch for a pin: the output pin or input port on
# its net.
proc driver_of {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return [get_full_name $pin]
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 0} {
        set drivers [get_ports -quiet -of_objects $net -filter "direction == input"]
    }
    if {[llength $drivers] == 0} {
        error "no driver on [get_full_name $net]"
    }
    get_full_name [lindex $drivers 0]
}

proc driver_cell {driver} {
    lindex [split $driver /] 0
}

# PATH CHECKS
# One line per endpoint that misses, from the end-format report. A line that
# does not parse stops the run, so that a changed report never reads as clean.
proc failing_endpoints {corner side} {
    with_output_to_variable text {
        report_checks -scenes $corner -path_delay $side -format end -slack_max 0 \
            -group_path_count 1000000 -endpoint_path_count 1
    }
    set found {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+) \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+(-?[0-9.]+) \(VIOLATED\)$} $line -> pin slack]} {
            lappend found [list $pin $slack]
        } elseif {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-?[0-9.]+) \(VIOLATED\)$} $line -> pin slack]} {
            lappend found [list $pin $slack]
        } elseif {[string trim $line] eq "" || [regexp {^(max|min)_delay/|^\s+Required|^Endpoint|^-+$|^No paths found} $line]} {
            continue
        } else {
            error "unparsed line in the $side report at $corner: $line"
        }
    }
    if {[llength $found] != [sta::endpoint_violation_count $side]} {
        puts "Note: $corner $side lists [llength $found] endpoints, the timer counts [sta::endpoint_violation_count $side] over all corners"
    }
    return $found
}

proc worst_slack {corner side} {
    with_output_to_variable text {
        report_checks -scenes $corner -path_delay $side -format end -group_path_count 1
    }
    if {![regexp {(-?[0-9.]+) \((?:VIOLATED|MET)\)} $text -> slack]} {
        error "no $side path at the $corner corner"
    }
    return $slack
}

set details {}
foreach corner $corners {
    foreach side {max min} {
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        set failing [failing_endpoints $corner $side]
        set drivers {}
        foreach entry $failing {
            lassign $entry pin slack
            set driver [driver_of [get_pins -quiet $pin]]
            dict lappend drivers [driver_cell $driver] $pin
            lappend details [format "%-5s %-7s %-60s %9.2f  driver %s" $check $corner $pin $slack $driver]
        }
        set shared 0
        dict for {cell pins} $drivers {
            if {[llength $pins] > 1} {
                incr shared [llength $pins]
            }
        }
        puts $report [format "%-7s %-5s worst %9.2f ps  failing %5d  drivers %5d  sharing a driver %5d" \
            $corner $check [worst_slack $corner $side] [llength $failing] [dict size $drivers] $shared]
        dict set by_check $check $corner $drivers
    }
}

# TRANSITION
# A net counts once, at the worst of its pins. Clock nets are counted apart,
# since the tree is frozen.
foreach corner $corners {
    with_output_to_variable text {
        report_check_types -scenes $corner -max_slew -violators
    }
    set nets {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> name limit slew slack]} {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                set pin [get_ports $name]
            }
            set driver [driver_of $pin]
            set net [get_full_name [get_nets -of_objects $pin]]
            if {![dict exists $nets $net] || [lindex [dict get $nets $net] 0] < $slew} {
                dict set nets $net [list $slew $limit $driver]
            }
        } elseif {[string trim $line] eq "" || [regexp {^max slew|^Pin\s+Limit|^-+$} $line]} {
            continue
        } else {
            error "unparsed line in the slew report at $corner: $line"
        }
    }
    with_output_to_variable text {
        report_check_types -scenes $corner -max_slew
    }
    if {![regexp -line {^\S+\s+[0-9.]+\s+([0-9.]+)\s+-?[0-9.]+ \((?:MET|VIOLATED)\)$} $text -> worst]} {
        error "no slew check at $corner"
    }
    set clock_nets 0
    set drivers {}
    dict for {net entry} $nets {
        lassign $entry slew limit driver
        set clock [expr {[string first / $driver] >= 0 && [sta::is_clock [get_pins $driver]]}]
        if {$clock} {
            incr clock_nets
        }
        dict lappend drivers [driver_cell $driver] $net
        lappend details [format "slew  %-7s %-60s %9.2f  limit %.2f  driver %s%s" $corner $net $slew $limit $driver \
            [expr {$clock ? "  clock" : ""}]]
    }
    set hold_drivers {}
    foreach hold_corner {slow fast} {
        set hold_drivers [dict merge $hold_drivers [dict get $by_check hold $hold_corner]]
    }
    set both [llength [lmap cell [dict keys $drivers] { if {[dict exists $hold_drivers $cell]} { set cell } else continue }]]
    puts $report [format "%-7s slew  worst %9.2f ps  nets %5d  drivers %5d  clock nets %3d  drivers with hold misses %d" \
        $corner $worst [dict size $nets] [dict size $drivers] $clock_nets $both]
}

with_output_to_variable text {
    report_check_types -max_capacitance -max_fanout -violators
}
puts $report "capacitance and fanout violators [regexp -all {\(VIOLATED\)} $text]"

puts $report ""
puts $report [join $details \n]
close $report

# Takes out buffers and inverter pairs that repair put in (named rebuffer*)
# where every path through the cell and through the net that feeds it keeps
# SETUP of setup and HOLD of hold slack, in ps, and where the joined net stays
# within PINS pins and SPAN um of width plus height, so that it needs no
# buffer for slew or load.
proc spare_slack {pin} {
    set found [get_pins -quiet $pin]
    if {$found eq ""} {
        return 0
    }
    set setup [get_property $found slack_max]
    set hold [get_property $found slack_min]
    if {![string is double -strict $setup] || ![string is double -strict $hold]} {
        return 0
    }
    expr {$setup >= $::recovery_setup && $hold >= $::recovery_hold}
}

proc input_net {inst} {
    [$inst findITerm A] getNet
}

proc output_net {inst} {
    [$inst findITerm Y] getNet
}

proc joined_net_fits {feed first output} {
    set pins {}
    foreach iterm [concat [$feed getITerms] [$output getITerms]] {
        set inst [$iterm getInst]
        if {$inst eq $first || [$iterm getNet] eq $output && [$iterm isOutputSignal]} continue
        lappend pins $iterm
    }
    if {[llength $pins] > $::recovery_pins} {
        return 0
    }
    set xs {}
    set ys {}
    foreach iterm $pins {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        lappend xs $x
        lappend ys $y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    expr {[ord::dbu_to_microns $span] <= $::recovery_span}
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    return ""
}

proc recover_buffers {setup hold pins span} {
    set ::recovery_setup $setup
    set ::recovery_hold $hold
    set ::recovery_pins $pins
    set ::recovery_span $span
    set block [ord::get_db_block]
    set candidates {}
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        set master [[$inst getMaster] getName]
        set output [output_net $inst]
        if {$output eq "NULL" || [llength [$output getBTerms]]} continue
        if {[string match BUF* $master]} {
            lappend candidates [list $inst]
            continue
        }
        if {![string match INV* $master]} continue
        set loads [lmap iterm [$output getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        if {[llength $loads] != 1} continue
        set second [[lindex $loads 0] getInst]
        if {![string match rebuffer* [$second getName]] || ![string match INV* [[$second getMaster] getName]]} continue
        set last_output [output_net $second]
        if {$last_output eq "NULL" || [llength [$last_output getBTerms]]} continue
        lappend candidates [list $inst $second]
    }

    set chosen {}
    set taken {}
    foreach cells $candidates {
        set first [lindex $cells 0]
        set last [lindex $cells end]
        if {[dict exists $taken [$first getName]] || [dict exists $taken [$last getName]]} continue
        set feed [input_net $first]
        if {$feed eq "NULL" || [net_driver $feed] eq ""} continue
        if {![joined_net_fits $feed $first [output_net $last]]} continue
        if {![spare_slack [$last getName]/Y] || ![spare_slack [net_driver $feed]]} continue
        foreach cell $cells {
            dict set taken [$cell getName] 1
        }
        lappend chosen $cells
    }

    set area 0.0
    foreach cells $chosen {
        set first [lindex $cells 0]
        set last [lindex $cells end]
        set feed [input_net $first]
        set output [output_net $last]
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] eq $last} continue
            $iterm disconnect
            $iterm connect $feed
        }
        set nets [lsort -unique [lmap cell $cells { output_net $cell }]]
        foreach cell $cells {
            set master [$cell getMaster]
            set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
            odb::dbInst_destroy $cell
        }
        foreach net $nets {
            odb::dbNet_destroy $net
        }
    }
    puts "Buffer recovery: [llength $chosen] of [llength $candidates] buffers and inverter pairs taken out, [format %.1f $area] um2"
    return $area
}

set corner $::env(CHECK_CORNER)
set output_base $::env(CHECK_OUTPUT)
set clock_name gpu_clk
set key tfw
if {[info exists ::env(CHECK_KEY)]} {
    set key $::env(CHECK_KEY)
}

# LIMITS
set slvt_limit 35.0             ;# percent of standard cells by count
set hold_limit 7.0              ;# percent of standard-cell area, strictly below

set lines {}
set misses {}
proc judge {name value unit limit good detail row} {
    set verdict [expr {$good ? "pass" : "FAIL"}]
    lappend ::lines [format "%-15s %-4s %7.1f %-2s limit %6.1f %-2s  %s" $name $verdict $value $unit $limit $unit $detail]
    if {!$good} {
        lappend ::misses $row
    }
}

# Utilization after layout, insertion and skew have no limit of their own: the
# starting utilization is held by the floorplan check, and the port skew and
# clock slew by sign-off. They are recorded.
proc record {name value unit detail} {
    lappend ::lines [format "%-15s %-4s %7.1f %-2s %16s  %s" $name info $value $unit "" $detail]
}

# LIBRARIES
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS fast FF} $corner]
foreach flavour {RVT LVT SLVT} {
    foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        set file [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${process}_nldm_${version}.lib*]
        read_liberty $file
    }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# A DEF, as the failing case gives, is read over the kit's LEF.
set layout $::env(LAYOUT_DB)
if {[file extension $layout] eq ".def"} {
    set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} {
        read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_lef $lef_dir/fakeregfile_128x64.lef
    read_lef $lef_dir/fakeregfile_64x64.lef
    read_def $layout
} else {
    read_db $layout
}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# AREA AND CELL MIX
# Taps, decaps and fill are left out of the cell counts. The area figures do
# not depend on the corner, so the slow session alone reports them.
if {$corner eq "slow"} {
    set cells 0
    set slvt 0
    set cell_area 0.0
    set macro_area 0.0
    set hold_count 0
    set hold_area 0.0
    set hold_odd {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type [$master getType]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
        if {$type eq "BLOCK"} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} continue
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
        if {[regexp {^hold\d+$} [$inst getName]]} {
            incr hold_count
            set hold_area [expr {$hold_area + $area}]
            if {![regexp {^(BUF|HB)} [$master getName]]} {
                lappend hold_odd [$inst getName]
            }
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]

    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    record utilization $utilization % \
        [format "cells %.1f um2 and macros %.1f um2 over a core of %.1f um2, 57%% at the floorplan" \
            $cell_area $macro_area $core_area]

    set slvt_share [expr {100.0 * $slvt / $cells}]
    judge slvt_share $slvt_share % $slvt_limit [expr {$slvt_share <= $slvt_limit}] \
        "$slvt of $cells standard cells" \
        [format "${key}_slvt_share  %.1f%% of cells against %.0f%%" $slvt_share $slvt_limit]

    # Hold repair names its buffers hold<N>. A cell of that name that is no
    # buffer, or no such cell at all, means the naming has changed.
    set hold_share [expr {100.0 * $hold_area / $cell_area}]
    set named [expr {$hold_count > 0 && [llength $hold_odd] == 0}]
    set detail [format "%d hold buffers of %.1f um2 in %.1f um2 of cells" $hold_count $hold_area $cell_area]
    if {!$named} {
        set detail "hold buffers not found by name ($hold_count named hold, [llength $hold_odd] of them no buffer)"
    }
    judge hold_share $hold_share % $hold_limit [expr {$named && $hold_share < $hold_limit}] $detail \
        [format "${key}_hold_buffer_area  %.1f%% of cell area against under %.0f%%" $hold_share $hold_limit]
}

# CLOCK TREE
# The SDC is read as sign-off reads it in functional mode, with the tree
# built, and the flow's extracted parasitics. One corner is loaded per
# session, because several corners in one session mix their latencies.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
read_spef $::env(LAYOUT_SPEF)
set period [get_property [get_clocks $clock_name] period]

set late {}
set early {}
set macro_late {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
        set pin [get_pins [$inst getName]/CLK]
        lappend late [get_property $pin arrival_max_rise]
        lappend early [get_property $pin arrival_min_rise]
    } elseif {[[$inst getMaster] getType] eq "BLOCK"} {
        foreach name {rclk wclk} {
            lappend macro_late [get_property [get_pins [$inst getName]/$name] arrival_max_rise]
        }
    }
}
if {[llength $late] == 0} {
    error "no flip-flop clock pins found"
}
set late [lsort -real $late]
set early [lsort -real $early]
set macro_late [lsort -real $macro_late]
set macro_range none
if {[llength $macro_late]} {
    set macro_range [format "%.1f to %.1f ps" [lindex $macro_late 0] [lindex $macro_late end]]
}

set insertion [lindex $late end]
record insertion_$corner $insertion ps \
    [format "latest arrival at %d flip-flops, earliest %.1f ps (early derate), register files %s" \
        [llength $late] [lindex $early 0] $macro_range]

set skew [expr {[lindex $late end] - [lindex $late 0]}]
record skew_$corner $skew ps \
    [format "late arrivals at the flip-flops from %.1f to %.1f ps" [lindex $late 0] [lindex $late end]]

# The timer's own skew report takes the register files in, which are clocked
# ahead of their registers on purpose, so it is recorded and not judged.
sta::redirect_string_begin
report_clock_skew -setup -clock $clock_name -digits 2
report_clock_skew -hold -clock $clock_name -digits 2
report_clock_latency -clock $clock_name -digits 2
set timer_report [sta::redirect_string_end]
set timer_lines {}
foreach kind {setup hold} {
    if {![regexp "(-?\[0-9.\]+) $kind skew" $timer_report -> value]} {
        error "no $kind skew in the timer's report"
    }
    lappend timer_lines [format "%-15s %-4s %7.1f ps report_clock_skew -%s, not judged" "${kind}_$corner" info $value $kind]
}

# REPORT
set output [open $output_base.txt w]
puts $output "layout $layout"
puts $output "corner $corner ($process), period [format %.0f $period] ps\n"
puts $output [join [concat $lines $timer_lines] \n]
puts $output "\n$timer_report"
close $output

set output [open $output_base.summary w]
puts $output [join $lines \n]
close $output

set output [open $output_base.pending w]
foreach row $misses {
    puts $output $row
}
close $output

if {[llength $misses]} {
    exit 1
}

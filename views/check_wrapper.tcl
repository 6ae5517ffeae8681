source [file dirname [info script]]/libraries.tcl

set process [string toupper $::env(VIEWS_CORNER)]
set summary [open $::env(VIEWS_OUTPUT).summary w]

# LIBRARIES AND WRAPPER
read_kit_lef
read_lef $::env(VIEWS_LEF)
read_kit_liberty $process
read_liberty $::env(VIEWS_LIBERTY)
read_verilog $::env(VIEWS_WRAPPER)
link_design tfw_wrapper

# PATHS THROUGH THE BLOCK
# With an ideal clock the timer takes the block's own tree delay off both
# edges, as a top before its tree would see it. With a propagated clock the
# wrapper's registers are clocked with no delay at all, so hold into the
# block shows what the top's tree must add.
create_clock -name gpu_clk -period $::env(VIEWS_PERIOD) [get_ports gpu_clk]
set failed 0
foreach clocking {ideal propagated} {
    if {$clocking eq "propagated"} {
        set_propagated_clock [get_clocks gpu_clk]
    }
    foreach {name options} {
        into_setup {-to u_tfw/topo_valid -path_delay max}
        into_hold  {-to u_tfw/topo_valid -path_delay min}
        out_setup  {-through u_tfw/topo_ready -path_delay max}
        out_hold   {-through u_tfw/topo_ready -path_delay min}
    } {
        sta::redirect_string_begin
        report_checks {*}$options -format full_clock -digits 1
        set text [sta::redirect_string_end]
        puts $text
        set through_block [regexp {u_tfw/\S+ \(tfw\)} $text]
        if {[regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack] && $through_block} {
            puts $summary [format "views wrapper pass  %s %s clock, %s slack %.1f ps" $process $clocking $name $slack]
        } else {
            puts $summary "views wrapper FAIL  $process $clocking clock, $name: no timed path through the block's arcs"
            set failed 1
        }
    }
}

# CLOCK INSERTION
# The block's tree delay comes from its Liberty view, as a top would see it.
sta::redirect_string_begin
report_clock_latency -clock gpu_clk -include_internal_latency -digits 1
set text [sta::redirect_string_end]
puts $text
if {[regexp {(-?[0-9.]+) network latency u_tfw/gpu_clk} $text -> late]} {
    puts $summary [format "views wrapper pass  %s late insertion at u_tfw %.1f ps" $process $late]
} else {
    puts $summary "views wrapper FAIL  $process: no clock latency through the block"
    set failed 1
}
close $summary
exit $failed

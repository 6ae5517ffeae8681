source [file dirname [info script]]/libraries.tcl

set mode $::env(VIEWS_MODE)
set summary [open $::env(VIEWS_OUTPUT).summary w]
set failed 0
proc verdict {good text} {
    puts $::summary "views netlist [expr {$good ? "pass" : "FAIL"}]  $::mode $text"
    if {!$good} {
        set ::failed 1
    }
}

# NETLIST
read_kit_lef
read_kit_liberty SS
read_verilog $::env(VIEWS_NETLIST)
link_design tfw
set cells [llength [get_cells *]]
verdict [expr {$cells > 0}] "netlist linked with $cells instances"

# CONSTRAINTS AND PARASITICS
# The SPEF follows the SDC, since a load set after it is timed wrongly.
read_sdc $::env(VIEWS_SDC)
set clock [dict get {func gpu_clk scan_shift scan_clk} $mode]
set clocks [lmap item [all_clocks] {get_name $item}]
verdict [expr {$clocks eq $clock}] "clocks of the SDC: $clocks"

read_spef $::env(VIEWS_SPEF)
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
puts $text

# An output that drives no pin has no wire, so the extraction leaves it out.
set unannotated {}
set partial -1
regexp {Found (\d+) partially unannotated drivers} $text -> partial
foreach {line pin} [regexp -inline -all -line {^ (\S+)$} $text] {
    set net [[get_pins $pin] net]
    if {$net ne "NULL" && [llength [get_pins -of_objects $net]] > 1} {
        lappend unannotated $pin
    }
}
set found [regexp {Found (\d+) unannotated drivers} $text -> count]
verdict [expr {$found && $partial == 0 && [llength $unannotated] == 0}] \
    "SPEF annotates every driver but $count outputs that drive nothing ([llength $unannotated] others, $partial in part)"

# TIMING
foreach side {max min} {
    sta::redirect_string_begin
    report_worst_slack -$side -digits 1
    set text [sta::redirect_string_end]
    set found [regexp {worst slack \S+ (-?[0-9.]+)} $text -> slack]
    verdict $found [expr {$found ? "worst $side slack $slack ps at SS" : "no $side slack"}]
}
report_checks -path_delay min_max -format full_clock -digits 1
close $summary
exit $failed

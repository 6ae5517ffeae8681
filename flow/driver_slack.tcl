# Worst setup and hold slack through each driver pin and input port of a saved
# stage, from placement parasitics as that stage's repair saw them or from the
# routed layout's SPEF, optionally with clock arrivals loaded.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SLACK_STAGE_DB) $::env(SLACK_STAGE_SDC)
if {$::env(SLACK_LATENCIES) ne ""} {
    source $::env(SLACK_LATENCIES)
}
if {$::env(SLACK_SPEF) ne ""} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(SLACK_SPEF)
    }
} else {
    estimate_parasitics -placement
}

set out [open $::env(SLACK_OUT) w]
foreach pin [get_pins -filter "direction == output" */*] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} continue
    puts $out "[get_full_name $pin] $slack [get_property $pin slack_min]"
}
foreach port [all_inputs] {
    set slack [get_property $port slack_max]
    if {$slack eq "" || $slack eq "INF"} continue
    puts $out "[get_full_name $port] $slack [get_property $port slack_min]"
}
close $out
report_worst_slack -max
report_tns

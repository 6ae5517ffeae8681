source [file dirname [info script]]/libraries.tcl

set process [string toupper $::env(VIEWS_CORNER)]
read_kit_liberty $process
read_db $::env(VIEWS_DB)

# CONSTRAINTS
# Functional mode with the tree built, as sign-off reads it. The SDC comes
# without set_driving_cell, which the model would count into every arc.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
read_spef $::env(VIEWS_SPEF)
report_parasitic_annotation -report_unannotated

# MODEL
write_timing_model -library_name tfw_[string tolower $process] -cell_name tfw $::env(VIEWS_LIBERTY)

# CLOCK FIGURES
set late {}
set early {}
set macro_late {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeregfile* $master]} {
        lappend macro_late [get_property $pin arrival_max_rise]
    } elseif {[regexp {^(SDF|DFF)} $master]} {
        lappend late [get_property $pin arrival_max_rise]
        lappend early [get_property $pin arrival_min_rise]
    }
}
if {[llength $late] == 0 || [llength $macro_late] == 0} {
    error "no flip-flop or register file clock pins found"
}
set late [lsort -real $late]
set early [lsort -real $early]
set macro_late [lsort -real $macro_late]
set figures [open $::env(VIEWS_FIGURES) w]
puts $figures [format "%s flip-flops %d, late arrival %.1f to %.1f ps (skew %.1f), earliest early %.1f ps, register file pins %.1f to %.1f ps" \
    $process [llength $late] [lindex $late 0] [lindex $late end] [expr {[lindex $late end] - [lindex $late 0]}] \
    [lindex $early 0] [lindex $macro_late 0] [lindex $macro_late end]]
close $figures

report_clock_latency -clock gpu_clk -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

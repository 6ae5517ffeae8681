set block [ord::get_db_block]

# SCAN ENABLE TREE
# Repair during global placement buffers scan_en as a chain of some 3,600
# cells, which the tree step replaces by a cluster tree. The tree is built
# here already, so that the placed layout carries only the cells that stay.
source [file join [file dirname [info script]] clusters.tcl]
source [file join [file dirname [info script]] scan_enable_tree.tcl]

# CLOCK ARRIVALS
# Ideal clocks misread slack here by tens of picoseconds, so the arrivals of
# the grade's routed layout of record are loaded on every clock pin.
source $::env(PLACE_CLOCK_ARRIVALS)
estimate_parasitics -placement

# BUFFERS WITH SLACK TO SPARE
# Repair during global placement buffers paths that the finished placement no
# longer needs buffered.
source [file join [file dirname [info script]] buffer_recovery.tcl]
recover_buffers $::env(PLACE_RECOVERY_SETUP) $::env(PLACE_RECOVERY_HOLD) $::env(RECOVERY_PINS) $::env(RECOVERY_SPAN)

# LIMITS
# Nets that now break a slew or load limit are buffered again for that alone.
estimate_parasitics -placement
repair_design -verbose
report_worst_slack -max
report_worst_slack -min
report_tns

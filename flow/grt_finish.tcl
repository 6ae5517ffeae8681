# SLEW AFTER TIMING REPAIR
# Timing repair on global routes sizes up inverters behind flops for setup
# until the flop no longer drives them within the slew limit: an SDFHx1 into
# an INVx13 read 129 ps at sign-off (S7). Design repair runs once more after
# it, with the same margin, and the nets it changes are routed again.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min

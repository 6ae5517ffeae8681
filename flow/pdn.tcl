# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 follow the rows. The mesh is M8 across and M9 up and down,
# and the M9 straps are the block's supply pins. Neither layer carries signals,
# so the mesh is as dense as the register files' current asks: 2.0 um M8
# straps, and an M9 strap of each net every 10.8 um.
#
# M5 straps under the mesh carry the current down to the rails. They are
# 5.4 um apart for each net, so that every channel between two macros holds one
# of each. At 10.8 um the worst drop lay in such a channel, whose rails drew
# from the channel's ends.
#
# The vias between M5 and M8 stand on short pieces of M6 and M7. A piece of M6
# may be at most 0.64 um tall (M6.W.2), which a stack under the whole M8 strap
# breaks, so the stacks are cut to seven rows of cuts, 0.52 um.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 3.4 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# REGISTER FILES
# Their supply pins are M4 bars across the full width. Straps on M5 over each
# macro, clear of its pin edge, drop onto those bars and rise to the mesh.
# Over a macro M6 is the only free layer across, and a full stack under the
# 1.6 um M8 strap closes every M6 track beneath it along the macro, so these
# stacks are held to seven rows of cuts as well. The straps are 0.216 um wide,
# which gives each stack three columns of cuts, since a register file draws
# several times what a strap's share of cells does.
define_pdn_grid -name macros -voltage_domains CORE -macro \
    -cells {fakeregfile_128x64 fakeregfile_64x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.864 -pitch 2.16 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 7

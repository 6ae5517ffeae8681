# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 follow the rows. The mesh is M8 across and M9 up and down,
# and the M9 straps are the block's supply pins. Neither layer carries signals,
# so the mesh is as dense as the register files' current asks: 2.0 um M8
# straps about 10.6 um apart for each net, and an M9 strap of each net every
# 10.8 um.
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
# A part that sets PDN_M5_PITCH lays the M5 straps at that pitch for each
# net. At 5.4 um a row stub between a macro's halo and the channel's one VDD
# strap drew from that strap alone, and the grade's worst VDD drop (3.46%, G3)
# stood at such a stub: 10 mV along 5 um of rail and 12 mV on the strap. At
# 2.7 um each channel between two macros holds two straps of each net.
set m5_width 0.12
set m5_offset 2.7
set m5_pitch [expr {[env_var_exists_and_non_empty PDN_M5_PITCH] ? $::env(PDN_M5_PITCH) : 5.4}]
add_pdn_stripe -grid core -layer M5 -width $m5_width \
    -spacing [expr {round(($m5_pitch / 2 - $m5_width) * 1000) / 1000.0}] -pitch $m5_pitch -offset $m5_offset

# ROW END STRAPS
# Row cutting ends a piece of row 1.5 um beside a macro wherever the pitch
# falls, up to 5.2 um from the nearest strap of one net, where the open core
# has at most 2.7 um. Each register file's clock buffer stands at such an end,
# beside its pins, and on L15 one read 19.9 mV of VSS drop 3.8 um along its
# rail from the replay channel's one VSS strap. Every row end farther than
# 2.7 um from a strap of a net gets a strap of that net 0.6 um inside it, kept
# 0.54 um clear of the other net's straps.
set core_box [[ord::get_db_block] getCoreArea]
set core_left [ord::dbu_to_microns [$core_box xMin]]
set core_right [ord::dbu_to_microns [$core_box xMax]]
set reach 2.7
set inset 0.6
set clearance 0.54
set straps {VSS {} VDD {}}
for {set x [expr {$core_left + $m5_offset}]} {$x < $core_right} {set x [expr {$x + $m5_pitch}]} {
    dict lappend straps VSS $x
    dict lappend straps VDD [expr {$x + $m5_pitch / 2}]
}
set added 0
foreach row [[ord::get_db_block] getRows] {
    set west [ord::dbu_to_microns [[$row getBBox] xMin]]
    set east [ord::dbu_to_microns [[$row getBBox] xMax]]
    foreach net {VSS VDD} other {VDD VSS} {
        foreach end [list $west $east] inward {1 -1} {
            set nearest 1e9
            foreach x [dict get $straps $net] {
                if {$x >= $west && $x <= $east} {
                    set nearest [expr {min($nearest, abs($x - $end))}]
                }
            }
            if {$nearest <= $reach + 0.01} continue
            set x [expr {$end + $inward * $inset}]
            foreach y [dict get $straps $other] {
                if {abs($x - $y) < $clearance} {
                    set x [expr {$y + $inward * $clearance}]
                }
            }
            set x [expr {round($x * 1000) / 1000.0}]
            add_pdn_stripe -grid core -layer M5 -width $m5_width -offset [expr {$x - $core_left}] \
                -pitch $m5_pitch -number_of_straps 1 -nets $net
            dict lappend straps $net $x
            incr added
        }
    }
}
puts "M5 straps added at row ends: $added"

# The M8 pitch is set from the core's height, so that the first VSS strap and
# the last VDD strap each stand 1 um inside the core's south and north edges
# (flow/README.rst, power grid). The offset places a strap's center line, so
# with width w the first VSS center stands e = 1 um + w/2 above the south
# edge and each VDD center half a pitch above a VSS one; the center of the
# n-th VDD strap is at e + (n - 1/2) p. With H the core height, p = (H - 2e) /
# (n - 1/2), with n chosen for a pitch near 10.8 um and p rounded down to the
# 0.08 um track of M8.
set m8_width 2.0
set m8_edge [expr {1.0 + $m8_width / 2}]
set core_height [ord::dbu_to_microns [$core_box dy]]
set m8_count [expr {int(round(($core_height - 2 * $m8_edge) / 10.8 + 0.5))}]
set m8_pitch [expr {floor(($core_height - 2 * $m8_edge) / ($m8_count - 0.5) / 0.08) * 0.08}]
set m8_pitch [expr {round($m8_pitch * 1000) / 1000.0}]
set m8_spacing [expr {round(($m8_pitch / 2 - $m8_width) * 1000) / 1000.0}]
puts "M8 straps: core height $core_height um, pitch $m8_pitch um, spacing $m8_spacing um"
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
    -offset $m8_edge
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

Area recovery on the 1.5 GHz grade
==================================

The floorplan check holds the placed cells and macros of the grade within 72%
of the frozen core (251.424 x 147.69 um). G6, the grade's layout of release
1.3, placed at 73.2% and stayed in the pending list. This record takes G6's
placed area apart, follows each attempt to cut it at its cause, and ends with
G7, the grade's new layout of record. The check's bound, the outline, pins,
macros, limits and function are unchanged, and A0 and B0 are untouched.

The check still fails on G7 (72.685%). Fourteen trial layouts and nine more
placements show that the buffers of placement repair at 666 ps come back after
the tree wherever they are taken out before it, so the row stays pending with
G7's figure.

Attribution on G6
-----------------

``make repair-attribution PART=tfw_1g5`` reads the placed DEF and the DEFs of
the placement steps, traces every buffer and inverter that placement added
back to the driver of the net it splits, and times the saved database before
each step (placement parasitics, ideal clocks) for the slack of that driver.
Its sums use the floorplan check's own rule (macros counted, taps, fill and
decaps left out). On G6 (built at 9366721, DEF 62535e5850a0fd86):

=================  ==========  ===========
Stage              Area (um2)  Utilization
=================  ==========  ===========
placed             27,190.5    73.2251%
after the tree     28,934.2    77.9209%
routed             29,267.6    78.8188%
=================  ==========  ===========

The 72% bound is 26,735.6 um2, so G6 was 454.9 um2 over it, and the aim of
71.8% needs 529 um2 off. Placement added 48,143 buffers and inverters
(3,675.7 um2) on 23,316 nets. Timing-driven global placement put in 47,520 of
them (3,625.1 um2, its port buffers included), and the design repair after it
623 (50.6 um2). Global placement removed 2,249 buffers of synthesis first
(232.3 um2).

=====================  ======  =======  =========
Driver of the net      Nets    Buffers  Area (um2)
=====================  ======  =======  =========
combinational          11,137   22,639   1,714.1
register               11,834   21,552   1,472.6
port                      345    3,952     489.0
=====================  ======  =======  =========

=====================  ======  =======  =========
Slack before the step  Nets    Buffers  Area (um2)
=====================  ======  =======  =========
under -100 ps           3,006   12,120   1,170.6
-100 to 0 ps            2,065    4,224     319.8
0 to 50 ps              1,505    2,828     205.6
50 ps and more         16,740   28,971   1,979.7
=====================  ======  =======  =========

=====================  ======  =======  =========
Fanout of the net      Nets    Buffers  Area (um2)
=====================  ======  =======  =========
1                       3,792    6,104     417.9
2 to 4                 13,913   20,980   1,329.7
5 to 16                 4,503    8,447     632.3
17 to 64                  899    4,343     381.6
65 and more               209    8,269     914.1
=====================  ======  =======  =========

By unit, the pack's nets take 987.6 um2, the queue's 504.2, the write-out's
307.5, the intake's 297.4 and nets of ports 540.5; combinational nets whose
sinks carry no unit's name take 893.6. The nets with the most buffer area:

=================================  =============  ======  =========  =======  ==========  ==========
Driver                             Kind           Fanout  Box (um)   Buffers  Area (um2)  Slack (ps)
=================================  =============  ======  =========  =======  ==========  ==========
``scan_en``                        port           28,779  250 x 150    3,578     461.0
``_121770_/Y``                     combinational   1,508  116 x 127      152      18.7    -235.8
``u_writeout.arrive_bank``         register          964  121 x 59       141      15.1     -69.9
``_092336_/Y``                     combinational   1,025  14 x 53        103      12.7     +53.0
``u_pack.c4_position[4]``          register          873  74 x 75        110      11.3    -382.0
``u_pack.c4_position[12]``         register          908  28 x 114        99      10.7    -426.5
``u_intake.skid_read``             register          676  29 x 63         73       8.6    -141.0
=================================  =============  ======  =========  =======  ==========  ==========

The sixteen ``c4_position`` registers of the pack each drive 500 to 1,340
loads over most of the pack's area, with 58 to 110 buffers each. The
slack of ``scan_en`` before the step is that of a net of 28,779 pins without
a buffer, and means nothing. Only one net stands out: ``scan_en``. Repair
buffers it as a chain of 3,578 cells that the tree step takes down and builds
again as a tree of clusters, so those 461 um2 count in the placed check and
never reach the routed layout. The rest is spread thin: 80% of the buffer area
sits on nets of up to 16 pins, most of it one or two buffers a net, and 54%
on nets that had 50 ps or more before the step.

G6's routed slack was read at each of these drivers (extracted, both
corners). Buffers on nets with over 100 ps of routed setup slack and over
50 ps of hold slack come to about 655 um2, which made them the first
candidates for recovery.

Attempts
--------

Every trial was built from the grade's flow of release 1.3 (51ea1c9) with the
change named, at 8 threads, and judged at placement and after the tree; the
recovery trials ran the step that bb8520e commits. The
area is the floorplan check's sum, the slack the flow's worst setup slack
after the tree. G6 reads 73.225%, 77.921% and -0.15 ps on the same terms.

======  ===============================================================  ========  ==========  ==========
Trial   Change                                                           Placed    After tree  WNS (ps)
======  ===============================================================  ========  ==========  ==========
H1      global placement keeps no repair (``GPL_KEEP_OVERFLOW`` 0)       69.042%   78.250%     -7.24
H2      recovery at 80 and 25 ps, no limit on the joined net             70.083%   78.595%     +1.57
H3      scan enable tree, recovery at 150 and 50 ps                      71.915%   78.185%     +0.08
H4      scan enable tree alone                                           72.700%   78.026%     -0.20
H5      scan enable tree, recovery at 100 and 40 ps, 10 pins, 40 um      71.687%   78.835%     -15.97
H6      H4 with recovery after the tree at 80 and 30 ps                  72.700%   78.071%     -0.96
H7      H5 with recovery after the tree at 80 and 30 ps                  71.687%   78.498%     -5.03
H8      scan enable tree, recovery at 150 and 60 ps, 4 pins, 15 um       72.582%   78.846%     -31.67
H9      scan enable tree, delay cells ``HB*xp67`` allowed                72.462%   78.216%     +0.01
H10     scan enable tree, logic cells in LVT before global placement     72.657%   77.907%     -0.12
H11     scan enable tree, floorplan repair's sizes taken back            72.579%   78.411%     -3.57
H12     scan enable tree, registers joined by synthesis                  71.773%   77.656%     -77.10
H13     scan enable tree, every ``SDFHx1`` as ``SDFHx2``                 72.633%   n/a         n/a
H14     H1 with setup repair on the finished placement, arrivals loaded  72.886%   n/a         n/a
G7      scan enable tree alone, without H4's second design repair         72.685%   77.848%     +1.27
======  ===============================================================  ========  ==========  ==========

Recovery (H2, H3, H5 to H8) is the scripted step of bb8520e. After the design
repair that follows placement, it loads G6's clock arrivals at SS on all
28,831 clock pins of registers, register files and clock gates, counted from
the mean register arrival as the port budgets are (a gate takes the earliest
of its copies). It then takes out each buffer or inverter pair of
placement repair whose own pin and whose feeding driver both keep the given
setup and hold slack, and where given, whose joined net stays within the pin
count and span. A design repair for slew and load follows. Loaded with G6's
arrivals, G6's own placement reads -148.9 ps, against -62 ps with ideal
clocks, and its drivers' slack there falls by a median of 19.4 ps to the
routed layout (1% of drivers by more than 131 ps); of the 99,528 drivers with
100 ps or more at placement, 4 ended under 25 ps routed. The thresholds were
set from those figures. H6 and H7 run the same step once more after the tree,
with propagated clocks, ahead of the tree step's repair.

Nine more runs went as far as placement. The area is what global placement
added in its repair, against G6's 3,494 um2.

======  ===============================================================  ===================
Trial   Change                                                           Global placement
======  ===============================================================  ===================
H15     global placement keeps only its second repair pass               3,202 um2
H16     the router's setting that gives slack beyond the target to area  3,521 um2
H17     G6's clock arrivals loaded during global placement               3,502 um2
H18     H16 and H17 together                                             3,519 um2
H19     the router's setting that drops port buffers that do not pay     3,494 um2
H20     target density 0.72 in place of 0.62                             3,546 um2
H21     target density 0.80                                              3,449 um2
H22     ``repair_timing -recover_power 100`` after placement, arrivals   no move kept
H23     ``REMOVE_ABC_BUFFERS`` at the floorplan                          stopped
======  ===============================================================  ===================

In H22 the power recovery of ``repair_timing`` took every move back while any
end failed, and it did the same on G6 after the tree (-1.67 ps there). In H23
the floorplan's buffer removal took a scan output off its tie cell, and scan
stitching stopped. The stock power recovery on global routes stopped at its
power report, which needs a scene named when two corners are loaded.

Diagnosis
---------

- The area that global placement adds is set by the 666 ps clock, and not by
  a margin or a price. Faster logic (H10), G6's clock arrivals and the
  router's area settings moved it by under 2%, and stronger flops (H13) saved
  in buffers what they cost (+346 um2 of flops, -363 um2 of buffers).
- Taking placement buffers out before the tree only moves them. H1 leaves the
  netlist of global placement alone and places at 69.0%, but the tree step's
  repair then puts in 33,091 buffers against G6's 11,382 and ends 0.33 points
  fuller after the tree, 7.2 ps short. Every recovery that passed the check at
  placement (H2, H3, H5, H7) came back fuller after the tree than G6; the tree step's repair
  added 25,713 buffers in H2 and 14,918 in H3. Even H8, which took out
  583 buffers and inverter pairs (48.8 um2) on nets of up to four pins, came back 0.9 points fuller
  and 31.7 ps short. This is the case of the plan's review in which the placed
  check passes and the routed layout keeps its area. Recovery after the tree
  (H6) came back too.
- Registers joined by synthesis (H12: 486 of 28,358, 182 of them constant)
  take 0.93 points off H4 at placement and 0.37 after the tree, but the joined
  copies carried the load of their siblings, and setup after the tree read
  -77.1 ps (-40.8 ns total). The duplicates in the RTL serve timing, as the
  plan's review expected of high-fanout copies.
- Only the scan enable chain is area that placement holds and the tree step
  throws away. Building its tree at placement (G7) takes 200.6 um2 off the
  placed area and leaves the routed area within the spread of the trials.

After the tree the trials spread from 77.66% to 78.85% with the same inputs
but for small changes, so a routed change under about 0.3 points cannot be
told from that spread by one layout.

G7
--

The grade's flow now builds the scan enable tree in a hook after the design
repair of placement (``flow/place_scan_enable.tcl``), with the tree step's own
code, moved unchanged into ``flow/scan_enable_tree.tcl`` and
``flow/clusters.tcl``. A0's flow takes the same files at its tree step, and
A0's tree stage, rebuilt from release 1.1's netlist, gave its released
``4_cts.def`` byte for byte.

.. image:: ../doc/placement_1g5.png
   :width: 600

G7 placed, drawn by ``make placement-image PART=tfw_1g5``; the routed layout
is ``doc/layout_1g5.png``.

G7 was built at 76968ab from a clean clone into an empty build folder and
brought to f53e96c, whose RTL differs only in assertions (netlist unchanged);
its DEF digest is 3576f33b592a484d.

=======================================  =======================  =======================
Figure                                   G6                       G7
=======================================  =======================  =======================
placed utilization                       73.2251%                 72.6848%
after the tree                           77.9209%                 77.8478%
routed                                   78.8188%                 78.9122%
buffers added at placement               48,143 (3,675.7 um2)     46,906 (3,475.1 um2)
  of them on ``scan_en``                 3,578 (461.0 um2)        2,341 (260.4 um2), tree
routed timing buffers                    49,232 (3,539.6 um2)     49,789 (3,645.6 um2)
routed clock tree buffers                2,449 (674.9 um2)        2,091 (623.1 um2)
routed hold buffers                      9,173 (727.4 um2)        8,972 (711.3 um2)
routed scan enable tree                  2,341 (258.4 um2)        2,217 (248.4 um2)
setup, hold after the tree               -0.15, +9.45 ps          +1.27, +9.65 ps
setup, hold routed (flow)                +4.70, +7.53 ps          +6.04, +9.14 ps
setup, hold at sign-off                  +6.95, +6.58 ps (SG6)    +5.02, +8.77 ps (SG7)
power                                    242.0 mW (SG6)           241.0 mW (SG7)
SLVT share, hold-buffer share            10.7%, 3.2%              11.9%, 3.1%
static drop VDD, VSS                     0.99%, 1.12% (SG6)       0.99%, 1.12% (SG7)
=======================================  =======================  =======================

The routed cell classes are those of ``scripts/cell_classes.py --totals`` on
each final DEF, by the names that each step gives its cells; the register
files and the 28,358 scan flops are the same in both.

Sign-off
--------

SG7 is ``signoff run --record -j 12 signoff/tfw_1g5.toml`` on G7 in the
clean clone at f53e96c, from 06:10 to 07:12 (62 minutes, with CI beside it
for the last 17). It recorded G7's figures in ``runs/signoff.csv``. The
worst setup path is +5.02 ps at SS and hold +8.77 ps at FF; the worst slew is
71.5 ps at SS, on the clock buffer of queue bank 0's slice 5; power is
241.0 mW on the workload (155.3 mW of it the register files); the drop is
0.99% on VDD and 1.12% on VSS; the locked bench alone catches 27 of 30
mutants and 17 of 20 in control logic, as on G6. Some of its lines::

    PASS  equiv        6 of 6 items passed, 532 s
    PASS  mutants      2 of 2 items passed, 746 s
    PASS  electrical   13 of 13 items passed, 1030 s
    PASS  slack        36 of 36 items passed, 1067 s
    PASS  power        3 of 3 items passed, 2067 s
    PASS  drc          3 of 3 items passed, 2166 s
    PASS  ir           2 of 2 items passed, 2454 s
    PASS  rtl          7 of 7 items passed, 2723 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS tfw_1g5: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks on G7 pass: SLVT 11.9% of cells (18,524 of 155,136), hold
buffers 3.1% of cell area, 16 chains with 30,442 bits shifted through the
placed and the routed netlists without a wrong bit, and no control output
unknown after reset. ``make equiv-final PART=tfw_1g5`` gave EQUIVALENT, and
``make views-tfw_1g5`` wrote and read back G7's views (integration notes).

Open
----

- The placed utilization stays at 72.685% against 72%, listed in
  ``signoff/pending``. What limits it is the timing buffers of placement
  repair at 666 ps (3,094 um2 of ``rebuffer`` cells on G7), which every
  attempt here either kept or got back after the tree. Closing it takes a
  smaller need for them, which only a change of the logic on the long paths
  and high-fanout selects can give (the pack's ``c4_position`` registers and
  wide selects and the write-out's ``arrive_bank`` lead the list of nets), or
  a larger core, which the frozen outline rules out.
- The routed utilization did not fall below G6's.

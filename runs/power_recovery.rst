Power recovery on the 1.5 GHz grade
===================================

The grade's limits hold a goal of at most 300 mW on the workload at 666 ps
and SS, with the limits' 2 mW per register file included. G4, the grade's
layout of release 1.2, gave 354.2 mW in SG4. This record follows the power
from that baseline through the gating of the register files' clocks.

Baseline (G4)
-------------

G4 was built again on this machine from the commit after release 1.2, and
its DEF came out with G4's digest (825af3426be8baae). Sign-off's power check
alone (``signoff run signoff/tfw_1g5.toml --only power``) gave 354.23 mW, as
SG4 did. The groups are those of sign-off's report, and leakage is counted
inside them. ``scripts/power_groups.py`` reads them, together with the duty
of each register file's ``ren_in`` and ``wen_in`` in the workload's activity
and each instance's power.

==============  ========
Group           mW
==============  ========
register files  266.6
clock           21.8
sequential      27.0
combinational   38.9
total           354.2
(leakage)       5.3
==============  ========

The register files' 266.6 mW is 214.6 mW from their Liberty views and the
limits' 2 mW on each of the 26. Each macro's Liberty power is 8.2 to 8.3 mW
whatever it does, because the view puts 1.345 pJ on every edge of each clock
pin, and both pins run on every cycle.

=============== ======  =========  ==========  ====================
Register file   Count   Read rate  Write rate  Liberty mW each
=============== ======  =========  ==========  ====================
window bank     8       0.913      0.305       8.26
queue slice     16      0.457      0.457       8.25
replay memory   2       0.002      0.037       8.21
=============== ======  =========  ==========  ====================

The rates are the share of the workload's cycles in which the enable is
high. The plan expected every window bank read on every cycle and written a
third of cycles, each queue bank written and read every other cycle, and the
replay memories about once in 64 primitives. The window banks read 91% of
cycles, because the workload has short gaps between its triangles, and the
queue slices read and write 46% each. The replay memories are read in 0.2%
and written in 3.7% of cycles, most of that in the clear at each batch's
start.

If each clock pin's power follows the share of cycles on which its gate is
open, the gates save about 27 mW on the window banks' write pins, 73 mW on
the queue slices and 16 mW on the replay memories, about 115 mW in all. The
plan's estimate was 97 mW.

Gated register files
--------------------

The RTL change is recorded in ``runs/register_file_gating.rst``: each clock
pin of each register file stands behind an ``ICGx8DC`` of its own, enabled
by the register that already enables the access, with ``scan_en`` as test
enable. On the workload the gates are open exactly when the window banks and
queue slices access, and on 0.5% (read) and 4.1% (write) of cycles for the
replay memories, whose enables are supersets. The twelve bench runs give the
same figures as before.

In the layout, the tree hooks place both gates beside their macro's pins,
drive them from the macro's ``BUFx12f`` and hang that buffer on the tree by
the lead search, now timed through the gate (``flow/README.rst``, Register
files). The ``ICGx8DC`` adds about 50 ps at SS, so the search taps higher
than on G4. On G6 the buffers hang 4 to 7 levels above the leaf, 14 of the 26
through a repeater. For window banks 0 and 1 no level kept every slew within
the flow's aim of 65 ps, and the level of least slew was taken.

Layout G5
~~~~~~~~~

G5 is the gated RTL at dae0466 with the grade's flow, built at 8 threads.
Every gated clock net read at most 42.1 ps at SS, and every macro met hold
at its inputs without a buffer, but setup missed:

==========================  ==========  ===========  =========
Stage                       WNS (ps)    TNS (ps)     Hold (ps)
==========================  ==========  ===========  =========
after the tree              -42.4       -21,503      +1.2
global routing              -27.8       -10,194      +7.9
final                       -27.1       -9,330       +8.6
==========================  ==========  ===========  =========

Of the 589 failing endpoints after routing, 522 were W data and strobe
registers, all from ``axi_wready``::

    -27.1 ps  axi_wready -> u_writeout.axi_wdata[158]  logic 228.8 ps in 9 cells,
              capture clock 47 ps before the budget's reference register

On G4 the same paths met by 4.4 ps with 191.9 ps of logic. The synthesized
netlist shows the cause: the ready, buffered out to 578 load selects, entered
each flop's input three gates deep (``OA332x1``, ``INVx1``, ``AO21x1``,
60.8 ps for the first), because with ideal clocks synthesis saw 70 ps to
spare. The W registers are clocked through copies of the W gate, 20 to 30 ps
ahead of the mean arrival, which only the tree shows. The grade's SDC now
budgets ``axi_wready`` 60 ps later until the tree stands, and the tree's own
budgets replace that after it.

Layout G6
~~~~~~~~~

G6 is G5 with that constraint, at 06d3ac8. Synthesis gave 90,597 cells by its
own count (90,571 by sign-off's), and the ready now meets one ``AO32`` at
each flop. The tree, the leads and the gated clock nets came out as on G5.

==========================  ==========  ===========  =========
Stage                       WNS (ps)    TNS (ps)     Hold (ps)
==========================  ==========  ===========  =========
after the tree              -0.15       n/a          +9.45
global routing              +2.21       0            +10.03
final                       +4.70       0            +7.53
==========================  ==========  ===========  =========

==================================  ==========================================
Final database of G6                Figure
==================================  ==========================================
register files' lead, SS            66.9 to 207.7 ps over their registers' mean
register files' lead, FF            38.8 to 128.9 ps
worst input hold at a register      +24.6 ps at FF, no hold buffer in front
file
gated clock nets                    52, worst slew 41.1 ps at SS
cells, area                         155,218, 22,713 um2, SLVT 10.7%, hold
                                    buffers 3.20% of cell area
placed utilization                  73.2% (G4: 72.9%)
==================================  ==========================================

Power of G6
~~~~~~~~~~~

PG6 is sign-off's ``--only power,slack,electrical,ir`` on G6 in the working
tree at a7c39c7, whose layout inputs are those of 06d3ac8. All four checks
passed, with 242.0 mW on the workload against the goal of 300 mW. The
whole run SG6 below gave the same figures.

====================================  ========================================  ========================================
Figure                                G4 (SG4, own checks)                      G6 (SG6, own checks)
====================================  ========================================  ========================================
power                                 354.2 mW                                  242.0 mW
register files (Liberty + 52 mW)      266.6 mW                                  155.3 mW
clock                                 21.8 mW                                   21.8 mW
sequential                            27.0 mW                                   27.0 mW
combinational                         38.9 mW                                   38.0 mW
leakage (within the groups)           5.3 mW                                    5.1 mW
window bank, Liberty power each       8.26 mW                                   5.11 mW
queue slice, Liberty power each       8.25 mW                                   3.86 mW
replay memory, Liberty power each     8.21 mW                                   0.31 mW
window bank read and write rate       0.913, 0.305                              0.913, 0.305
queue slice read and write rate       0.457, 0.457                              0.457, 0.457
replay memory read and write rate     0.002, 0.037                              0.002, 0.037
static drop, VDD                      1.43% (9.0 mV) at window bank 0's         0.99% (6.26 mV) at window bank 0's
                                      supply pins (6.2, 133.1 um)               supply pins (6.2, 133.1 um)
static drop, VSS                      1.95% (12.3 mV) at queue slice 0.4's      1.12% (7.03 mV) at queue slice 0.1's
                                      supply pins (183.5, 135.7 um)             supply pins (141.3, 135.7 um)
setup at SS, hold at FF               +4.4 ps, +8.4 ps                          +6.95 ps, +6.58 ps
synthesized cells (sign-off)          90,408                                    90,571
cells, cell area                      152,125, 22,902 um2                       155,218, 22,713 um2
SLVT, hold buffers                    10.9%, 3.3% of cell area                  10.7%, 3.2% of cell area
placed utilization                    72.9%                                     73.2%
scan                                  30,446 bits, none wrong                   30,442 bits, none wrong
====================================  ========================================  ========================================

The gates saved 112.2 mW, against the 115 mW worked out from the rates: the
window banks 3.2 mW each, the queue slices 4.4 mW each and the replay
memories 7.9 mW each. The rest of the report moved by less than 1 mW a
group. Read by instance, the largest cells outside the register files are
the tree's ``BUFx16f`` buffers at about 0.03 mW each, in 21.8 mW of clock
power. Of the 28,358 flip-flops, 2,110 are clocked on every cycle and draw
3.4 mW, and the other 26,248 stand behind the block's gates and draw 23.6 mW
(the activity's toggle rate at each clock pin, against ``gpu_clk``'s). Gating
the free ones would save at most 3.4 mW, and the goal is met with 58 mW to
spare, so no further recovery was taken. The rates did not change, since the
gating changes no access.

What was not measured
~~~~~~~~~~~~~~~~~~~~~

- The workload is the only activity that sign-off reads, so idle power, and
  power in traffic other than the workload, is not measured.
- The register files' power rests on their typical-only Liberty views and
  the limits' 2 mW each, so it is an estimate, as are the drop figures that
  rest on it.
- Glitch power is left out, since the activity comes from a run without cell
  delays.

Sign-off of G6 (SG6)
--------------------

SG6 is the whole sign-off of G6 with ``--record`` (``signoff run --record -j
12 signoff/tfw_1g5.toml``), from a clean checkout at 589e784 that rebuilt G6
to the same final DEF (digest 62535e5850a0fd86...). It ran 54 minutes::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... synth_cells=90571 ... cell_area_um2=22713 ... power_mw=242.02 period_ns=0.666
             setup_slack_ns=0.006954 hold_slack_ns=0.006583 ...
    SIGNOFF PASS tfw_1g5: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal PG6's, and its record in ``runs/signoff.csv`` replaces
SG4's. On G6 the grade's own checks pass (``make checks PART=tfw_1g5``), and
``make equiv-final PART=tfw_1g5`` proves the routed netlist equal to the
grade's RTL, EQUIVALENT at both steps. ``make views-tfw_1g5`` wrote the
grade's views from G6 and read them back, every item passing. The placed
utilization of 73.2% stays listed against the floorplan check's 72%.

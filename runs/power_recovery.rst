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

G6 is G5 with that constraint, at 06d3ac8. Synthesis gave 90,597 cells, and
the ready now meets one ``AO32`` at each flop. The tree, the leads and the
gated clock nets came out as on G5.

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

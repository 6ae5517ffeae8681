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

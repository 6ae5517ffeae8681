Release 1.3
===========

Release 1.3 is commit d1b397d, which carries this record. It carries the 1.5 GHz
grade ``tfw_1g5`` on layout G6, whose register files' clocks are gated by
their access enables (power recovery record), beside A0 (layout L13) and B0 (the rev B ECO E3 on it), both
unchanged from release 1.1. G6 is the grade's layout of record. Release
1.2's grade, layout G4, stays buildable from its own commit, 6c69d1a.

Two clean checkouts served the release, because A0 and B0 were run while the
grade's layout was still being closed:

- 06d3ac8 for A0 and B0. The commits after it touch no input of A0's or
  B0's layout, sign-off or own checks: they change the grade's benches, its
  sign-off configuration, its pending row, the records and the documents,
  which ``git diff --stat 06d3ac8`` lists.
- 589e784, then 9366721, for the grade. 9366721 adds only SG6's record
  (``runs/signoff.csv``) and documents to 589e784.

``make signoff SIGNOFF_FLAGS=--release`` was not run as one target. Each of
its commands (the layouts, then for each part the release run, the own
checks and the proofs) was run on its own on those checkouts, so that no two
whole sign-offs shared the cores.

Rebuild
-------

The clean checkout of 06d3ac8 built A0 and its ECO into an empty build
folder (``make final eco`` at 8 threads), and the clean checkout of 589e784
built the grade (``make final PART=tfw_1g5`` at 8 threads). The final DEFs::

    build/flow/results/asap7/tfw/base/6_final.def     sha256 919820ce8e909a92...  (L13, release 1.1)
    build/eco/6_final.def                             sha256 792b2fdb1ea28fa8...  (E3, release 1.1)
    build/tfw_1g5/results/asap7/tfw/base/6_final.def  sha256 62535e5850a0fd86...  (G6)

A0 and B0 equal release 1.1's, byte for byte, and G6 equals the DEF that the
working tree built for PG6.

The grade (SG6 and RG2)
-----------------------

SG6 is ``signoff run --record -j 12 signoff/tfw_1g5.toml`` on the checkout at
589e784: SIGNOFF PASS, 28 passed, 242.0 mW against the goal of 300 mW, in 54
minutes (power recovery record).

RG2 is ``signoff run --release -j 14 signoff/tfw_1g5.toml`` on the checkout
at 9366721, with SG6's record compared. It ran 59 minutes, with nothing else
running::

    PASS  electrical   13 of 13 items passed, 882 s
    PASS  slack        36 of 36 items passed, 914 s
    PASS  power        3 of 3 items passed, 1805 s
    PASS  drc          3 of 3 items passed, 1839 s
    PASS  ir           2 of 2 items passed, 2138 s
    PASS  rtl          7 of 7 items passed, 2393 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    figures: ... power_mw=242.02 period_ns=0.666 setup_slack_ns=0.006954 hold_slack_ns=0.006583 ...
    SIGNOFF PASS tfw_1g5: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The power goal of 300 mW is among the goals that passed.

On the checkout at 9366721, ``make checks PART=tfw_1g5`` passed: the
four-state reset, 16 chains of 1,772 to 1,773 flops with 30,442 bits shifted
through the placed and the routed netlist, none wrong, SLVT 10.7% (16,602 of
155,218 cells) and hold buffers 3.2% (9,173 buffers, 727.4 um2).
``make equiv-final PART=tfw_1g5`` proved the routed netlist equal to the
grade's RTL, EQUIVALENT at both steps, and ``make views-tfw_1g5`` wrote the
grade's views from G6 and read them back, all 39 items passing. The placed
utilization, 73.2% against the floorplan check's 72%, stays listed
(``signoff/pending``).

A0 and B0 (RA2 and RB2)
-----------------------

RA2 is ``signoff run --release -j 8 signoff/tfw.toml`` on the checkout at
06d3ac8, with S12's record compared. It ran 51 minutes, beside the grade's
layout on another checkout::

    PASS  electrical   13 of 13 items passed, 697 s
    PASS  slack        36 of 36 items passed, 714 s
    PASS  power        3 of 3 items passed, 2380 s
    PASS  drc          3 of 3 items passed, 2431 s
    PASS  ir           2 of 2 items passed, 2725 s
    PASS  rtl          7 of 7 items passed, 2950 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS tfw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

RB2 is ``signoff run --release -j 12 signoff/tfw_revb.toml`` on the same
checkout, with B5's record compared. It ran 49 minutes, beside the grade's
own checks on the other checkout::

    PASS  electrical   13 of 13 items passed, 695 s
    PASS  slack        36 of 36 items passed, 720 s
    PASS  frozen       6 of 6 items passed, 812 s
    PASS  ir           2 of 2 items passed, 1847 s
    PASS  drc          3 of 3 items passed, 1875 s
    PASS  rtl          7 of 7 items passed, 2451 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS tfw_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

On the same checkout, A0's own checks (``make checks``: the four-state reset,
30,337 bits through the placed and routed netlists, none wrong, SLVT 6.3%,
hold buffers 2.2%) and B0's (``make checks-revb``: 30,337 bits through E3's
netlist, none wrong, SLVT 6.3%, hold buffers 2.2%) passed, as did ``make
check-eco`` (207 of L13's instances touched, 0.165%, at most 4%; setup
+8.25 ps at SS, hold +3.45 ps at FF with 10 ps) and the two-step proofs
``make equiv-final`` and ``make equiv-revb``, each EQUIVALENT at both steps.

Views
-----

The views of A0 and B0 are those of release 1.2, from the same DEFs, and
were not written again. The grade's views come from G6::

    build/views/tfw_1g5/tfw.lef  sha256 e1e054b8fdd01ea2...  (the same file as every part's in release 1.2)
    build/views/tfw_1g5/tfw.gds  sha256 07d7ef7c79621006...

A GDS holds the time it was written, so another build of the same DEF gives
another GDS digest.

Open
----

- ``tfw_1g5_floorplan_utilization`` in ``signoff/pending``: the grade places
  at 73.2% of the core against the floorplan check's 72%.
- The locked power.macro_mw of 2.0 mW is added by sign-off on top of each
  register file's Liberty clock-pin power, so the drop is judged at more
  than the requirements' 2 mW per register file. It passes, and the limit
  was not eased.
- The weaknesses listed in the README's status.

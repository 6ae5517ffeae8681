Release 1.2
===========

Release 1.2 is commit 6c69d1a, which carries this record. It carries the
1.5 GHz grade ``tfw_1g5`` on layout G4 beside A0
(layout L13) and B0 (the rev B ECO E3 on it), both unchanged from release
1.1. From one clean checkout of dc5886c, the grade (RG1), A0 (RA1) and B0
(RB1) each gave SIGNOFF PASS under the release bars with their records
compared, and the project's own checks and proofs of each passed on the same
layouts. The commits after dc5886c change records and documents only, no
input of a layout, a check or the sign-off.

``make signoff SIGNOFF_FLAGS=--release`` was not run as one target. Each of
its commands (the layouts, then for each part the release run, the own
checks and the proof) was run on its own on that checkout, so that no two
whole sign-offs shared the cores, and each passed as recorded below.

Rebuild
-------

A clean checkout of 6ac3558 into an empty build folder built the grade
(``make final PART=tfw_1g5`` at 8 threads, 12 minutes) and A0 with the ECO
(``make final eco`` at 8 threads, 16 minutes beside a sign-off run). All three
final DEFs equal those of the runs of record, byte for byte::

    build/tfw_1g5/results/asap7/tfw/base/6_final.def  sha256 825af3426be8baae...  (G4)
    build/flow/results/asap7/tfw/base/6_final.def     sha256 919820ce8e909a92...  (L13, release 1.1)
    build/eco/6_final.def                             sha256 792b2fdb1ea28fa8...  (E3, release 1.1)

The checkout then moved to dc5886c, which adds only SG4's record
(``runs/signoff.csv``) and run notes, so no input of any layout changed.

The grade (SG4 and RG1)
-----------------------

SG4 is ``signoff run --record -j 10 signoff/tfw_1g5.toml`` on that checkout
at 6ac3558: SIGNOFF PASS, 28 passed, in 55 minutes (``runs/speed_grade.rst``).

RG1 is ``signoff run --release -j 10 signoff/tfw_1g5.toml`` on the same
checkout at dc5886c, with SG4's record compared::

    PASS  electrical   13 of 13 items passed, 657 s
    PASS  slack        36 of 36 items passed, 671 s
    PASS  drc          3 of 3 items passed, 1991 s
    PASS  ir           2 of 2 items passed, 2063 s
    PASS  rtl          7 of 7 items passed, 2418 s
    PASS  sdc          22 of 22 items passed, 3090 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS tfw_1g5: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It ran 52 minutes at 10 cores, with nothing else running. On the same
checkout, ``make checks PART=tfw_1g5`` then passed: the four-state reset, 16
chains of 1,772 to 1,773 flops with 30,446 bits shifted through the placed
and the routed netlist, none wrong, SLVT 10.9% (16,567 of 152,125 cells) and
hold buffers 3.3% (9,575 buffers, 748.5 um2); and ``make equiv-final
PART=tfw_1g5`` proved the routed netlist equal to the grade's RTL, EQUIVALENT
at both steps. The placed utilization, 72.9% against the floorplan check's
72%, stays listed (``signoff/pending``).

A0 and B0
---------

Their DEFs are release 1.1's, byte for byte. Their sign-off inputs are not
all unchanged since release 1.1, though: the block's constraints take the
period from a variable that defaults to 709 ps (465f068), and the write-out
and the pack hold the grade's RTL under its define, which leaves A0's
netlist byte for byte but changes the source text that the bench, coverage
and mutant checks read. B0's whole sign-off B5 (cd54a1c) ran after the
constraint change and before the RTL change; A0 has had no whole sign-off
since release 1.1. Release 1.1's runs R3 and R4 therefore do not stand in for
this release, and A0 and B0 need their own release runs at this checkout.

RA1 is ``signoff run --release -j 10 signoff/tfw.toml`` on the same
checkout at dc5886c, with S12's record compared, and ran 57 minutes::

    PASS  electrical   13 of 13 items passed, 868 s
    PASS  slack        36 of 36 items passed, 891 s
    PASS  ir           2 of 2 items passed, 2107 s
    PASS  drc          3 of 3 items passed, 2256 s
    PASS  rtl          7 of 7 items passed, 2863 s
    PASS  sdc          22 of 22 items passed, 3430 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS tfw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make checks`` then passed on the same checkout: the four-state reset, 16
chains of 1,766 to 1,767 flops with 30,337 bits shifted through the placed
and the routed netlist, none wrong, SLVT 6.3% and hold buffers 2.2%; and
``make equiv-final`` proved L13's routed netlist equal to A0's RTL,
EQUIVALENT at both steps.

B0 (RB1)
--------

RB1 is ``signoff run --release -j 10 signoff/tfw_revb.toml`` on the same
checkout at dc5886c, with B5's record compared, and ran 47 minutes at 10
cores. The views (below) and B0's own checks and proof ran beside it at 4
threads each, one after the other::

    PASS  electrical   13 of 13 items passed, 795 s
    PASS  slack        36 of 36 items passed, 827 s
    PASS  frozen       6 of 6 items passed, 935 s
    PASS  drc          3 of 3 items passed, 2125 s
    PASS  ir           2 of 2 items passed, 2191 s
    PASS  rtl          7 of 7 items passed, 2537 s
    PASS  sdc          22 of 22 items passed, 2784 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS tfw_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

On the same checkout, each passed:

- ``make checks-revb``: registers and macros keep A0's places (30,141
  clocked cells and 26 macros), 16 chains with 30,337 bits shifted through
  the ECO's routed netlist, none wrong, SLVT 6.3% (7,873 of 125,625 cells),
  hold buffers 2.2% (5,692 buffers, 456.7 um2).
- ``make check-eco``: 207 of L13's 125,519 instances touched (0.165%: 132
  added, 48 resized, 27 moved), 280 nets routed again, pins and 32,961
  frozen cells unchanged, setup +8.25 ps at SS and hold +3.45 ps at FF in the
  flow's timing with 10 ps, worst slew 75.0 ps at SS, no router violation.
- ``make equiv-revb``: the two-step proof of the ECO's routed netlist
  against A0's RTL, EQUIVALENT at both steps (8 minutes at 4 threads).

Views
-----

``make views`` on the same checkout wrote the hand-off views of A0, B0 and
the grade and read each back, all passing, in 6 minutes at 4 threads
beside RB1. Their figures equal those in the integration notes: with a propagated clock and no tree in the wrapper, hold into the
block is -92.0 ps at FF for A0 and B0 and -92.7 ps for the grade; worst
setup slack of the netlist with its SPEF and SDC at SS is +7.8 ps (A0, B0)
and +5.0 ps (the grade). The abstract (LEF) is the same file for all three
parts, sha256 e1e054b8fdd01ea2... The GDS digests of this checkout are::

    A0   build/views/a0/tfw.gds        sha256 3c0fc99b6b65be6e...
    B0   build/views/b0/tfw.gds        sha256 6e49021e59a016b5...
    G4   build/views/tfw_1g5/tfw.gds   sha256 302118d5cb00e904...

A GDS carries the time it was written, so another build of the same DEF
gives another GDS digest: the grade's GDS of the working tree and that of
this checkout differ only in the dates of their library and cell records
(21,124,662 records each, compared with the dates left out). The DEF digests
above are the ones that a rebuild is held to.

Open
----

Nothing is open for A0 and B0. For the grade, ``signoff/pending`` lists one
own check, the placed utilization of 72.9% against the floorplan check's 72%.
The limits of what was checked (the DRC deck's sample of windows, no LVS deck
in the kit, typical-only views of the register files) are those of the
README.

Release 1.2
===========

Release 1.2 is to carry the 1.5 GHz grade ``tfw_1g5`` on layout G4 beside
A0 (layout L13) and B0 (the rev B ECO E3 on it), both unchanged from release
1.1. It is not complete: the grade (RG1) and A0 (RA1) have passed under
the release bars, and B0's release run at this checkout is still to be made
(see Open below).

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

It ran 52 minutes at 10 cores, with nothing else running. The own checks
and the two-step proof of the grade passed on the same DEF in the working
tree (``runs/speed_grade.rst``, Layout G4).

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
and the routed netlist, none wrong, SLVT 6.3% and hold buffers 2.2%.

Open
----

- B0's release run at dc5886c (``signoff run --release -j 10
  signoff/tfw_revb.toml``) with B5's record compared, followed by ``make
  checks-revb`` and ``make check-eco``.
- The views of G4 were written and read back in the working tree
  (``make views``), not from the release checkout.
- CI has not been measured again on this tree (README, CI).

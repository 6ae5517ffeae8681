Release 1.1
===========

Release 1.1 is commit 908e962: A0 is layout L13, with the RTL change for
the rate of strips of 13, 1, 1 and 1 components, and B0 is the rev B ECO E3
on it. Release 1.0 (its own release record) had released A0 of layout L10
only, since its B0 could not meet the 80 ps rule on the frozen clock tree.

A clean checkout of e45f60a into an empty build folder built L13 and the ECO
(``make final eco`` at 8 threads, 22 minutes beside a sign-off run). The
checkout then moved forward to the commits that changed the ECO's slew aim
(0e528b9) and the records, and ``make eco`` built E3 again. Both DEFs equal
those of the runs of record, byte for byte::

    build/flow/results/asap7/tfw/base/6_final.def  sha256 919820ce8e909a92...
    build/eco/6_final.def                          sha256 792b2fdb1ea28fa8...

The GDS of A0 differs from the one of the layout run only in the dates of its
1,914 structure records (a byte compare), so the DRC draws below, some of which
ran on the layout run's GDS, read the same shapes.

A0 (R3)
-------

R3 is ``signoff run --release -j 10 signoff/tfw.toml`` on that checkout at
1653ae9, which holds S12's record, followed by ``make checks``. It started at
02:29 and ended at 03:19 (49 minutes for the sign-off, beside two DRC draws).
While it ran, the checkout took the ECO and record commits, which change no
input of A0. The record check compared the figures of S12::

    PASS  slack        36 of 36 items passed, 768 s
    PASS  electrical   13 of 13 items passed, 735 s
    PASS  drc          3 of 3 items passed, 1958 s
    PASS  ir           2 of 2 items passed, 2185 s
    PASS  rtl          7 of 7 items passed, 2362 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS tfw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks of A0 passed after it: the four-state reset (two runs from X),
the scan shift through the placed and the routed netlist (16 chains of 1,766
to 1,767 flops, 30,337 bits, none wrong), SLVT share 6.3% and hold-buffer
area 2.2%.

B0 (B4 and R4)
--------------

B4 is ``signoff run --record -j 10 signoff/tfw_revb.toml`` on the same
checkout at 445e6a2, followed by ``make checks-revb`` and ``make check-eco``.
It started at 03:19 and the sign-off ended after 50 minutes::

    PASS  electrical   13 of 13 items passed, 612 s
    PASS  slack        36 of 36 items passed, 637 s
    PASS  frozen       6 of 6 items passed, 759 s
    PASS  drc          3 of 3 items passed, 2035 s
    SIGNOFF PASS tfw_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures were committed as 908e962, and the checkout moved there. The own
checks of B0 passed (frozen places of 30,141 clocked cells and 26 macros,
scan shift of 30,337 bits, SLVT share, hold-buffer area), and so did the ECO
check (206 of 125,519 instances touched). The two-step proof of ``make
equiv-revb`` passed on E3 in the layout run's folder.

R4 is ``signoff run --release -j 11 signoff/tfw_revb.toml`` on the checkout
at 908e962, followed by ``make checks-revb`` and ``make check-eco``. It
started at 04:13 and the sign-off ended after 46 minutes, with the record of
B4 compared::

    PASS  electrical   13 of 13 items passed, 760 s
    PASS  slack        36 of 36 items passed, 798 s
    PASS  frozen       6 of 6 items passed, 932 s
    PASS  drc          3 of 3 items passed, 1971 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS tfw_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks of B0 and the ECO check passed after it, as in B4. Every step
of ``make signoff`` has so passed on this checkout for both revisions, run
step by step rather than as one command so that the record of each revision
could be written and committed before its release run, except the proof of
``make equiv-revb``, which passed on the same E3 netlist in the layout run's
folder and was not run again here.

DRC on other draws
------------------

The deck of sign-off runs on 84 of the die's 416 windows. We ran it again
with ``signoff run --only drc --seed N`` on each GDS, each run in a folder of
its own:

========  ========  ===========  ===============================================
GDS       Seed      Time         Result
========  ========  ===========  ===============================================
A0        11        47 min       PASS, 47,885 markers in 14 rules that stock
                                 blocks break too, not judged
A0        12        34 min       PASS, 48,333 markers in 15 rules
A0        13        36 min       PASS, 48,062 markers in 14 rules
B0        11        53 min       PASS, 47,890 markers in 14 rules
B0        12        46 min       PASS, 48,321 markers in 15 rules
B0        13        48 min       PASS, 48,044 markers in 14 rules
========  ========  ===========  ===============================================

The draws ran at 2 or 3 cores beside the sign-off runs. The A0 draws read
the GDS of the layout run in the build folder of L13, and the B0 draws the
GDS of E3 in the clean checkout. A draw of the ECO E2, started before E3
replaced it, was stopped and is not counted.

No run folder names the windows that its deck read, but each keeps the clip
of every window, so ``scripts/drc_windows.py`` finds each window from the box
that the clip's cut and local layers share. Over the four folders of each
GDS, the default draw of the release run (R3, R4) and seeds 11 to 13, the
draws overlap::

    rel2-build/signoff/tfw        84 clips,  84 windows,  84 not read before
    closure-build/drc-tfw-11      84 clips,  84 windows,  68 not read before
    closure-build/drc-tfw-12      84 clips,  84 windows,  49 not read before
    closure-build/drc-tfw-13      84 clips,  84 windows,  39 not read before
    together 240 of 416 windows (57.7%)

B0's four folders give the same counts, draw by draw, so each GDS has been
read by the deck in 240 of its 416 windows, and 176 windows of each are
unread.

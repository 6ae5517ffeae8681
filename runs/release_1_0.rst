Release 1.0
===========

Release 1.0 is commit 8f0fe9f: A0 is layout L10 of the frozen RTL, and B0 is
the rev B ECO E1 on it. A clean checkout of 0e9a572 into an empty build
folder built L10 and E1 (``make final eco`` at 8 threads, 27 minutes beside
other runs) to the same DEFs as the runs of record, byte for byte::

    build/flow/results/asap7/tfw/base/6_final.def  sha256 0fe5364c67f9a7a4...
    build/eco/6_final.def                          sha256 9c06f69013854eff...

The checkout then moved to 8f0fe9f, which adds only the record of B2 and
documents, so no stage ran again, and ran ``make signoff
SIGNOFF_FLAGS=--release``: the sign-off of A0 with the release bars, the own
checks of A0, the sign-off of B0 with the release bars, its own checks, the
ECO check and the equivalence proof of B0.

A first try, on a clean checkout of 1145908 with the RTL change of layout
L11, gave the release flag together with ``--record``, which the sign-off
refuses (``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``); the records were then written by
runs of their own (S10 and B2), and the RTL change was taken out after S11.

A0 (R1)
-------

R1 is the A0 part of that run, started at 21:48 and ended at 22:39 (51
minutes, with DRC draws running beside it). Its figures equal S10's, and the
record check, which a release compares, passed::

    PASS  slack        36 of 36 items passed, 841 s
    PASS  drc          3 of 3 items passed, 1624 s
    PASS  ir           2 of 2 items passed, 1827 s
    PASS  rtl          7 of 7 items passed, 2058 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS tfw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks of A0 passed after it: the four-state reset (two runs from X),
the scan shift through the placed and the routed netlist (16 chains of 1,766
to 1,767 flops, 30,351 bits, none wrong), SLVT share 7.3% and hold-buffer
area 2.1%.

B0 (R2)
-------

R2 is the B0 part, started at 22:40. It had not ended when the work was
handed in at 23:16, so it has no verdict line. Its electrical check failed,
as the release bars count the listed clock slew (38 clock pins over 80 ps at
SS, 4 at TT and FF) as a failure, and every other check that had reported
passed::

    PASS  equiv        6 of 6 items passed, 688 s
    FAIL  electrical   7 of 13 items passed, 973 s
            fail slew/func/SS: 38 pins over; worst u_intake.gen_window_bank[0].u_window_bank.u_macro_clock_buffer/A 0.09921 ns (at most 0.08)
    PASS  slack        36 of 36 items passed, 1013 s
    PASS  frozen       6 of 6 items passed, 1146 s
    PASS  lvs          7 of 7 items passed, 1492 s
    PASS  gatesim      22 of 22 items passed, 1723 s
    PASS  drc          3 of 3 items passed, 2168 s

Not reported by then: power, ir, rtl, the constraint checks, goals and
record; the own checks of B0, the ECO check and its equivalence proof, which
``make signoff`` runs after it, did not run in R2. On E1 the ECO check and the
own checks of B0 passed before (``make check-eco``, ``make checks-revb``),
and the sign-off's equivalence checks passed in B2 and R2. The two-step proof
of ``make equiv-revb`` passed on the ECO of L11 in the first try and was not
run on E1.

The B0 part was started again on the same checkout at 23:50, as ``signoff
run --release -j 6 signoff/tfw_revb.toml`` followed by the rest of the
``make signoff`` recipe. It was stopped at 00:56, after 66 minutes, to free
the machine for the sign-off of layout L13, which mends the clock slew. By
then it had reported::

    FAIL  electrical   7 of 13 items passed, 1607 s
            fail slew/func/SS: 38 pins over; worst u_intake.gen_window_bank[0].u_window_bank.u_macro_clock_buffer/A 0.09921 ns (at most 0.08)
    PASS  slack        36 of 36 items passed, 1636 s
    PASS  power        3 of 3 items passed, 2396 s
    PASS  ir           2 of 2 items passed, 2974 s
    PASS  routing      5 of 5 items passed, 3221 s
    PASS  gatesim      22 of 22 items passed, 3510 s

with lock, placement, size, design, structure, bench, grid, coverage,
crossings, frozen, lvs, parasitics, corners, equiv and macros passing as
well. Not reported: drc, mutants, rtl, exceptions, constrained, clocks, sdc,
goals and record, and the own checks, ECO check and proof after it did not
run. B0 of 8f0fe9f is therefore not released: its release verdict can only
be a failure while the clock slew stays open.

DRC on other draws
------------------

The deck of sign-off runs on 84 of the die's 416 windows. We ran it again
with ``signoff run --only drc --seed N`` on the released GDS of each
revision, each run in a folder of its own:

========  ========  ===========  ===============================================
GDS       Seed      Time         Result
========  ========  ===========  ===============================================
A0        11        51 min       PASS, 56,997 markers in 13 rules that stock
                                 blocks break too, not judged
B0        11        32 min       PASS, 57,002 markers in 13 rules that stock
                                 blocks break too, not judged
========  ========  ===========  ===============================================

The A0 draw ran at 2 cores beside R1 and the B0 draw at 5 beside R2. The
other two draws of each GDS (seeds 12 and 13) were not run: at about half an
hour each they did not fit before the hand-in.


Revision B ECO
==============

Run E1 is ``make eco`` at 8 threads on a copy of layout L10 at commit
333b261, with the rev B constraints. It took 137 s after the A0 stages, in
two rounds, and left B0 in ``build/eco/6_final.*``. Sizing and repair order
are in the ECO sizing record.

Each round repairs slew, then setup and hold, routes the touched nets again
and extracts the whole block. The first round's repair met every data net on
estimated wires; extraction then found one net over the limit, which the second
round mended by resizing its driver::

    A0: setup 12.70 ps, hold 4.55 ps, data nets over the slew limit 39, clock nets 28
    Round 1: 24 buffers beside frozen registers
    round 1, repaired: setup 12.70 ps, hold 4.55 ps, data nets over the slew limit 0, clock nets 28
    Round 1: 382 nets touched, 322 wires taken up
    round 1, extracted: setup 12.76 ps, hold 3.89 ps, data nets over the slew limit 1, clock nets 28
    round 2, repaired: setup 12.76 ps, hold 3.89 ps, data nets over the slew limit 0, clock nets 28
    Round 2: 2 nets touched, 2 wires taken up
    round 2, extracted: setup 12.76 ps, hold 3.89 ps, data nets over the slew limit 0, clock nets 28
    Instances added 30, resized 16, moved 141

No endpoint failed hold with 10 ps of uncertainty, so the hold repair added
nothing. The 30 buffers (24 ``BUFx4``, 4 ``BUFx2``, 2 ``BUFx3``) all mend
slew, 24 of them beside the registers whose outputs they now drive.

What the ECO touched
--------------------

``make check-eco`` compares B0 with A0:

======================================  ==================================
Figure                                  B0 (E1 on L10)
======================================  ==================================
instances added                         30
instances resized                       16
instances moved                         141
instances removed                       0
touched                                 187 of 131,243, 0.14% (limit 4%)
nets new                                30
nets rerouted                           421, of them 5 clock nets
frozen cells (registers, clock cells,   33,907, none changed
macros)
pins                                    unchanged
router violations                       0
======================================  ==================================

Five clock nets are routed differently from A0, with their pins and
drivers unchanged. Why the router took them up was not traced.

Timing of B0
------------

From the ECO's own timing at every corner in both modes (``eco/corners.tcl``)
with the rev B constraints:

=========  ==============  ===========  =============================
Corner     Setup           Hold         Nets over 80 ps
=========  ==============  ===========  =============================
SS         +12.70 ps       +20.25 ps    0 data, 28 clock (95.2 ps)
TT         +99.22 ps       +11.28 ps    0 data, 1 clock (89.7 ps)
FF         +146.67 ps      +3.89 ps     0 data, 1 clock (88.9 ps)
=========  ==============  ===========  =============================

The clock nets are open, as the sizing record foresaw: the rev B rules freeze
the clock tree, and the nets' drivers are tree cells. Sign-off reads the same
nets pin by pin (``signoff/pending``).

Run E2 on layout L13
--------------------

Run E2 is ``make eco`` at 8 threads on layout L13 at commit 333b5c2, whose
register files take their clocks through larger buffers and halfway repeaters
built for rev B's 80 ps (``runs/register_file_clocks.rst``). One round met
every limit::

    A0: setup 7.76 ps, hold 3.45 ps, data nets over the slew limit 46, clock nets 0
    Round 1: 32 buffers beside frozen registers
    round 1, repaired: setup 7.76 ps, hold 3.45 ps, data nets over the slew limit 0, clock nets 0
    Round 1: 116 nets touched, 48 wires taken up
    round 1, extracted: setup 7.78 ps, hold 3.45 ps, data nets over the slew limit 0, clock nets 0
    Instances added 34, resized 13, moved 8

======================================  ==================================  ==================================
Figure                                  B0 (E1 on L10)                      B0 (E2 on L13)
======================================  ==================================  ==================================
instances added                         30                                  34 (32 ``BUFx4``, 2 ``BUFx2``)
instances resized                       16                                  13
instances moved                         141                                 8
touched                                 187 of 131,243, 0.14%               55 of 125,519, 0.04%
nets new, rerouted                      30, 421 (5 clock nets)              34, 70 (no clock net)
frozen cells, none changed              33,907                              32,961
clock nets over 80 ps at SS             28 (worst 95.2 ps)                  0
worst setup at SS, hold at FF           +12.70 ps, +3.89 ps                 +8.25 ps, +3.45 ps
router violations                       0                                   0
======================================  ==================================  ==================================

The worst clock pin of B0 reads under 70 ps at every corner in the same
timing, and the worst data net 79.97 ps at SS, which slew repair without a
margin leaves just under the limit as it did on E1.

The rev B sign-off run B3 on E2 was stopped after 2,266 s, with every check
that had reported passing except electrical, which read three data pins over
the limit at SS in each mode::

    OPEN  electrical   11 of 13 items passed, 836 s
            fail slew/func/SS: 3 pins over; worst rebuffer28596/A 0.08222 ns (at most 0.08), u_config.schedule_vertex[127]$_DFF_P_/SI 0.08221 ns (at most 0.08)

The ECO's own timing had read 79.26 ps on the same pins, so sign-off reads
such nets 3.7% slower. No clock pin was over. The verdict showed OPEN only
because the old pending row for the clock pins matched the item by its key.

Run E3 on layout L13
--------------------

E3 repairs every net to 75 ps in the ECO session (``ECO_SLEW_AIM``), which
leaves 6% for the difference. It took two rounds::

    A0: setup 7.76 ps, hold 3.45 ps, data nets over the slew limit 166, clock nets 0
    Round 1: 116 buffers beside frozen registers
    round 1, extracted: setup 7.77 ps, hold 3.46 ps, data nets over the slew limit 1, clock nets 0
    Round 2: 1 buffers beside frozen registers
    round 2, extracted: setup 7.77 ps, hold 3.46 ps, data nets over the slew limit 0, clock nets 0
    Instances added 132, resized 48, moved 26

======================================  ==================================
Figure                                  B0 (E3 on L13)
======================================  ==================================
instances added                         132 (117 ``BUFx4``, 10 ``BUFx2``,
                                        5 ``BUFx3``)
instances resized                       48
instances moved                         27 (one of them also resized)
touched                                 207 of 125,519, 0.165% (limit 4%)
nets new, rerouted                      132, 280 (1 clock net, pins
                                        unchanged)
frozen cells, none changed              32,961
worst slew at SS, FF, TT                75.01, 58.23, 59.75 ps
worst setup at SS, hold at FF           +8.25 ps, +3.45 ps
router violations                       0
======================================  ==================================

A clean checkout built E3 to the same DEF (digest 792b2fdb1ea28fa8).

The whole rev B sign-off of E3, run B4 from the clean checkout of release
1.1, gave SIGNOFF PASS with 29 checks. Its electrical check read no pin over
80 ps at any corner, with the worst at 78.9 ps on the output port
``axi_awsize[1]`` at SS, and its setup and hold were +9.2 ps and +4.0 ps with
10 ps of hold uncertainty. The two-step proof of ``make equiv-revb`` passed on
E3 (8 minutes 42 seconds at 4 threads).

ECO share
---------

Sign-off's share sums the cells added, removed, resized and moved, and B4 read
0.1577%, 207 over A0's 131,243 instances of layout L10. The own check had
counted 206 over L13's 125,519. Comparing the two lists of E3 found the one
cell that only sign-off counted, ``rebuffer25766``, which the ECO resized from
``INVx1`` to ``INVx2`` and moved by one row; the check took a resized cell as
not moved. Both now count by one rule on the pair of L13 and E3 DEFs: a cell
counts under each of added, removed, resized and moved that is true of it,
and the base is L13's 125,519 instances without filler, decap and tap cells,
as ``make check-eco`` prints it (the goal in ``signoff/tfw_revb.toml`` names
the same figure). Both give 207 touched, 0.165%, and B5, the whole rev B
sign-off recorded again at cd54a1c from a clean checkout, gave SIGNOFF PASS
with ``eco_touched_pct`` at 0.164915.

E4 on layout L14
----------------

The RTL changes of the port faults record moved A0 to layout L14, and the
ECO script ran on L14's routed database unchanged. Two rounds repaired it::

    round 1, repaired: setup 14.57 ps, hold 4.59 ps, data nets over the slew limit 0, clock nets 0
    round 1, extracted: setup 14.59 ps, hold 4.60 ps, data nets over the slew limit 2, clock nets 0
    round 2, extracted: setup 14.59 ps, hold 4.60 ps, data nets over the slew limit 0, clock nets 0
    Instances added 143, resized 79, moved 25

``make check-eco`` counts 143 added, 79 resized and 28 moved over L14's
126,040 instances, 250 touched or 0.198%, with the frozen cells, pins and
clock nets unchanged and no router violation; three of the moved cells were
also resized, which the script's own line counts once. The whole rev B
sign-off B6 read ``eco_touched_pct`` 0.198, no pin over 80 ps (worst 79.0 ps
on ``axi_awsize[1]`` at SS), +19.4 ps of setup and +4.6 ps of hold with 10 ps
of uncertainty, and gave SIGNOFF OPEN on the items that ``signoff/pending``
lists for every part. ``make equiv-revb`` proved E4 equal to the RTL in both
steps, and ``make checks-revb`` passed. E4's DEF digest begins
0ab1d154bf8efe6c. E3 builds from commit 48666b8.

E5 on L15 and E6 on L17
-----------------------

The burst choice changes moved A0 to layout L15 and then, with the half
bursts and the row end straps, to L17. The ECO script ran unchanged on each
routed database. E5 on L15 touched 117 instances (64 added, 45 resized,
8 moved, 0.092% of 126,650) and was not signed off, because L15 failed its
static drop. E6 on L17 took two rounds::

    round 1, repaired: setup 9.99 ps, hold 4.68 ps, data nets over the slew limit 0, clock nets 1
    round 1, extracted: setup 10.01 ps, hold 4.65 ps, data nets over the slew limit 6, clock nets 1
    round 2, extracted: setup 10.01 ps, hold 4.65 ps, data nets over the slew limit 0, clock nets 1
    Instances added 328, resized 208, moved 25

The clock net counted there is over the ECO's own aim below 80 ps, not over
the limit; the clock tree is frozen. ``make check-eco`` counts 328 added,
208 resized and 32 moved over L17's 126,557 instances, 568 touched or
0.449%, with the frozen cells, pins and clock nets unchanged and no router
violation. Before the first round, 477 data nets of L17 are over the ECO's
aim of 75 ps, against 101 on L15, and the larger count follows them. The whole rev B sign-off B8 read
``eco_touched_pct`` 0.449, no pin over 80 ps (worst 78.2 ps on
``axi_awsize[1]`` at SS), +12.2 ps of setup and +4.2 ps of hold with 10 ps
of uncertainty, and gave SIGNOFF PASS with 29 checks passing. B9, the same
run with the ports bench's queue cases as an extra bench, gave the same
figures and PASS, with 30 of 30 mutants caught where B8 caught 28. ``make
equiv-revb`` proved E6 equal to the RTL in both steps, and ``make
checks-revb`` passed (30,528 scan bits, none wrong). E6's DEF digest begins
4ca00927fa056275. E4 builds from commit 2157cf1.

E7 on L18 and E8 on L19
-----------------------

The bursts by kilobyte, deadline and age moved A0 to layout L18, and the
port buffers after the tree then to L19. E7 on L18 ran the ECO script
unchanged and touched 212 instances (120 added, 42 resized, 50 moved,
0.167% of 127,167), in two rounds. It was not signed off, because L18
failed sign-off's port check (run table).

On L19 every input port's net is held from the tree on. The unchanged
script then left ``scan_en`` at 82.2 ps against 80 ps after three rounds,
because slew repair could put no buffer on the held port net. From 40e6c9b
the ECO releases the input port nets before its repair. E8 then took one
round::

    A0: setup 5.51 ps, hold 5.11 ps, data nets over the slew limit 176, clock nets 1
    round 1, repaired: setup 5.51 ps, hold 5.11 ps, data nets over the slew limit 0, clock nets 1
    round 1, extracted: setup 5.59 ps, hold 5.11 ps, data nets over the slew limit 0, clock nets 1
    Instances added 134, resized 54, moved 58

As on L17, the clock net counted there is over the ECO's own aim, not over
the limit. ``make check-eco`` counts 134 added, 54 resized and 60 moved
over L19's 127,146 instances, 248 touched or 0.195%, with the frozen cells,
pins and clock nets unchanged, no slew over 80 ps (worst 76.7 ps at SS) and
no router violation. The whole rev B sign-off B10 read ``eco_touched_pct``
0.195, no pin over 80 ps (worst 79.0 ps on ``axi_awsize[1]`` at SS), +17.4 ps
of setup and +4.6 ps of hold with 10 ps of uncertainty, and gave SIGNOFF
PASS with 29 checks passing. ``make equiv-revb`` proved E8 equal to the RTL
in both steps, and ``make checks-revb`` passed (30,620 scan bits, none
wrong). E8's DEF digest begins eed0161598958e46. L17 and E6 build from commit
4493bec, and L18 and E7 from 4542678.

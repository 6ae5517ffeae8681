Revision B: sizing the ECO
==========================

B0 signs off with 10 ps of hold uncertainty and an 80 ps transition limit
(``constraints/tfw_revb.sdc``), and the ECO may touch at most 4% of A0's
instances. Before the first ECO run we timed the routed A0 databases against
these rules with ``make eco-sizing``. It runs ``eco/corners.tcl`` once for
each mode, with SS, FF and TT loaded and the extracted SPEF read for each
corner before the SDC, as sign-off reads them, and lists every failing
endpoint and every net over the limit with its driver.

On L9 this timing reads the worst hold at FF as +2.72 ps with 10 ps of
uncertainty, where sign-off run S8 read +7.9 ps with 5 ps, that is +2.9 ps.
Its worst transition at SS is 101.3 ps against S8's 100.2 ps. Both figures
are within about 1% of sign-off and on the safe side.

Nets over 80 ps
---------------

A net counts once, at the worst of its pins. Clock nets are counted apart,
because the clock tree is frozen.

======  ==========  =======  ==========  ================  ===========  ===========
Layout  Mode        Corner   Data nets   of them from a    Clock nets   Worst data
                                         register                       net (ps)
======  ==========  =======  ==========  ================  ===========  ===========
L9      func        SS       79          53                27           101.3
L9      scan_shift  SS       81          53                27           101.3
L9      both        FF, TT   0           0                 0            under 80
L10     func        SS       39          24                28           92.9
L10     scan_shift  SS       39          24                28           92.9
L10     both        FF, TT   0           0                 1            under 80
======  ==========  =======  ==========  ================  ===========  ===========

Every data net has a driver of its own, so no two of them share a driver, and
none shares one with a hold endpoint, since no endpoint fails hold. Most of
the registers that drive them are ``SDFHx1`` cells in the queue and pack
channels whose output alone rises in about 66 ps at SS, so a few micrometres
of wire take them over the limit. The rest are small inverters and buffers
left by A0's repairs (``rebuffer*``, ``INVx1``).

The clock nets are the 26 register file clock nets (a ``BUFx8`` into the two
clock pins of one macro, 87.7 to 91.9 ps at SS on L9 and 88.3 to 90.3 ps on
L10) and one or two nets of the
upper tree: ``clknet_3_5_0_gpu_clk`` at 88.5 ps on L9, and on L10
``clknet_2_0_0_gpu_clk`` at 95.2 ps (SS), 88.9 ps (FF) and 89.7 ps (TT) and
``clknet_2_1_0_gpu_clk`` at 83.8 ps (SS). On FF and TT no data net comes
near the limit: the worst pins there are the inputs of the register file
clock buffers, 76.6 ps at FF and 79.3 ps at TT on L9.

Hold with 10 ps
---------------

==========  ======  ==========  ==========  ==========  ==========
Layout      Mode    SS failing  SS worst    FF failing  FF worst
==========  ======  ==========  ==========  ==========  ==========
L9          both    0           +17.88 ps   0           +2.72 ps
L10         both    0           +20.24 ps   0           +4.55 ps
==========  ======  ==========  ==========  ==========  ==========

The hold margin of A0's repair already holds 5 ps for revision B (layout
notes, hold margin), so no endpoint fails. On L9 in ``func``, 1 endpoint lies
under +3 ps, 10 under +5 ps and 1,109 under +10 ps at FF. Setup at SS is +7.60 ps
on L9 and +12.70 ps on L10, in ``func``.

Budget and repair order
-----------------------

The budget is counted on the A0 netlist without filler, tap and decap cells,
with the 26 macros: N = 133,255 on L9 and 131,243 on L10, so 4% is 5,330 and
5,249 instances. The data nets need at most one resized driver or one buffer
each, so the slew repair should touch about 80 instances on L9 and 40 on L10,
under 0.1%, and the hold repair only what the slew repair speeds up.

We therefore repair in this order:

1. Slew, by resizing the driver where that is enough (one instance) and by a
   buffer otherwise (one more). A register may not be resized, so its net
   gets a buffer beside it.
2. Setup, only on paths that the new buffers lengthen, by sizing alone.
3. Hold, at the endpoints under the margin only, by buffers.

The 27 or 28 clock nets cannot be repaired under these rules: their drivers
are tree cells and no clock net may take a buffer. ``clkbuf_2_0_0_gpu_clk``
is already the largest clock buffer (``BUFx16f``). On L10 we tried the
register file clock buffers as ``BUFx12f`` in a scratch session, outside the
ECO: their larger inputs took the upper tree nets that feed them to 131 ps at
SS and 128 ps at TT. Meeting 80 ps on the clock needs the tree itself to
change, which the frozen clock tree does not allow, so these nets stay open
(run record of the ECO).

Margins
-------

The ECO times and repairs against A0's extracted parasitics. Nets that it
changes are estimated until the end of each round, when the touched nets are
routed again and the whole block is extracted, and a round that still finds
a miss starts another. The margins therefore only have to cover the step from
estimate to extraction within a round and from the flow's timing to
sign-off's:

- Hold: 3 ps. A0's records give 1.4 ps from estimated to extracted wires on
  short paths (L9: +10.2 ps at global route, +8.8 ps extracted) and 0.9 ps
  from the flow's final report to sign-off (+8.8 to +7.9 ps). The sum is
  2.3 ps, rounded up to 3 ps.
- Setup: 3 ps, by the same reasoning. No path that the ECO touched came
  within it on either layout, so setup repair changed nothing.
- Slew: none. Our timing reads the worst net 1.1 ps above sign-off, and the
  extraction at the end of each round catches any net that the estimate put
  under the limit. A margin also made the repair buffer register outputs
  that already met the limit, and in a full queue channel the buffer landed
  at the channel's mouth, 16 to 20 um from the register, which made the net
  worse than before (run record of the ECO).

Register file clocks
====================

Each register file is hung on the clock tree through a buffer of its own,
placed at the level of the clock path that clocks it about 50 ps ahead of the
registers that feed it. The first version walked the path from the leaf up and
stopped at the first level where the lead at the fast corner reached 50 ps and
every input of the macro met hold with the 10 ps margin.

On the first run five macros walked past their right level up to the clock
port, 8 and 9 levels above the leaf, and the repair hook reported a negative
hold there::

    Register file u_intake.gen_window_bank\[0\]...: 82 registers, 9 levels above the leaf,
        lead 102.5 ps (fast) 142.2 ps (slow), input hold -41.7 ps
    Register file u_queue.gen_queue_bank\[1\].gen_queue_slice\[0\]...: 271 registers,
        8 levels above the leaf, lead 150.5 ps (fast) 223.2 ps (slow), input hold -96.4 ps

A full path report at the same level showed the worst hold into the first of
these as +96.2 ps. The hook took the pin property of worst hold slack over all
inputs of the macro, the two clock pins included, and on a clock pin that
property is not a hold check of the macro. Bank 0 also never reached 50 ps
exactly, since its levels gave 44.2, 46.3 and then 98.1 ps of lead.

The hook now leaves the clock pins out, tries every level up to 30 ps past the
aim, and keeps the level whose lead is nearest 50 ps among those where hold is
met.

====================================  ==============  ==============
Placement wires, after the tree       First version   Nearest level
====================================  ==============  ==============
levels above the leaf                 4 to 9          4 to 6
lead at the fast corner               39 to 151 ps    30 to 58 ps
lead at the slow corner               72 to 223 ps    63 to 101 ps
worst input hold before repair        read wrongly    19.1 ps
====================================  ==============  ==============

On the routed and extracted database the leads over the mean register arrival
are 33 to 75 ps at the fast corner, and three of the 3,744 register file inputs
are driven by hold buffers that global-route repair put on nets shared with
other registers.

Slew aim
--------

The first whole sign-off run (S1, on layout L1) failed the 120 ps slew limit
at 16 pins at SS, every one of them but one the input of a register file's
clock buffer::

    u_replay.gen_replay_ram[1].u_replay_ram.u_macro_clock/A  0.120000  0.158522  -0.038522 (VIOLATED)
    u_intake.gen_window_bank[1].u_window_bank.u_macro_clock/A 0.120000  0.156641  -0.036641 (VIOLATED)
    clkbuf_3_0_0_gpu_clk/A                                   0.120000  0.125732  -0.005732 (VIOLATED)

Eleven register files had chosen the same level, ``clknet_2_0_0_gpu_clk``,
whose ``BUFx16f`` then drove six tree buffers and eleven ``BUFx8`` at 21 to
37 um each. A level is now taken only while the slew at the buffer's input
stays within 90 ps at SS on placement wires (``CTS_MACRO_SLEW``). The macros
are hung one after another, so each check sees the buffers already on that
net. A first try placed the buffer next to the tapped net's driver instead,
to keep the long wire off the shared net. The lead then went negative at most
levels, down to -209 ps, because one ``BUFx8`` was slow to drive the long
wire to the macro, and that was dropped.

===========================================  ============  ============
                                             L1            L3
===========================================  ============  ============
lead at the fast corner, clock tree stage    33 to 94 ps   28 to 86 ps
worst input hold, clock tree stage           11.6 ps       11.7 ps
worst buffer input slew at SS, sign-off      158.5 ps      under 120 ps
===========================================  ============  ============

The clock tree figures come from the tree step's log of each layout, the
slews from sign-off runs S1 and S2. On the final database of L3 the leads are
18 to 74 ps at the fast corner and the worst register file input hold is
17.9 ps, with no hold buffer in front of any register file.

Rev B slew
----------

Rev B keeps the A0 tree and holds every net to 80 ps. On the ECO of L10 the
sign-off run B2 read 83 to 90.5 ps at the outputs of the 26 ``BUFx8`` and up
to 99.2 ps at the inputs of the window banks' buffers, which hang on the upper
tree net ``clknet_2_0_0_gpu_clk`` through wires of 30 um and more. The flow's
timer read 95.2 ps at the worst of those inputs, so sign-off reads about 4 ps
more on such a wire. We took three steps, each on the RTL of attempt 2 of the
rate record and judged after ``make eco`` on the rev B ECO's own timing.

- L12: ``BUFx12f`` beside each macro and an aim of 65 ps. No level of a window
  bank met the aim with hold, because the larger buffer loads the tree net
  more (bank 1: 54.7 ps at level 2 with 2.2 ps of hold, 71.0 ps at level 3).
  The least slew was taken, and the worst clock pin of B0 read 76.1 ps at SS,
  too close to the limit. The same run also tried each buffer where the path
  meets the tapped net, which drove the macro pins at 195 to 693 ps, as the
  ``BUFx8`` had in the first try above, so that form went out again.
- L13: a ``BUFx8`` repeater halfway between the tapped net and the macro's
  buffer, tried at each level beside the direct feed. It takes half the long
  wire off the tree net. Bank 1 now takes level 5 through a repeater at
  63.3 ps and 44.2 ps of lead.

==========================================  ============  ============  ============
                                            L10 (E1)      L12           L13
==========================================  ============  ============  ============
register files fed through a repeater       0             0             20
lead at the fast corner, final database     15 to 114 ps  19 to 119 ps  19 to 65 ps
register skew at SS, final database         37.3 ps       74.9 ps       42.8 ps
worst clock pin slew of B0 at SS, flow      95.2 ps       76.1 ps       under 70 ps
==========================================  ============  ============  ============

The register skew of L12 came from the tree nets that the larger buffers
loaded; with the repeaters the tree keeps its own balance. The L12 figures
come from a run with the settings of 1fb2752 but the buffer beside the macro
only, made before that commit. The run of 1fb2752 chose the place beside the macro for every
register file and gave the same slack after the tree and at global route,
and it was not taken through the ECO.

First whole sign-off runs
=========================

The first routed layouts of the full block were signed off whole, in both
modes, to give every check a first figure. Each run took about 25 to 32
minutes on this machine.

S1, on layout L1
----------------

S1 ended in FAIL with 18 checks passed. Seven checks could not read the
netlist that sign-off writes from the DEF::

    ERROR rtl  error run: yosys exited with 1: ...final.v:473220: ERROR: Cannot add cell
        `\scan_en_tree_0_0' because a signal with the same name was already created

The scan enable tree of the clock tree hook gave each buffer and the net it
drives the same name, and so did the register file clock buffers. They now
have names of their own (c274995). The parasitics check failed on the same
nets.

The slew check failed at 16 pins, all on the clock net that eleven register
file buffers had tapped (``runs/register_file_clocks.rst``), and the drawn
layout broke two rules that stock blocks do not break::

    fail rule/M6.W.2: 142 of 'Max. vertical width of M6 : 640nm'
    fail rule/V7.M7.EN.1: 26 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'

The M6.W.2 markers were 0.054 x 1.536 um, one at every crossing of a core M5
strap with an M8 strap, where the via stack stood on a piece of M6 as tall as
the 1.6 um strap. The core stacks were cut to four rows of cuts, as the
macro stacks already were (a5bb91d). The V7 enclosure markers lay on the
same 5.4 um grid of core straps, at the ends of the stacks, and S2 found
none.

S2, on layout L3
----------------

S2 ended in FAIL with 26 checks passed, at commit 21f7ee7 with the layout of
L3::

    FAIL  structure    4 of 6 items passed
            fail constant_output: 12 constant outputs not listed under [[allow]] ...
            fail unread_input: 8 unread inputs not listed under [[allow]] ...
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 6.0522 % (at most 3), 38.1 mV at u_queue.gen_queue_bank[0]...u_macro
            fail drop/VSS: 5.1754 % (at most 3), 32.6 mV at u_queue.gen_queue_bank[1]...u_macro

The constant outputs are the AXI address attributes that every burst shares,
and the unread inputs are topology bits 47:40, which no word type or register
uses. Both are listed with their reasons in the sign-off configuration.

The drop is worst at the queue macros. Sign-off took 330 mW, of which 254 mW
are the 26 register files: each gets the 2 mW of the limits on top of what
its Liberty view gives for the two clock pins at 1.41 GHz (about 7.8 mW on
average). The
register files' current reaches their M4 bars through 0.12 um M5 straps and
stacks of four cuts (about 7 ohms a stack with the kit's via resistances),
and the stacks of the core grid had also just been cut to four rows. The
stacks went to seven rows (0.52 um of M6, inside the 0.64 um rule), and the
macro straps to 0.24 um, which gives three columns of cuts a stack.

=========================  ==========  ==========
                           S1          S2
=========================  ==========  ==========
checks passed              18          26
worst setup slack (SS)     n/a         +15.4 ps
worst hold slack (FF)      n/a         +9.0 ps
slew misses (SS)           16          0
DRC rules over stock       2           0
IR drop, VDD               n/a         6.05%
power                      n/a         330 mW
=========================  ==========  ==========

The deck ran on 84 of the die's 416 windows in both runs, as sign-off draws
them, so the other windows were not checked.

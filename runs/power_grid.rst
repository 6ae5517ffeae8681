Power grid: static drop at SS
=============================

The first sign-off run with a readable netlist (S2, layout L3) failed the
static drop limit of 3% per rail::

    fail drop/VDD: 6.0522 % (at most 3), 38.1 mV at u_queue.gen_queue_bank[0].gen_queue_slice[5]...u_macro
    fail drop/VSS: 5.1754 % (at most 3), 32.6 mV at u_queue.gen_queue_bank[1].gen_queue_slice[6]...u_macro

Sign-off took 330 mW at SS, and 254 mW of it in the 26 register files. Each
register file gets the 2 mW of the limits on top of what its Liberty view
gives for the internal energy of its two clock pins at 1.41 GHz (about
7.8 mW on average), so the analysis draws 9.8 mW a macro where the specification assumes 2 mW.
We took that figure as it stands and sized the grid for it. Each step below
was one layout and one whole sign-off run, and each took the place of the
worst drop of the run before:

- L4: the stacks from M5 to M8 had just been cut to four rows for the M6
  width rule, about 7 ohms a stack with the kit's via resistances. They went
  to seven rows, still inside the rule, and the straps over the register
  files from 0.12 to 0.216 um, which gives those stacks three columns of
  cuts. The worst drop moved off the macros to cells in the channels.
- L5: the worst VDD cell stood in a channel between two macro pairs, where
  the core M5 straps, 10.8 um apart for each net, left rows without a strap.
  The straps went to 5.4 um.
- L6: the worst cell then stood in a piece of row 0.43 um wide between two
  macros standing back to back, 636 such pieces in all, which no strap
  reaches. Rows under 2 um are removed after the taps. The band along the
  north edge, above the macros, still read 19 to 22 mV, which is the M8 and
  M9 mesh carrying the macros' current, so M8 went from 1.6 to 2.0 um (its
  widest) and M9 from a strap of each net every 21.6 um to every 10.8 um.

======  ========  ==========  ==========  =====================================
Layout  Run       VDD drop    VSS drop    worst place
======  ========  ==========  ==========  =====================================
L3      S2        6.05%       5.18%       queue macros
L4      S3        4.15%       3.07%       channel cell at (177.6, 142.3)
L5      S4        3.73%       2.76%       row piece at (177.6, 147.2)
L6      S5        3.25%       2.04%       channel top at (135.2, 148.8)
L7      S6        3.71%       1.95%       channel top at (159.7, 148.8)
L8      S7        3.79%       within 3%   clock buffer at (159.4, 148.2)
L9      S8        3.79%       1.97%       clock buffer at (159.4, 148.2)
L10     P10       2.27%       2.23%       VDD: buffer at (159.2, 119.1);
                                          VSS: register file clock buffer
                                          at (165.5, 148.0)
======  ========  ==========  ==========  =====================================

After L6 the worst cells stand at the north ends of the channels between the
queue register files, where each channel's registers and register file clock
buffers meet the edge of the core. L7 to L9 changed only the clock gates
and repair, and are listed for their figures, which show
how far the drop moves between layouts of the same grid. Every figure is
sign-off's, with its stated supplies fed over the M9 pin shapes. The drop at
the specification's 2 mW a register file was not run, so the margin that the
Liberty figure adds is not measured.

North edge of the mesh
----------------------

The current and voltage files of S8 put the worst VDD cell, a clock buffer at
(159.4, 148.2), at the north end of the channel between queue slices 2 and 3.
With 10.8 um straps from an offset of 2.0 um, the last VDD strap on M8 was
centered at y = 139.16 um, so its top edge lay 9.7 um below the core's north
edge at 149.85 um, while VSS had a strap up to 145.56 um. The rows above
139 um drew their VDD current up the channel's M5 strap:

===============================================  ==========
Part of the path to the worst cell (S8)          drop
===============================================  ==========
M9 and M8 mesh to the last VDD strap             about 5 mV
M5 strap from that strap to the north rows       11.2 mV
M1 and M2 rails along the row to the cell        about 7 mV
total                                            23.9 mV
===============================================  ==========

The channel's other VDD strap on M5 stands inside the 1.5 um row halo of the
macro and is trimmed at the last M8 strap, so it does not help. Below
y = 140 um the worst VDD cell read 12.3 mV (1.95%) and the worst VSS cell
12.4 mV, so only the band along the north edge was over the limit.

The M8 pitch is now derived from the core height in ``flow/pdn.tcl`` (derived
in the layout notes, power grid), so that a strap of each net stands 1 um
inside both core edges: 10.64 um, VSS first at 3.16 to 5.16 um and VDD last at
146.8 to 148.8 um. A second strap script that added one VDD strap at the
north edge alone was tried first and made no strap. Layout L10 is the layout
of that grid, and P10 is one ``signoff run --only power,ir`` on it::

    pass drop/VDD: 2.2678 % (at most 3), 14.3 mV at rebuffer16457 (159.192, 119.07)
    pass drop/VSS: 2.2333 % (at most 3), 14.1 mV at ...gen_queue_slice[3].u_queue_slice.u_macro_clock_buffer (165.51, 147.96)
    power_mw=334.97

The worst VDD cell moved off the north edge into the middle of the same
channel, and both rails now stand at about 14 mV. The figures still draw
9.8 mW from each register file on average (253.9 mW over 26 in S10), about
7.8 mW from its Liberty view and the 2 mW of the limits on top, which is more than the 2 mW that the specification
assumes, so the pass covers the specification's case. The limit itself is
not eased. The whole run S9 on L10 follows in the run table.

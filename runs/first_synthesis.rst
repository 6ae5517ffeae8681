First synthesis and the pack lane count
=======================================

The first synthesis of the full RTL was made at commit 8760e07 with the
project's synthesis script at the slow corner (LVT, RVT and SLVT cells,
registers kept under their RTL names), once for each lane count. ``LANES`` is
a local parameter of the top, and the other counts were built from copies of
the RTL with only that line changed.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - registers
     - cell area (um2, macros included)
     - estimated slack at 709 ps
   * - 16
     - 87,031
     - 27,821
     - 20,793
     - +8 ps
   * - 14
     - 85,422
     - 27,486
     - 20,501
     - +5 ps
   * - 12
     - 83,369
     - 27,061
     - 20,148
     - -2 ps
   * - 10
     - 80,051
     - 26,637
     - 19,711
     - 0 ps
   * - 8
     - 76,765
     - 26,208
     - 19,240
     - +1 ps

All five are below the sign-off command's capacity of about 110,000 cells on
this machine, and far below the size limit (1.5 times the 160,000-cell
setting), so no reduction was needed before layout.

Lane count
----------

The pack reads a primitive in steps of eight window words. At 16 lanes a step
takes one cycle. Below 16 lanes a step takes two passes, so 10, 12 and 14
lanes move no more words a cycle than 8 lanes do, and reach the same rate:
6 cycles a triangle at 16 components against the formula's 5 and 4. Their
extra lanes carry no work. The counts that the lanes really choose between are
therefore 16 (87,031 cells, 7,031 above the plan's 80,000) and 8 (76,765,
3,235 below).

We keep 16 lanes. Eight lanes would be nearer the planned count, but halving
the lanes takes only 12% of the cells, because most of the block is registers
that do not scale with the lanes (queue entries, collecting and pending
registers, window port and compaction stages), and it doubles the cycles per
triangle, which would miss the specification's rate of one triangle every
three cycles at 16 components. The count at 16 lanes is 9% above the plan and
well inside every limit.

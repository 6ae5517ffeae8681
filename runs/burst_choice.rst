Write-out burst choice: strips of 13, 1, 1 and 1
================================================

After W stopped waiting for the AW handshake and the queue took two entries
of a buffer a cycle, strips of 16 components split 13, 1, 1 and 1 over the
four buffers (strides 52, 4, 4 and 4) still took 3.105 cycles a triangle
against 3.0, in the bench run ``test=pressure,seed=11`` and in the ports
bench case ``rates_split``. W has exactly 3.0 blocks a triangle to write
there, 2.4375 for buffer 0 and 0.1875 for each other buffer, so it must be
busy on every cycle.

Cause
-----

We traced the write-out cycle by cycle in Verilator over the window of the
``rates_split`` case (cycles 1850 to 6711). W was busy on 96.7% of them and
AWREADY and WREADY never fell. The pattern repeats every 265 cycles against
256. The three one-component buffers finish their 16-beat bursts within four
cycles of each other, once a period, and the address order was then 1, 0, 0,
0, 2, 0, 0, 0, 3 followed by seven bursts of buffer 0 alone::

    cycle   AW id  allocated (buffer 0)  held
     3129     1         18                 0
     3193     2         22                 0
     3209     0         31                 0    three cycles at 32 entries
     3257     3         23                 0
     3273     0         32                 1    four cycles at 32 entries
     3322     0         23                 0
     3342     0         20                 0    W idles 2, 4 and 3 cycles
                                                 after the next three bursts

Buffer 0 fills at 0.8125 entries a cycle, so W runs dry after the last three
of those seven bursts, 9 cycles a period. The one-component bursts went too
early because buffer 0's next burst missed the choice. At cycle 3192, for
example, its sixteenth entry was counted as written at 3191, but the builder
took it at 3192 and closed the burst a cycle later, so buffer 2 was chosen
with buffer 0 ready two cycles after. Each early burst then filled buffer 0's
queue while W carried it, and the pack was held 7 cycles a period.

Change
------

- The builder finishes a burst in the cycle in which it takes the sixteenth
  adjacent entry, a cycle before the close did.
- The ranking keeps the buffer of the last burst first while it has a burst
  ready. A buffer with 28 or more written entries not yet read still goes
  first, and the rest is ranked as before. The last buffer is read from the
  order list, so the AW registers drive no more loads.

The ranking is still a register, and neither change adds logic to the AW
choice or to W valid. Buffer 0 now keeps W until its next burst is not ready
in time, and the one-component bursts fill those gaps one at a time. The
address order in each period is now 1, three bursts of buffer 0, 2, four of
buffer 0, 3 and five of buffer 0. The period is 260 cycles and W is busy on
98.5% of the window. It idles 4 cycles a period, 3 of them when buffers 1 to
3 finish their bursts just after a choice that found nothing ready. The pack
is held 4 cycles a period at 32 entries of buffer 0, 3 of them after buffer
2's burst, which still follows only three of buffer 0's, because buffer 0's
fourth burst misses the choice by a cycle.

Results
-------

``make bench THREADS=2``, the same with ``PART=tfw_1g5``, and ``make
bench-ports THREADS=2``. The figures are the same in both grades.

============================  ======================  ======  =====  ====
Figure                        Run                     Before  After  Goal
============================  ======================  ======  =====  ====
``strip_13_1_1_1``            ``rates_split``         3.105   3.047  3
``strip_1_1_1_13``            ``rates_split``         3.105   3.047  3
``strip_14_1_1_0``            ``rates_split``         3.105   3.059  3
``strip_15_1_0_0``            ``rates_split``         3.047   3.035  3
``line_strip_13_1_1_1``       ``rates_split``         2.070   1.995  2
``rate_strip_13_1_1_1``       test=pressure,seed=11   3.105   3.047  3
``rate_strip_stride64``       test=pressure,seed=11   12.000  12.000 12
``triangle_cycles``           test=workload,seed=1    3.000   3.000  3
``rate_strip_n16_gaps``       test=rates,seed=2       4.688   4.688  4.6875
``rate_strip_n40``            test=rates,seed=2       8.000   8.000  8
``rate_list_n16``             test=rates,seed=2       6.047   6.047  6
``rate_points_n8``            test=rates,seed=2       1.000   1.000  1
``rate_line_strip_n24``       test=rates,seed=2       3.000   3.000  3
``rate_strip_n4``             test=rates,seed=2       1.000   1.000  1
============================  ======================  ======  =====  ====

``rates_blocks`` and ``rates_gaps`` kept every figure, and the latency figures
stayed at 15 and 20 cycles. ``test=captures,seed=8`` fails before and after,
because the bench's model refuses a W beat ahead of its AW transfer, which
AXI4 allows. The ports cases ``begin_inside_random``, ``query_after_begin``,
``latency_clear`` and ``latency_reset`` fail before and after as well.

What did not go in
------------------

- Choosing the next burst at two beats ahead instead of four gave 3.000 in
  all four strips, but W then led its AW transfer in ``test=random,seed=5``,
  which the bench's model refuses.
- Scanning the entries that won a bank, a cycle before they are written,
  gave 3.035 and 3.047 for 14, 1, 1 and 0, but it moved W a cycle earlier
  (``latency_index_to_wvalid`` 19) and failed ``test=random,seed=5`` the same
  way.

Unchecked
---------

- Layout timing. The synthesis estimate reads +9 ps at 709 ps against +2 ps
  before, and -6 ps at 666 ps against +2 ps. The worst path of the grade
  moved to ``axi_awlen[0]`` to its port, whose register and inverter arrive
  earlier than before (95.3 ps against 103.6 ps for ``axi_awlen[1]``) while
  the estimate's required time at the port moved by 15 ps. The routed flow
  and sign-off timing are still to run.
- The mutant check and the write-out's proofs were not run.
- ``strip_14_1_1_0`` is 0.001 inside its 2% limit.
- Over seeds 1 to 20 of the ``random``, ``captures``, ``stalls``,
  ``topologies``, ``overflow``, ``replay`` and ``wrap`` tests, 30 of the 140
  runs fail on a W beat ahead of its AW transfer before the change and 28
  after. The failing seeds of ``random`` change, and no run fails on
  anything else.

Two beats ahead
---------------

Once the bench's model took W beats ahead of their AW transfer, the choice at
two beats ahead went in (7348fc2). A burst is now chosen when at most two
beats of earlier bursts are left to read. The next burst's reads can start
from the AW register in the cycle after the choice, so two beats leave no
gap in W, and the buffer of the last burst has two more cycles to finish its
next burst. The ports bench now holds every triangle figure whose goal is
the pack's to that goal exactly (specification, Throughput), and covers nine
more splits at 16 and at 8 lanes.

``make bench-ports`` and ``make bench-ports-eight-lanes``, at THREADS=2 and
4, A0 and the grade alike:

===================================  =================  ======  =====  =======
Figure                               Run                Before  After  8 lanes
===================================  =================  ======  =====  =======
``strip_13_1_1_1``                   ``rates_split``    3.047   3.000  6.000
``strip_1_1_1_13``                   ``rates_split``    3.047   3.000  6.000
``strip_14_1_1_0``                   ``rates_split``    3.059   3.035  6.000
``strip_15_1_0_0``                   ``rates_split``    3.035   3.035  6.000
``line_strip_13_1_1_1`` (goal 2)     ``rates_split``    1.995   1.922  4.000
``strip_10_2_2_2``                   ``..._uneven``     3.047   3.000  6.000
12,2,1,1; 7,3,3,3; 12,4              ``..._uneven``     3.000   3.000  6.000
16; 8,8; 4,4,4,4                     ``..._even``       3.000   3.000  6.000
``rate_strip_13_1_1_1``              pressure, seed 11  3.047   3.000
===================================  =================  ======  =====  =======

Every other figure of the locked bench's rate runs and of the rate table kept
its value (``triangle_cycles`` 3.000, ``rate_list_n16`` 6.047,
``rate_strip_stride64`` 12.000, latency 15 and 20 cycles). Over seeds 1 to 20
of the twelve locked tests, all 240 runs pass on A0's RTL.

Strips of 14, 1, 1, 0 and 15, 1, 0, 0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At two beats ahead these two still read 3.035. We traced 15, 1, 0, 0 cycle
by cycle. The pattern repeats every 259 cycles against 256. Buffer 0 gains
0.9375 entries a cycle and keeps W until its next burst is not ready in
time, which happens with about 20 of its 32 queue entries closed and not
read. Buffer 1's burst of 16 beats then goes, and buffer 0 gains 15 entries
while it runs::

    cycle   AW id  buffer 0 entries  pack held
    27243     1          19             no
    27258     -          31             no     buffer 0 chosen again
    27259     0          32             yes    held 3 cycles
    27457     -          20             no     W idles 1 cycle, buffer 0 late
    27502     1          19             no     next period

To keep a whole burst ready at every choice, buffer 0 needs the beats still
to be read, 16 built entries and the entries on their way to the builder,
about 21 in all. With 15 more on top, 32 entries are not enough, so the pack
is held 3 cycles a period and W idles 3 cycles in it. The cause is the depth
of the queue against a slow buffer's whole burst, and no choice between
whole bursts removes it.

Half bursts
~~~~~~~~~~~

The mend (4f59cb3) sends a slow buffer's burst in two halves while the fast
buffer is crowded. While the buffer of the previous whole burst holds more
than 16 written entries not yet read and gained one on each of the last two
edges, another buffer's burst of 9 beats or more goes as its first 8 beats
(``awlen`` 7). The rest stays at the head of its list with its block moved
by 8 within the page, and goes at a later choice. A half burst leaves the
previous buffer as it was, so the fast buffer keeps W between the halves,
and it gains about 7.5 entries during each half instead of 15. The test of
two written edges keeps the halves out of declarations in which no buffer
fills that fast: there, as in the bench's workload of 4, 4, 4 and 4
components, halves brought no gain and changed the burst pattern, so the
measuring window of whole 1 KB periods read 3.011 where W was busy on every
cycle.

``make bench-ports`` and ``make bench-ports-eight-lanes`` (A0 and the grade
alike), and the locked bench:

===================================  =================  ==========  =====
Figure                               Run                Two beats   Half
===================================  =================  ==========  =====
``strip_14_1_1_0``                   ``rates_split``    3.035       3.000
``strip_15_1_0_0``                   ``rates_split``    3.035       3.000
``line_strip_13_1_1_1`` (goal 2)     ``rates_split``    1.922       2.005
every other split, 16 lanes          ports bench        3.000       3.000
every split, 8 lanes                 ports bench        6.000       6.000
``triangle_cycles``                  workload, seed 1   3.000       3.000
every other locked rate figure       rates, pressure    unchanged   unchanged
===================================  =================  ==========  =====

Over seeds 1 to 20 of the twelve locked tests, all 240 runs pass on A0's RTL
with half bursts. The ports bench's mutant cases still fail on their
mutants (``make mutant-ports``, both parts).

Trials that did not land
~~~~~~~~~~~~~~~~~~~~~~~~

Each was run on the ports bench's split cases and, where those passed, on
the locked bench's rate runs.

- Choice at one beat ahead: ``strip_7_3_3_3`` 3.023, the rest as at two.
- The last buffer sends a forming burst of 8 beats or more when no burst is
  ready, and other buffers wait while it holds more than 13 to 16 written
  entries: the four listed strips came within 3.000 and 3.007, but others
  moved to between 2.987 and 3.076 (``strip_12_2_1_1`` 3.076 at 13).
- Other buffers' builders close bursts at 8 beats while the last buffer
  holds more than 12 written entries (3d365ba): every split read 3.000, but
  the locked runs moved, ``rate_list_n16`` to 6.359,
  ``rate_line_strip_n24`` to 3.094 and ``rate_strip_stride64`` to 12.083.
  Restricting it to buffers of at most 12 written entries, or 16 against 16
  (a9433fe), kept the splits but left ``triangle_cycles`` at 3.003 or 2.986
  and ``rate_list_n16`` at 5.797 or 6.523. Bursts closed early in the
  builder fall out of step with the pages, and the figures then move with
  the measuring window as well as with the rate.
- Half bursts without the test of two written edges: ``triangle_cycles``
  3.011, the rest as with it.

Neither 3d365ba nor a9433fe is on the main line.

Unchecked
~~~~~~~~~

- At 8 lanes every split reads exactly 6.000 with and without the change, so
  the rule was not seen to fail there.
- ``line_strip_13_1_1_1`` read below its goal of 2.0 at two beats (1.922)
  and reads 2.005 with half bursts, within its 2% allowance. The goal is
  typed into the case, and the figure counts a window of whole burst periods
  whose ends fall differently after each change.

Bursts by kilobyte, deadline and age
------------------------------------

With the half bursts, strips of 16 components split 15, 1, 0 and 0 took
3.000 cycles a triangle against 3.035 with whole bursts, and the eleven
splits of the ports bench read 3.000. A sweep of every split of 16
components over the four buffers (strips of 2,600 triangles, packed strides,
page-aligned bases, every ready high, responses two cycles after the last
beat) still read up to 3.129 cycles a triangle, for 3, 2, 1 and 10. The
ports bench's split sweeps (testbench notes, Split sweeps) measured, on the
RTL of 4493bec:

==================  ======================  ====================
Sweep               above the goal          worst
==================  ======================  ====================
strips, 16          225 of 969              3.129 (3, 2, 1, 10)
strips, 32          14 of 49                6.164 (2, 11, 18, 1)
strips, 48          27 of 50                9.328 (2, 40, 4, 2)
strips, 64          27 of 49                12.164 (4, 19, 6, 35)
fans, 16            11 of 53                3.129
indexed lists, 16   11 of 53                3.129
==================  ======================  ====================

At 8 lanes every split met its figure.

Cause
~~~~~

We counted the cycles in each measuring window in which the pack was held
by the queue and in which W carried no beat. Every window that read above
its goal held the pack. For 12, 1, 2 and 1, traced cycle by cycle, two
patterns alternate. Buffer 0 fills at 0.75 entries a cycle, so while a slow
buffer's whole burst of 16 beats runs it gains 12 entries, and its queue
reached 32 entries from 23 and held the pack for 8 cycles. Later all four
queues stood at 15 written entries, so none had a whole burst, and W idled
for 4 cycles until buffer 0's sixteenth entry arrived. A whole burst of 16
beats needs about 21 entries of a fast buffer's queue, and 15 entries of
each slow buffer wait for their sixteenth, so no ranking of whole bursts
keeps both W busy and the fast queue below 32 entries for every split.

Change
~~~~~~

- A burst ends at a kilobyte boundary instead of after 16 beats from its
  first block, so that a burst cut short puts the next one back on the
  kilobytes.
- A forming burst finishes at the latest 24 cycles after the builder took its
  first entry. The 24 cycles and the 8 that a finished burst needs to reach
  W make up the 32 entries of a queue.
- The address channel takes the burst whose first entry was taken earliest,
  in place of the urgent, previous-buffer and most-waiting ranking. W then
  writes the blocks in about the order in which they were packed.
- The half bursts, the urgent threshold of 28 entries and the crowded
  threshold of 16 entries are gone.

Every split of the sweeps then reads exactly its goal, from reset and back
to back, with no held cycle in any window:

====================================  ================  ==================
Run                                   4493bec           bursts by age
====================================  ================  ==================
split sweeps, 16 lanes, 1,223 runs    315 above         0 above
the same at 2,600 triangles           not run           0 above
split sweeps, 8 lanes, 1,223 runs     0 above           0 above
strips of 16, 969 splits, six
captures back to back a run           224 above         0 above
strips of 32, 48 and 64, 48 each,
back to back                          not run           0 above
``rate_list_n16`` (locked bench)      6.047             5.984
other locked rate figures             as before         as before
====================================  ================  ==================

Over seeds 1 to 20 of the twelve locked tests, all 240 runs pass on A0's
RTL and all 240 on the grade's. The sign-off's mutant check left one new
control mutant alive on A0, number 101, which inverts the kilobyte-end and
deadline term of ``fill`` in buffer 1's builder, so that the buffer sends
bursts of two or three beats. The ports bench's case ``burst_shapes`` now
catches it (testbench notes), and it runs as an extra bench of the sign-off.

Trials that did not land
~~~~~~~~~~~~~~~~~~~~~~~~

The first four were run back to back (six captures of 2,600 triangles a
run), the others with the split sweeps from reset at 2,600 triangles.

- Finishing a forming burst when no burst is ready and 24 written entries
  wait in all, ranked as before: 705 of 969 above, up to 3.385, and most of
  those windows held no cycle. Bursts no longer kept to the kilobytes, so
  the figures moved with the window.
- The same for the previous burst's buffer only: 402 of 969 above, up to
  3.132, none held. A slow buffer became the previous buffer and lost its
  place on the kilobytes.
- The same for the widest buffer only: 253 of 969 above, up to 3.047, 71 of
  them held.
- The widest buffer only, with bursts ending at kilobytes: 68 of 969 above,
  up to 3.094, all held. The figures kept to the windows again.
- A buffer goes first, and its forming burst is finished, once its entries
  not yet offered and 20 cycles at its share of the blocks exceed 31, and
  other buffers wait meanwhile: 27 of 1,223 above, up to 12.135 for 61, 1,
  1 and 1 at 64 components, all held. A fast buffer's queue still filled
  while three slow buffers' whole bursts ran in turn.
- Deadlines other than 24 cycles, with the age ranking: 20 cycles gave 0 at
  2,600 triangles but 27 above at 512, up to 3.047; 28 gave 8 above, up to
  3.002; 32 gave 71, up to 3.006; 48 gave 102, up to 3.012. No window held
  the pack at 20 to 32 cycles, so these figures move with the window.

Unchecked
~~~~~~~~~

- The deadline was tried at 20, 24, 28, 32 and 48 cycles, and only 24 read
  every split exactly. The neighbours miss by window alone, but the figure's
  exactness rests on this value.
- The age is counted modulo 256 cycles. A burst that waits longer, behind a
  held AW channel, ranks as young until the others have left.

Port faults: a begin inside a capture, AXI write order, rates and reset
======================================================================

Driving the block's ports against the requirements, the AMBA AXI protocol
specification and the interface note showed eight faults in the RTL of
release 1.4 (f49b5c5). We mended them in one change set, laid out A0, B0 and
the grade once more, and gave each case a test in a new project bench,
``tb/tfw_ports_tb.sv``. The bench was written from the fault reports and the
interface note, not from the RTL, and every case was run on f49b5c5 first and
seen to fail there (testbench notes, Ports bench).

Faults and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - fault
     - cause
     - mend
   * - a begin inside a capture loses, misplaces or leaks the old capture's
       data, and can hang
     - the pack's entry tracker dropped the open entry on a begin without
       counting it, the queue closed its collecting entries only on an end,
       and the write-out reloaded every block address from the base as soon
       as the begin arrived
     - a begin closes and counts entries as an end does; the first entry of
       a buffer after a begin carries a flag, and the write-out starts that
       entry's block at the base without adding it to the burst being formed
   * - the new capture's first vertex is packed over itself when the begin is
       decoded while its beats arrive
     - the begin's status clear restarted the intake's beat count
     - the beat count resets with the block only; between captures it is
       already 0
   * - W waits for the AW handshake (AXI4 A3.3.1), and an L2 that takes an
       address only with its data deadlocks the block
     - a burst joined the W order list only on the AW handshake
     - a burst joins the list from the AW register on the edge after it
       loads, and queue reads start from the AW register while the list is
       empty
   * - AXI valids high for two edges into reset (A3.1.2)
     - the valid registers were cleared by the pin captured one edge late
     - the write-out also takes the pin itself for the two valids
   * - a query just after a begin reports the old ``bad_vertex``
     - the begin's clear reaches the intake a cycle after the query decoded
       in that cycle takes the bit
     - the query's token takes the bit masked by the clear
   * - the latency assertion fires on legal input
     - its quiet condition did not exclude the replay clear, and its window
       reached back across a reset
     - a word taken during the clear starts no check, and a reset in the
       window leaves it without a verdict
   * - ``LANES`` could not be set
     - a local parameter of ``tfw``
     - a parameter with 16 as its default; ``make bench-eight-lanes`` runs
       the bench's twelve runs at 8 lanes
   * - CI's route check read the report from before the route repair
     - the repair rounds wrote their violations to a report that nothing read
     - the route step keeps the last detailed route's violations in
       ``5_route_last_drc.rpt``, which ``check-route`` reads; a new failing
       case has a clean flow report and a short in the last route's

Rates
-----

Three causes held rates above the requirement. The queue granted a buffer one
entry a cycle on the bank of its next entry's parity, so a vertex that closed
two entries of one buffer in a step, or three one-component buffers closing
while buffer 0 held two pending entries, stalled the pack on the pending sum.
Every vertex at a stride of 128 or 256 bytes is a burst of one beat, and the
eight outstanding bursts of a buffer were freed a cycle after their response
was counted, while W also waited for the AW transfer. And W idled after
buffer 0's bursts because the burst choice missed buffer 0's next burst by a
cycle (burst choice record).

The queue now lets an entry win a bank in the cycle it closes, gives a bank
that no buffer asks for to the second entry of the buffer that won the other
bank, and puts first a buffer whose waiting entries and the next closes reach
two. The write-out frees a burst's place on the edge its response is counted
and no longer waits for AW. Figures of the ports bench cases, each a run of
the given length with page-aligned bases:

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14

   * - case
     - f49b5c5
     - now
     - goal
   * - strips split 13, 1, 1, 1 (2,600)
     - 3.305
     - 3.047
     - 3
   * - strips split 1, 1, 1, 13 (2,600)
     - 3.305
     - 3.047
     - 3
   * - strips split 14, 1, 1, 0 (2,600)
     - 3.129
     - 3.059
     - 3
   * - strips split 15, 1, 0, 0 (2,600)
     - 3.070
     - 3.035
     - 3
   * - line strips split 13, 1, 1, 1 (700)
     - 2.203
     - 1.995
     - 2
   * - 16 components at a stride of 128 or 256, strips (200)
     - 3.750
     - 3.000
     - 3
   * - points of 1, 4 or 8 components at 128 or 256 (200)
     - 1.250
     - 1.000
     - 1
   * - 16 components at a stride of 68, strips (1,200)
     - 3.375
     - 3.188
     - 3.188
   * - 16 components at a stride of 96, strips (1,200)
     - 6.000
     - 4.500
     - 4.500
   * - 16 components at a stride of 124, strips (1,200)
     - 8.625
     - 5.812
     - 5.812
   * - points of 16 components at a stride of 100 (1,200)
     - 2.125
     - 2.000
     - 2

Every case is now within 2% of its goal, which the ports bench holds. The
locked bench's ``rate_strip_13_1_1_1`` reads 3.047 against its limit of 3.0
and stays in ``signoff/pending``: W's own figure there is also 3.0, so W must
be busy on every cycle, and it idles about 4 cycles in each period of 260. A
burst choice made two beats ahead reaches 3.000 but sends W beats before
their AW transfers in more of the locked bench's runs, which its model
rejects (below).

The locked model and AXI4
-------------------------

With W no longer waiting for the AW handshake, a W beat completes before its
burst's AW transfer whenever the L2 raises WREADY before AWREADY, which the
AMBA AXI protocol specification allows. The locked reference model fails
every such beat::

    FAIL  bench        14 of 15 items passed, 68 s
            fail run/test=captures,seed=8: BENCH FAIL: test captures seed 8
            cycle 1123: W beat sent before its burst's AW transfer

Run captures seed 8 holds AWREADY low while WREADY is high, so no master
that keeps A3.3.1 can pass it. Over seeds 1 to 20 of all twelve tests of the
locked bench on the RTL of a0097c2, 28 of 240 runs fail, every one on this
rule: captures on all 20 seeds and random on 8. The bench's own seeds meet it
in captures seed 8 alone. The sign-off's coverage
and mutant checks need every run to pass, so they do not run on this RTL::

    ERROR coverage     1 of 2 items passed, 68 s
            error run: run test=captures,seed=8 of tfw_tb does not pass
    ERROR mutants      0 of 1 items passed, 89 s
            error run: with no mutant on, run test=captures,seed=8 of tfw_tb
            does not pass on the RTL as Yosys reads it

The limit misstates the requirement. It is not eased, and the bench, gate
simulation, coverage and mutant items of that run stand in
``signoff/pending`` for every part. The ports bench checks W beats that come
first against their addresses once these arrive (cases ``aw_with_w`` and
``begin_inside_random``).

Layouts and sign-off
--------------------

A0 was laid out again as L14, B0 as the ECO E4 on it, and the grade as G8,
all from a0097c2 (run table, rows M1 to M7 for the layouts made while the
mends were merged). Each whole run with ``--record`` gave SIGNOFF OPEN on
the same five checks, every item of which ``signoff/pending`` lists:

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 14 14 30

   * - run
     - layout
     - setup
     - hold
     - power
     - other checks
   * - S13
     - L14
     - +19.4 ps
     - +9.6 ps
     - 329.3 mW
     - 23 pass
   * - B6
     - E4
     - +19.4 ps
     - +4.6 ps
     - 329.4 mW
     - 24 pass, ECO share 0.198%
   * - SG8
     - G8
     - +4.6 ps
     - +3.2 ps
     - 245.6 mW
     - 23 pass

The open checks are bench, gatesim, coverage and mutants for run captures
seed 8, and goals for ``bench_rate_strip_13_1_1_1``. The own checks pass on
each part (``make checks``, ``make checks-revb``, ``make check-eco``), and the
two-step proofs of L14, E4 and G8 are EQUIVALENT. In M6 the grade's
``axi_wready`` path missed by 61.66 ps on nearly the same netlist as G8,
where it closes by 0.61 ps in the flow after one repair round; a two-entry W
output (M7) took it to +6.38 ps with 596 more registers and 73.5% placed
utilization, and was left out, as the change set adds no work beyond the
mends. L13, E3 and G7 build from commit 48666b8.

Not run on this RTL: the sign-off's coverage and mutant checks (above) and
the protocol models of ``make model``. ``make mutant-proofs`` fails: the
side-by-side run of survivor ``writeout_drained`` on bench run random seed 105
ends on the locked model's rule at cycle 3,093 with no verdict, so the
target stops before the formal proofs::

    writeout_drained test_random_seed_105: no verdict, see build/mutants/writeout_drained/test_random_seed_105.log
    BENCH FAIL: test random seed 105 cycle 3093: W beat sent before its burst's AW transfer

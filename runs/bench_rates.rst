Bench rates: whole burst periods
================================

Sign-off run S8 left three rate runs of the bench above their goal: points at
n = 8 (1.056 against 1), strips with stride gaps (5.115 against 4.69) and
strips at a stride of 64 bytes (12.600 against 12). We dumped the waveform of
the ``rates`` and ``pressure`` runs from Verilator and read the varying port,
the AW and W channels, the burst order list, the read credits, the
outstanding bursts and the queue occupancy of each buffer around each window.
None of the three has an idle cycle that the design could have used.

- Stride 64. W valid and ready are high on every cycle from the capture's
  first beat to its last (cycles 5038 to 6237, 1,200 beats in 1,200 cycles).
  Every burst has 16 beats, the buffers take turns in the order 1, 2, 3, 0,
  AW is taken on the cycle it is offered, the order list holds three or four
  bursts on all but 37 of those cycles, and no buffer has more than two
  bursts outstanding. A triangle is
  done when buffer 0 has written it, and the window ran from beat 14 of
  buffer 0's fourth burst (triangle 20) to beat 2 of its sixteenth (triangle
  80), 12 rounds of 64 cycles less 12, so 756 cycles for 60 triangles. No RTL
  change was needed.
- Points, n = 8. The varying port takes a beat on every cycle of the capture
  (240 beats in cycles 3018 to 3257). W writes a 16-beat burst of 32 points
  every 32 cycles, so points are written 32 at a time, and the window from
  beat 8 of one burst to beat 0 of another gave 152 cycles for 144 points.
- Strips with gaps (strides 20, 16, 24 and 40 bytes). W is busy from cycle
  277 to 1010 (750 beats in 752 cycles, two idle cycles at the start). The
  four buffers return to the same burst positions only every 256 triangles.
  In a run of 800 triangles every span of 256 triangles took exactly 1,200
  cycles (4.6875 a triangle), while spans of 100 triangles took 4.33 to 4.95.
  The run had 160 triangles, less than one period.

The bench now measures every rate as the specification states (Throughput,
Measuring a rate). The window opens when primitive N/5 is written and spans
whole burst periods up to primitive 4N/5, and a run that holds no whole period
fails. Four runs were lengthened to hold one: strips with gaps from 160 to
440 triangles, strips at n = 40 from 120 to 216, lists from 120 to 240 and
strips of 13, 1, 1 and 1 components from 200 to 432. The ``pressure`` run now
takes 8,009 cycles, and its watchdog was raised from 9,000 to 12,000 cycles.
The workload's figure is taken the same way and is now checked against its
goal of 3. Figure names are unchanged.

============================  ======================  =======  =======  ======  ===========
Figure                        Run                     S8       New      Goal    Primitives
============================  ======================  =======  =======  ======  ===========
``triangle_cycles``           test=workload,seed=1    2.990    3.000    3       1200
``rate_strip_n16_gaps``       test=rates,seed=2       5.115    4.688    4.6875  160 to 440
``rate_strip_n40``            test=rates,seed=2       8.097    8.000    8       120 to 216
``rate_list_n16``             test=rates,seed=2       5.347    6.047    6       120 to 240
``rate_points_n8``            test=rates,seed=2       1.056    1.000    1       240
``rate_line_strip_n24``       test=rates,seed=2       3.000    3.000    3       160
``rate_strip_n4``             test=rates,seed=2       1.014    1.000    1       240
``rate_strip_stride64``       test=pressure,seed=11   12.600   12.000   12      100
``rate_strip_13_1_1_1``       test=pressure,seed=11   2.733    3.762    3       200 to 432
============================  ======================  =======  =======  ======  ===========

The new figures come from ``make bench THREADS=2`` at 8e43f75::

    test_rates_seed_2        pass    0.2 s  FIGURE rate_strip_n16_gaps 4.688 FIGURE rate_strip_n40 8.000
        FIGURE rate_list_n16 6.047 FIGURE rate_points_n8 1.000 FIGURE rate_line_strip_n24 3.000
        FIGURE rate_strip_n4 1.000
    test_pressure_seed_11    pass    0.1 s  FIGURE rate_strip_stride64 12.000 FIGURE rate_strip_13_1_1_1 3.762
    MISS rate_strip_13_1_1_1 3.76 cycles against the goal of 3.00

Lists take their indices in words of three to six at random, so their pattern
does not repeat exactly. In a run of the list case alone, spans of 64
triangles took 382 to 386 cycles, and the figure of 6.047 lies within 2% of
the varying port's 6.

A new miss
----------

The old window had hidden a miss of the strips of 13, 1, 1 and 1 components
(52, 4, 4 and 4 bytes a vertex), which now read 3.762 against 3. This
declaration puts the pack (three read steps a triangle) and the W channel
(three beats a triangle) both at their limit, so every idle cycle of either is
lost. The waveform repeats every 321 cycles (85.3 triangles), and in each
period the pack is held for 65 cycles:

- 35 cycles while buffer 0's queue holds all 32 entries. Buffers 1 to 3 fill
  a 16-beat burst every 85 triangles, all in the same cycles, and W carries
  their 48 beats in one stretch while buffer 0 goes on filling.
- 30 cycles in stalls of two, every 16th vertex. Buffers 1 to 3 then close an
  entry of the same parity as buffer 0's next one, so all four wait for one
  bank while the other is idle. Buffer 0 loses the bank three cycles running
  and its pending entries pass two::

      cycle  hold  pending  winning  grant pointers
        509     0  2,1,1,1        2  28,16,16,16
        510     0  1,1,1,1        4  28,17,16,16
        511     1  2,0,1,1        8  28,17,17,16

W idles for the same 65 cycles, about five after each of buffer 0's 13
bursts. The last entry of buffer 0's next burst arrives only as the previous
burst ends, or a cycle or two later, and the burst's address and queue reads
then take six cycles to its first beat. Every idle cycle of W falls before the
next burst is complete or within those six cycles. The fix would
need deeper queues or another bank arbitration, and the arbiter feeds the
one-cycle queue-full stall, so the frozen RTL was left as it is and the miss
is listed in ``signoff/pending``.

Checks of the check
-------------------

- ``make bench-miss`` runs the workload, ``rates`` and ``pressure`` runs with
  every goal cut to 90% and passes only when each rate figure has its
  ``MISS`` line. It gave 1, 6 and 2 figures with as many miss lines, for
  example ``MISS rate_points_n8 1.00 cycles against the goal of 0.90``.
- A throwaway copy of the bench with the gapped strips back at 160 triangles
  failed, as it must::

      BENCH FAIL: test rates seed 2 cycle 5807: rate: 160 primitives hold no
      whole burst period of 256 in their middle three fifths

- A throwaway copy of ``scripts/rate_table.py`` with the old gapped-strip
  figure stopped with ``rate_strip_n16_gaps: 5.115 against a goal of 4.6875,
  but no cause is given``.

The sign-off's function checks passed on these bench changes, with the same
three surviving control mutants as before::

    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        14 of 14 items passed, 86 s
    PASS  coverage     3 of 3 items passed, 90 s
    PASS  mutants      2 of 2 items passed, 544 s

The lock check had no locked copy to compare with from the checkout it ran in,
so it reported N/A and was not run. The bench was not run on the netlists,
where the longer runs add about 3,700 cycles to the 40,000 of the eleven runs.
A fix of the 13, 1, 1 and 1 miss was not tried.

Attempts at the 13, 1, 1 and 1 miss
-----------------------------------

We read the waveform of ``test=pressure,seed=11`` again from Verilator,
cycle by cycle over the window (cycles 6600 to 7563), with the queue's pending
and allocated counts, the bank grants, the builders' burst lists, the order
list and the W handshake. It repeats every 321 cycles as recorded above. The
pack is held for 195 cycles of the window, in 48 stalls of two cycles and
three of 33 cycles at a full queue of buffer 0, and W idles for 195 cycles,
five to eight after each of buffer 0's bursts. In every two-cycle stall buffer
0 holds two pending entries while buffers 1 to 3, each with one pending entry
of the same parity, win the bank ahead of it::

    cycle  hold  pending  allocated      winning
     6675     0  2,1,1,1  24,3,3,3       buffer 1
     6676     0  1,1,1,1  23,3,3,3       buffer 2    stall predicted
     6677     1  2,0,1,1  23,3,3,3       buffer 3
     6678     1  2,0,0,1  22,3,3,3       buffer 0

The long stalls start when the bursts of buffers 1 to 3 complete together.
The round-robin address channel then puts all three into the order list at
once, W carries their 48 beats in one stretch, and buffer 0 reaches 32
allocated entries before W returns to it.

Attempt 1, bank order (3fda094)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A buffer that holds two pending entries is put first on both banks for the
next cycle. The choice is written into the round-robin pointer, so the
arbiter and the stall sum behind it keep their logic. A first form took the
pending count after the edge (with this cycle's closes and writes) and gave
3.387, but those terms are the inputs of the stall sum. Its placement put the
stall path from ``u_pack.c4_valid`` to ``u_pack.hold_bank[6]`` at -120.8 ps
through the adders of that sum, against +50.9 ps for the worst stall path of
the baseline, so we kept the form that reads only the registered count. In
the same window that form leaves 50 one-cycle stalls, because the count is a
cycle late, besides the stalls of 30 cycles at a full queue, and the figure is
3.539.

Attempt 2, address order (547115f)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This builds on attempt 1. The address channel takes a burst only when at most
four beats of earlier bursts are left to read, and then from the buffer with
the most written entries not yet read, the lower buffer first on a tie. The
ranking is registered a cycle earlier from the committed and read pointers
that the write-out already holds. A burst of buffers 1 to 3 now goes out only
when buffer 0 has no burst ready, so the address order in each period becomes
1, 0, 2, 0, 3 followed by buffer 0's other bursts, and the bursts of buffers 1
to 3 fill the idle cycles of W. Four beats still cover
the two cycles from the choice to the first read of the burst when the address
is taken at once. No boundary signal was added.

In the same window the pack is now held for 89 cycles, in 54 one-cycle stalls
and 7 stalls of five cycles at a full queue of buffer 0, and W idles for 85
cycles. Buffer 0 still gets only one burst between those of buffers 1 to 3,
which is what fills its queue. The figure is 3.055, within the
2% of its goal, so the miss is closed. ``signoff/pending`` no longer lists it,
and the rate table gives the new figure.

Results
~~~~~~~

All eleven bench runs passed after each attempt (``make bench THREADS=2``),
and the sign-off's design, bench and coverage checks passed on each.

============================  ======================  ========  =========  =========  ======
Figure                        Run                     Before    Attempt 1  Attempt 2  Goal
============================  ======================  ========  =========  =========  ======
``triangle_cycles``           test=workload,seed=1    3.000     3.000      3.000      3
``rate_strip_n16_gaps``       test=rates,seed=2       4.688     4.688      4.688      4.6875
``rate_strip_n40``            test=rates,seed=2       8.000     8.000      8.000      8
``rate_list_n16``             test=rates,seed=2       6.047     6.047      6.047      6
``rate_points_n8``            test=rates,seed=2       1.000     1.000      1.000      1
``rate_line_strip_n24``       test=rates,seed=2       3.000     3.000      3.000      3
``rate_strip_n4``             test=rates,seed=2       1.000     1.000      1.000      1
``rate_strip_stride64``       test=pressure,seed=11   12.000    12.000     12.000     12
``rate_strip_13_1_1_1``       test=pressure,seed=11   3.762     3.539      3.055      3
============================  ======================  ========  =========  =========  ======

The latency figures stayed at 16 and 22 cycles (``test=latency,seed=10``).

Timing at placement
~~~~~~~~~~~~~~~~~~~

We judged timing on ``make place THREADS=4`` alone, at SS with ideal clocks,
from the flow's detailed placement report and from the worst path into each
group of registers on the placed database. The unchanged RTL (ece6f53) was
placed first as the baseline. The attempt 2 database was placed before the
order of two declarations in the write-out was changed (see below), which
changes no logic.

=====================================================  ========  =========  =========
Worst setup slack at placement (ps)                    Baseline  Attempt 1  Attempt 2
=====================================================  ========  =========  =========
whole block (WNS)                                      -123.40   -92.90     -63.36
whole block (TNS)                                      -931.2    -2437.1    -1222.1
endpoints failing                                      23        70         71
queue to the pack's read enables (stall)               +35.28    -38.02     -63.36
queue to the pack's stall copies                       +50.93    -37.15     -15.56
queue to its own stall copies                          +104.10   -92.90     +122.06
``axi_awready`` to the builders' burst lists           -28.37    -68.99     -2.31
``axi_awready`` to the order list                      +54.70    +1.93      +44.97
address register (``axi_awaddr``, ``axi_awvalid``)     +42.85    +26.01     +70.27
``axi_wready`` to the beat counts                      +8.47     +20.22     -0.44
=====================================================  ========  =========  =========

The worst path of the block stays in the pack's read enables in all three,
but the stall paths from the queue into the pack got longer by 73 to 99 ps in
both attempts. Neither attempt adds logic to those paths: attempt 1 reads only
the registered pending counts for its pointer, and attempt 2 changes only the
write-out. The same placement moved the write-out's own paths by 40 to 60 ps
in attempt 1, where the write-out was not changed, so at this stage a change
of the netlist moves these paths by more than the 13 ps of slack that the
routed block has at SS. Attempt 2 is therefore not shown to keep timing. It
needs the routed flow and the sign-off's timing before it can replace the
frozen RTL.

Mutants
~~~~~~~

On attempt 2 the sign-off's mutant check passed (``PASS mutants 2 of 2 items
passed, 820 s``) with four survivors. Survivors 93, 97 and 101 are the three
that ``tb/mutants`` already proves. Survivor 90 is new to the draw: the clock
gate enable of entry 16's details of buffer 2 stuck at 1 (``tfw_queue``, the
``slot_load`` and ``slot_entry`` compare). It is neither proved nor answered
by a test yet. A later bench run catches it, as the record "Queue entry
details: survivor 90 of the mutant check" describes.

``make mutant-proofs MUTANT_THREADS=2`` applied all patches and passed the
side-by-side runs (44 runs each, no difference), but the first run failed at
the ``writeout_drained`` proof: the formal front end stopped on ``issue``,
which the new ``beats_listed`` update used before its declaration. Verilator
and synthesis had accepted it. The update now follows the declaration (same
commit, 13fdf15), and the bench gave the same figures again. On 13fdf15
``make mutant-proofs`` passed: no difference in 44 runs for each mutant, and
the four proofs in 1, 116, 70 and 2 s. The two write-out patches now apply 25
lines lower, at an offset that ``patch`` accepts. The sign-off's design, bench
and coverage checks passed again on 13fdf15.

Outcome
~~~~~~~

Attempt 2, with attempt 1 under it, brings the figure to 3.055, within 2% of
3, with every bench run passing. The remaining stalls come from buffer 0
getting only one burst between those of buffers 1 to 3.

We then routed it as layout L11 (e52e3a3). The flow's final timing gave
+3.02 ps at SS, with the worst paths in the intake, which the change did not
touch. A clean checkout built L11 to the same DEF, and its whole sign-off
run S11 (stopped after the timing checks) read::

    FAIL  slack        35 of 36 items passed, 804 s
            fail setup/func/SS: -0.018072 ns (at least 0), vary_valid to u_intake.port_tag[0]$_DFF_P_/D; 4 of 60924 endpoints miss, by 0.03565 ns in all

=======================================================  ==========  =============  =================
Worst setup paths of S11 at SS                           Slack       Logic          Capture clock
=======================================================  ==========  =============  =================
``vary_valid`` to ``u_intake.port_tag[0]``               -18.1 ps    367.5 ps, 12   9.3 ps early
``vary_valid`` to ``u_intake.beat_index[3]``             -11.7 ps    346.9 ps, 11   10.0 ps early
``resp_ready`` to ``u_writeout.marker_count[2]``         -5.0 ps     335.2 ps, 12   14.5 ps early
``resp_ready`` to ``u_writeout.marker_count[1]``         -0.9 ps     322.7 ps, 13   20.7 ps early
=======================================================  ==========  =============  =================

All four are input paths against the mean register arrival, which fell from
306.0 ps on L10 to 293.7 ps on L11, while their capture registers stand 9 to
21 ps ahead of it. The new placement and tree moved these paths, not new
logic on them. The RTL was put back as at freeze (0e9a572) for release 1.0,
with the miss listed at 3.762.

Attempt 3, layout (a27dde4, 333b5c2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The third attempt keeps the RTL of attempt 2 and closes its layout. We timed
L11's final database again in a session that reads the SDC after the
parasitics, as sign-off does, and got -20.9 ps on the same path. The flow's
own SDC, written after the tree, counted the port budgets from
``u_writeout.axi_wdata[311]``, which was nearest the mean on placement wires
but sat 23 ps ahead of the routed mean at SS and 15 ps at FF. The flow had
therefore read these input paths 23 ps better than sign-off, and had padded
their hold against the early reference: the path into
``u_intake.port_tag[0]`` carried four hold buffers (143 ps at SS) where
sign-off read 48 ps of hold to spare.

Two changes went into the flow (``flow/README.rst``):

- The route stage times the routed database in a session of its own that
  reads the SDC after extraction, and repairs setup to 5 ps and hold misses
  there before the filler cells, so that every later figure of the flow uses
  the routed reference.
- The register files' clock buffers moved to ``BUFx12f`` fed through a
  halfway repeater where the wire is long, for rev B's 80 ps limit. This took
  the register skew at SS from 70.7 ps on L11 to 42.8 ps, and the port
  registers to within 15.1 ps of the mean.

The new layout L13 (333b5c2) reads +7.76 ps of setup at SS in the flow and
+8.25 ps in a separate session, both against the routed reference, so the
repair had nothing to do. The input paths close because the new register
file clocks keep the port registers within 15.1 ps of the mean at SS, against
30.3 ps on L11; the worst paths are in the timing paths record.
Its sign-off figures are in ``runs/README.rst`` (run S12). Sharing queue
entries between buffers by demand was not tried.

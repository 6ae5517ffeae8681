Register-file clock gating on the 1.5 GHz grade
================================================

On the grade, both clock pins of each of the 26 register files ran on every
edge, whatever the macro did. Under the grade's define ``TFW_GRADE_1G5`` each
memory wrapper now clocks its macro's ``rclk`` and ``wclk`` through two
separate gates. Each gate is a ``tfw_macro_clock_gate`` around an
``ICGx8DC_ASAP7_75t_R`` with ``scan_en`` as its test enable, so that scan
shift opens every gate as it does for the other gates of the block. A0 and B0
have no define and keep their RTL as released.

Gate enables
------------

A gate must be open on every edge at which its macro reads or writes, and may
be open on other edges. Each enable is a register that already decides the
macro's access on the next edge, so it settles early in the cycle before that
edge. This matters because the gate is clocked ahead of the registers.

===============  =====  ==========================================  ===========================================
Macros           Clock  Gate enable                                 Against the macro's enable
===============  =====  ==========================================  ===========================================
window banks     read   ``u_pack.window_read_enable[b]``            the same register
window banks     write  ``u_intake.bank_write_enable[b]``           the same register
queue slices     write  ``u_queue.grant_valid[q]``                  the same register
queue slices     read   ``u_writeout.read_bank_valid[q]`` (new)     equal, loaded beside ``read_valid``
replay memories  read   ``u_replay.prefetch_request``               superset, both memories for one read
replay memories  write  ``u_replay.write_open[m]`` (new)            superset, the pack's ready left out
===============  =====  ==========================================  ===========================================

The changes behind the table are these.

- The slice's read enable is ``read_valid && read_entry[0] == q``, a gate
  after two registers that feeds all eight slices of a bank. The write-out now
  loads ``read_bank_valid[q]`` on the same edge from the issue and the parity
  of the issued entry, which is the bit that ``read_entry[0]`` takes, so the
  register equals the slice's enable in every cycle.
- A replay write-back waits on the pack's ready in its own cycle, which is
  too late for a gate enable. ``write_open[m]`` is loaded on the edge before
  from both outcomes of the lookup: the lookup stays, or it leaves and the
  token behind it (or the arriving one) takes its place. For each outcome it
  is set when that token is a primitive of another word than the cache will
  then hold, or a replay batch, with the cache valid. The ready only selects
  between the two outcomes. Every cycle of a clear sets it for both memories.
- The replay's read gate takes ``prefetch_request`` without the parity of
  the next word, so in the cycle of a prefetch the memory that does not read
  also gets its edge.
- Synthesis keeps every ``ICGx8DC_ASAP7_75t_R`` instance, as it keeps the
  ``ICGx1`` gates, so that the strong cell named in the wrapper stays.
- The wrapper's simulation model of the cell is listed with the other
  models of the bench.

Each wrapper asserts, on every edge, that the macro's read enable is never
high while the read gate is closed (neither its enable nor ``scan_en`` high),
and the same for the write. We saw both wrappers' assertions fire on
temporary edits, reverted afterwards.

========================================================  ==========================================================
Edit                                                      Result (``make bench PART=tfw_1g5``)
========================================================  ==========================================================
queue write gate enabled by ``bank_found[q]``, the        all twelve runs fail at 142 ns, ``write_gate_open`` of
arbiter's choice a cycle before ``grant_valid``           ``u_queue.gen_queue_bank[0].gen_queue_slice[0]``
replay write gate closed in the first cycle of a new      ``test=replay,seed=7`` fails at 120 ns,
batch's clear                                             ``write_gate_open`` of ``u_replay.gen_replay_ram[0]``;
                                                          the other eleven runs pass
========================================================  ==========================================================

The second edit loses one clear write. With the same edit and that
assertion left out, ``test=replay,seed=7`` passes, so only the assertion
sees it. The first edit fails in the four-state simulator as well
(``rtl/tfw_sram_64x64.sv:42: concurrent assertion failed``).

Enable timing in synthesis
--------------------------

The first version of ``write_open`` worked out the lookup's state after the
edge in series: the cache hit, then whether the lookup leaves, then the next
token and the cache word it meets. Synthesis of the grade then estimated the
clock missed by 53 ps, where the RTL before the change met it with 2 ps to
spare. The same RTL with the replay write gate held open met it with 7 ps to
spare, so the series logic was the cause. Working out both outcomes ahead,
with the ready selecting last, brought the estimate back.

=============================================  ===========  ===========  ===========
Synthesis of the grade                         Cells        Area (um2)   Estimate
=============================================  ===========  ===========  ===========
before the change (d80ea10)                    90,434       21,244.5     met, +2 ps
gates, ``write_open`` in series                91,381       21,299.9     missed, 53 ps
gates, replay write gate held open             90,472       21,291.7     met, +7 ps
gates, ``write_open`` from both outcomes       91,230       21,300.3     met, +2 ps
=============================================  ===========  ===========  ===========

The netlist of the last row holds 52 ``ICGx8DC_ASAP7_75t_R`` instances. The
``rclk`` and ``wclk`` nets of each of the 26 macros are driven by a gate of
their own and have no other load. Every gate's ``SE`` is ``scan_en``, and
every ``ENA`` is driven by an ``INVx1`` from the ``QN`` of the register in the
table above.

A0's netlist
------------

We synthesized A0 with ``make THREADS=4 synth`` at d80ea10, before any of
these changes, and again at 7608a36, which holds them all, and compared the two
files ``build/flow/synth/tfw.v`` with ``cmp``. They are identical, with
sha256 ``f7037acb57a5f34ac58424a791bf55b3d79e5135380556f8d0dd8d65eaaf5bfe``
and 368 ``ICGx1_ASAP7_75t_R`` instances, and no ``ICGx8DC`` instance.

Bench
-----

The twelve bench runs of the grade (``make bench PART=tfw_1g5``) pass before
and after, with the same figures. The rates meet their goals with no ``MISS``
line, and ``make rate-table-check PART=tfw_1g5`` passes.

=================================  ============  ============
Figure                             d80ea10       7608a36
=================================  ============  ============
``triangle_cycles``                3.000         3.000
``rate_strip_n16_gaps``            4.688         4.688
``rate_strip_n40``                 8.000         8.000
``rate_list_n16``                  6.047         6.047
``rate_points_n8``                 1.000         1.000
``rate_line_strip_n24``            3.000         3.000
``rate_strip_n4``                  1.000         1.000
``rate_strip_stride64``            12.000        12.000
``rate_strip_13_1_1_1``            3.055         3.055
``latency_index_to_awvalid``       16            16
``latency_index_to_wvalid``        22            22
=================================  ============  ============

The latency run passes, so the assertion in ``tfw`` held every isolated
primitive to its collecting register within 11 edges. The sign-off's bench
check on the grade passes::

    PASS  bench        15 of 15 items passed, 77 s
    SIGNOFF PARTIAL tfw_1g5 (not signed off): 1 passed; not run: lock, design, coverage, ...

The four-state reset check (``make reset-xcheck PART=tfw_1g5``) passes, two
runs from X with no control output unknown after reset.

Coverage and mutants
--------------------

The sign-off's coverage and mutant checks pass on the grade at 7608a36
(``--only coverage,mutants``). Coverage reads 99.71% of lines and 99.04% of
branches. The mutant check catches 27 of 30 and 17 of 20 (control), against
29 of 30 and 17 of 20 on the grade before. The two new survivors come from
the gates and cannot be seen at the ports:

- survivor 14 inverts ``SE`` of the read gate of window bank 2, which then
  stays open, and an open gate is allowed
- survivor 18 holds ``wen_in`` of queue slice 6 of bank 0 at 1, but that
  macro's write gate is enabled by ``grant_valid[0]`` itself, so the macro
  still writes on exactly the edges on which it wrote before

Gate activity on the workload
-----------------------------

A counter bound to the two wrappers, in a build of the bench outside the
repository, counted the edges on which each gate is open and each macro
reads or writes, over the whole workload run (3,943 cycles, reset and the
first replay clear included).

=================  ==========  ===========  ==========  ===========
Macros             Reads       Read gate    Writes      Write gate
=================  ==========  ===========  ==========  ===========
window banks       91.3%       91.3%        30.5%       30.5%
queue slices       45.7%       45.7%        45.7%       45.7%
replay memories    0.2%        0.5%         3.7%        4.1%
=================  ==========  ===========  ==========  ===========

Not checked
-----------

Nothing of this change has been placed, routed or timed with a clock tree.
The gates' place beside the macros, their delay in the lead of each macro
over its feeding registers at both corners, the enable paths with the gate
clocked ahead of the registers, the slew of the tapped tree nets, the power
on the workload and the netlist benches of the sign-off remain to be run on
a layout. The equivalence proof of the grade's netlist was not run either.
Note that the clock tree preparation takes every ``ICG*`` instance for a leaf
gate of registers, copies it by the spread of its sinks and places it at
their centre, so the new gates will pass through it too unless the flow
treats them apart.

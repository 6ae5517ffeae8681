The 1.5 GHz grade
=================

The grade ``tfw_1g5`` is the block at 666 ps in place of 709 ps, with the
same function, ports, outline, pins and port budgets in picoseconds, held to
revision B's rules (hold uncertainty 10 ps, transition 80 ps) from the start.
It is built with ``make ... PART=tfw_1g5`` into ``build/tfw_1g5`` and signed
off with ``signoff/tfw_1g5.toml``. Layouts of the grade are named G0, G1 and
so on. Every layout here is at full size on A0's floorplan, at 8 threads, and
its slack is the worst setup slack at SS (hold at FF) with the clock
uncertainty and the 5% derates.

A port's budget counts from the register that sits nearest the mean register
clock arrival, so an input leaves 666 - 280 - 25 = 361 ps of setup on the
tiler's interfaces and 286 ps on AXI, less the capture register's distance
from the mean. Slack on placement with an ideal clock is no guide for these
paths (L13's RTL placed at -63.4 ps and signed off at +9.6 ps), so each step
is judged after the tree and at global routing.

Baseline (G0)
-------------

G0 is the released RTL (release 1.1) with the grade's constraints at commit
465f068, built through the tree, global routing and detailed routing with A0's
flow settings. Synthesis gave 89,626 cells (88,890 for A0).

==========================  ==========  ===========  =========  ==========  ==========
Stage                       WNS (ps)    TNS (ps)     Hold (ps)  Failing     Overflow
==========================  ==========  ===========  =========  ==========  ==========
after the tree              -47.5       -3,040       +8.7       208         n/a
global routing              -22.6       -277         +9.8       28          0 edges
detailed routing (flow)     +4.37       0            +8.83      0           n/a
==========================  ==========  ===========  =========  ==========  ==========

After the tree the paths were timed on placement wires, and at global routing
on the global routes, each in a session of its own from the stage's database
and SDC. The routed figures are the flow's, from extraction, with the SDC
read after extraction as sign-off reads it.

After the tree, the 208 failing endpoints fall into these classes:

=======================  ===========  =========  ===========  ================================================
Class                    Unit         Endpoints  Worst (ps)   Paths
=======================  ===========  =========  ===========  ================================================
port input               write-out    72         -47.5        ``axi_wready`` into the W output register's
                                                              clock gates (45), ``axi_awready`` into the
                                                              burst counts and the AW gate (26),
                                                              ``resp_ready`` into the marker count (1)
port output              write-out    66         -30.6        W data registers to ``axi_wdata``, launched
                                                              behind the W gate and 180 ps of wire buffers
                                                              from the south pins
long logic chain         pack         30         -19.5        configuration starts into ``a_lane_starts``
                                                              (19 cells), ``fetch_step`` into
                                                              ``current_lane_starts`` (18 to 23 cells), the
                                                              fit's ``vertex_span`` into its gates and
                                                              addresses
deep mux select          pack, queue  31         -16.8        the queue's ``grant_buffer`` selecting among
                                                              four buffers into the queue macros and the
                                                              pack's hold and release (19 to 22 cells)
long logic chain         assembly     5          -7.3         ``skid_read`` and ``head_word`` into ``hit``
                                                              and ``held``
long logic chain         write-out    3          -7.5         ``read_entry`` into ``sample_dwords``
long logic chain         replay       1          -2.9         ``queue_read`` into ``token_skip``
=======================  ===========  =========  ===========  ================================================

No class is a missing stage, and no hold path misses (+8.7 ps at FF with
10 ps of uncertainty). The repair on the global routes closed every internal
chain and every output, and left the 28 port inputs of the write-out:

=============================================================  =========  ===========
Path                                                           Endpoints  Worst (ps)
=============================================================  =========  ===========
``axi_wready`` into ``u_writeout.u_data_gate`` (leaf gates)    26         -22.6
``axi_awready`` into ``u_writeout.u_address_gate``             1          -1.8
``axi_wready`` into ``u_writeout.beat_count[2]`` (11 cells)    1          -1.4
=============================================================  =========  ===========

The worst of them is the case of the review's P3. The leaf gate is clocked
131 ps before the mean register arrival, one tree level above its registers,
and its enable needs 68 ps of setup, so 666 - 355 - 25 - 68 - 131 = 87 ps are
left for 106 ps of logic: the input buffer, an AOI21 that forms the load
from ``axi_wready``, and the buffers that fan it out to 36 leaf gates::

         355.0  717.2 ^ input external delay
    1     18.3  738.7 ^ input291/Y (BUFx6f_ASAP7_75t_SL)
    1     13.9  760.6 ^ remap91823/Y (AOI21x1_ASAP7_75t_SL)
    7     20.7  821.2 ^ rebuffer69811/Y (INVx8_ASAP7_75t_SL)
                826.7   data arrival time
         231.2  897.2   clock network delay (propagated)
         -68.1  804.1   library setup time
                -22.6   slack (VIOLATED)

Detailed routing and the route stage's repair then brought G0 to +4.37 ps in
the flow, with the same W gate paths at the top of the list. The margin is
thin and rests on repair at the last stage, so the grade's RTL takes the
port inputs off the gates and counters (next section).

Sign-off of G0 (run SG0, ``--only slack,clocks,electrical,sdc``) agreed
with the flow: setup +3.4 ps at SS on the same W gate paths, each with a
capture clock 80 to 86 ps before the mean of 307.9 ps, and ``axi_awready``
into the AW gate at +22.0 ps::

    +3.4 ps  axi_wready -> u_writeout.u_data_gate.u_icg_leaf30  logic 111.2 ps in 6 cells, capture clock 228.5 ps (-79.4 from mean)
    +3.4 ps  axi_wready -> u_writeout.u_data_gate.u_icg_leaf7  logic 106.3 ps in 6 cells, capture clock 222.3 ps (-85.6 from mean)

It failed electrical on two ports, ``topo_data[3]`` and ``topo_data[13]``,
which met an AO32 with no buffer between. The repair on the global routes
had moved that gate onto the port net ahead of the port's hold buffer to
gain setup. The grade's flow therefore holds every port net from global
routing on (``PORT_NETS_FIXED`` in ``flow/tfw_1g5.mk``, read by the global
route's first hook). On G0's tree that run left only tie cells of the
constant AW attributes on port nets, and read -16.7 ps at global routing
against -18.9 ps. A0's flow does not set it, so A0's layout is unchanged.

RTL changes
-----------

Every change stands under the grade's define (``TFW_GRADE_1G5``, set by
``rtl/files_1g5.f`` and ``design_1g5.json``), so A0's synthesis gives its
netlist of record, byte for byte (sha256 f7037acb...). The specification's
section on the grade describes them.

A search for duplicated code finds two pairs in the change, and both stay.
The grade's file list repeats the block's, and ``make check-sources`` holds
the two to the same files. The write-out keeps A0's response register word
for word beside the grade's version, so that A0's source text and its mutant
draw stay as they were.

1. **Outbound slices (P3, 84a6e5f).** The gates of the AW, W and response
   output registers open on a registered condition (a burst found, a beat
   waiting, a response to send), and the ready selects hold or load at each
   flop. The ready now meets one mux at the register, which is clocked at
   about the mean, in place of a gate clocked 131 ps early with 68 ps of
   setup.
2. **Counters off the ports (P2, ac32fb2).** ``marker_count`` with its read
   pointer and credit, ``outstanding``, ``beats_listed``, ``list_count`` and
   ``list_read``, ``order_count``, ``beat_count`` and ``beats_owed`` each form
   both next values from registers, and the ready picks one. No stage is
   added, so the credit loops and the latency stay as they were.
3. **Pack schedule a cycle ahead (a7748af).** The pack loads the schedule
   entry of its next step into a register a cycle early (an assertion holds
   it to the table), and a lane's start flag picks one of four compares. The
   ``fetch_step`` to ``current_lane_starts`` chain is gone.

Worst slack at global routing at SS, each step built through global routing
from the same flow settings at e60616e (the baseline there is G0's RTL
rebuilt the same way, whose figures differ from G0's by the held port nets):

=========================================================  ========  =========  =========  =========
Path                                                       Baseline  After 1    After 2    After 3
=========================================================  ========  =========  =========  =========
``axi_wready`` into the W gate or register                 -18.5     +2.4       +1.1       +3.9
``axi_awready`` into the AW gate or register               -0.8      +2.1       +5.2       +3.6
``resp_ready`` into the response gate or register          +59.2     +9.8       +18.6      +9.1
``axi_wready`` into ``beat_count``                         -0.1      +3.4       +33.2      +22.6
``axi_awready`` into ``outstanding``                       +14.4     +1.4       +4.9       +2.5
``resp_ready`` into ``marker_count``                       +21.0     +12.7      +25.7      +46.3
``fetch_step`` into ``current_lane_starts``                +4.8      +1.1       +1.1       gone
WNS (ps)                                                   -18.5     -6.3       -2.6       -0.4
TNS (ps)                                                   -271.1    -15.6      -5.6       -0.4
failing endpoints                                          30        10         3          1
=========================================================  ========  =========  =========  =========

The one endpoint left after step 3 was ``vary_valid`` into
``u_intake.next_position[4]``, which no change touched. Single layouts move
by about 20 ps on unchanged paths (a trial with the schedule register alone
read -45.7 ps on a queue path), so each figure was read from the whole list
and not from the worst path alone.

The twelve bench runs pass on the grade's RTL with the same figures as A0:
3.0 cycles a triangle, every rate of the rate table unchanged (strips of 13,
1, 1 and 1 components at 3.055, lists of 16 components at 6.047), 16 cycles
from an index word to ``axi_awvalid`` and 22 to ``axi_wvalid``, and the
11-cycle latency assertion in ``tfw`` unchanged and holding. Compiled side by
side with A0 (the mutant harness's comparison), the grade matched A0 at every
port in every cycle over 48 runs (twelve tests, four seeds). Coverage reads
99.70% of lines and 99.02% of branches; the response register's hold branch
is not reached, since no run offers a response while the previous one waits
for ``resp_ready``. The mutant check catches 29 of 30 and 17 of 20 (control).
Survivors 93, 98 and 102 are the three known survivors of A0 under new
numbers. Survivor 9 is new: one of the pack's new per-buffer compares
(``tfw_pack_lanes.sv`` line 44, lane 11 against buffer 2's start) inverted in
the first step's lanes, which shows only when buffer 2 starts at component
11 of step 0 and the previous run did not end where the next vertex begins.
No bench run sets that up, and the bench is locked, so the survivor stands
as a weakness of the bench, not answered by a test here.

Layout G1
---------

G1 is the grade's RTL at 0ff4a95 with the grade's flow, built from synthesis
to GDS in 9.5 minutes at 8 threads. Figures at SS (hold at FF) in the flow:

==========================  ==========  ===========  =========  ==========  ===========================
Stage                       WNS (ps)    TNS (ps)     Hold (ps)  Failing     Overflow
==========================  ==========  ===========  =========  ==========  ===========================
after the tree              -3.9        -11.9        +9.4       5           n/a
global routing (flow)       +0.6        0            +10.0      0           5 edges over the reduced
                                                                            capacity, none over the raw
detailed routing            -13.3       n/a          +8.9       n/a         router violations 0
after the route repair      +5.05       0            +8.93      0
==========================  ==========  ===========  =========  ==========  ===========================

After the tree the five failing endpoints were W data registers into
``axi_wdata`` and ``axi_wready`` into one of them (-3.9 ps). At global
routing a session of its own, which picks the budgets' reference register
afresh, read -7.85 ps where the flow read +0.6 ps, on port inputs into the
intake (``vary_valid``, ``vary_slot``) and the write-out: the reference moved
between the two readings, as P1 says. Detailed routing left -13.3 ps, and
the route stage's repair (one round, 60 cells, 139 nets routed again) took
it to +5.05 ps, with 0 router violations. The global router's five edges
over the reduced capacity are more than L13's one and G0's none; every one
had free tracks.

G1's port nets were held from global routing on with the supply nets among
them, so the filler placed at the end stayed off the grid. A sign-off run
started on G1 failed its grid check on 173,684 supply pins and was stopped.
The hold now covers signal port nets alone, and G2, G1 rebuilt from global
routing at 3fa6316, has the same timing in the flow (+5.05 ps setup, +8.93 ps
hold, the repair round as above), the supply nets on every cell, no port net
on logic but the constant outputs' tie cells, and 0 router violations.

The own floorplan check finds the grade's cells and macros at 72.9% of the
frozen core after placement, over the check's 72% (A0: 68.1%), since repair
at 666 ps adds about 1,750 um2 of cells. It is listed in ``signoff/pending``.

Sign-off of G2 (SG2) and G3
---------------------------

SG2, the whole sign-off of G2 with ``--record``, was stopped after 11
minutes, once its electrical check had failed: the twelve constant AXI
outputs (``axi_awsize``, ``axi_awburst``, ``axi_awcache``, ``axi_awprot``)
hang on one tie cell, whose net the held port nets had kept from repair, and
read 333.6 ps against 80 ps at every corner. The checks that had reported
passed (lock, size, placement, design, bench, structure, grid, coverage,
crossings, macros, equiv, parasitics, slack, corners, lvs). Its timing, at
SS with the budgets against a mean register arrival of 295.9 ps::

    +5.0 ps  axi_awready -> u_writeout.gen_builder[2].list_read$_DFFE_PP_  logic 206.9 ps in 10 cells, capture clock 264.8 ps (-31.1 from mean)
    +6.7 ps  axi_wready -> u_writeout.axi_wdata[3]$_DFFE_PP_  logic 180.9 ps in 9 cells, capture clock 257.0 ps (-38.9 from mean)
    +7.3 ps  axi_wready -> u_writeout.axi_wdata[18]$_DFFE_PP_  logic 180.3 ps in 9 cells, capture clock 256.8 ps (-39.1 from mean)

The W ready now ends at the W data registers' load select (+6.7 ps, 181 ps
of logic in 9 cells), where G0 ended at the leaf gates' enables (+3.4 ps,
106 ps of logic with a capture clock 80 to 86 ps before the mean). Hold at FF
was +117.8 ps on the same paths and +8.9 ps at worst in the flow.

The flow now holds only the input port nets, and G3 is G2 rebuilt with that
from a clean checkout at 86adb31.

SG3, the whole sign-off of G3 with ``--record`` from that clean checkout,
again failed electrical, now on eight pins at 108.2 ps at SS (worst
``axi_awsize[0]`` and ``axi_awburst[1]``). Synthesis gives the twelve
constant AXI outputs two port nets, and the flow drives each with one
``BUFx12f`` from a tie cell along the south edge, so seven and five ports
share a driver. Repair sizes that driver but does not split the net, and
rev B's ECO had met this only by aiming its repair at 75 ps. The miss is
listed in ``signoff/pending`` with these figures, and giving each of these
ports a driver of its own is the next step. G3's own checks pass as G2's did
(SLVT 11.2%, hold buffers 3.5%, 30,446 scan bits through the routed netlist,
the four-state reset, the routed netlist proved equal to the grade's RTL),
with the floorplan's utilization listed.

SG3 also failed ``ir`` on VDD: 3.46% (21.8 mV) at SS against 3%, worst at
``rebuffer26534`` (159.3, 119.6 um), which is the place where A0's VDD drop
also peaks (2.27%, 14.3 mV, S10). VSS passed. A0's grid carries the grade's
higher current at 666 ps, so the grade needs a denser grid or fewer cells
under that place; the miss is listed with its figures. SG3 ran 51 minutes
at 10 cores and every other check passed, slack, drc, lvs, power, gatesim,
rtl, equiv, mutants (survivor 9 among the survivors, as above), clocks and
sdc among them::

    FAIL  ir           1 of 2 items passed, 2119 s
            fail drop/VDD: 3.4641 % (at most 3), 21.8 mV at rebuffer26534 (159.273, 119.61)
    PASS  drc          3 of 3 items passed, 2172 s
    PASS  rtl          7 of 7 items passed, 2639 s
    PASS  sdc          22 of 22 items passed, 3079 s
    SIGNOFF FAIL tfw_1g5 (not signed off): 26 passed; failed: ir, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The checkout held no pending rows for the grade yet, hence FAIL and not
OPEN. Its figures, recorded in ``runs/signoff.csv``:

==========================  ===================================
Figure                      SG3 (G3)
==========================  ===================================
setup slack at SS           +4.9 ps
hold slack at FF            +7.6 ps (10 ps uncertainty)
power at 1.5 GHz            353.4 mW (A0: 329.8 mW at 1.41 GHz)
static drop                 VDD 3.46% at (159.3, 119.6 um), VSS within 3%
synthesized cells           90,408
cell area                   22,748 um2
throughput                  3.0 cycles a triangle
==========================  ===================================

Layout G4
---------

G4 is G3 with two grade settings of the flow (``flow/README.rst``, The
1.5 GHz grade), built at 6ac3558, each aimed at one of SG3's misses:

- **Constant outputs.** Before global routing every constant AXI output gets
  a tie cell of its own beside its pin, on a held net, and the two shared tie
  cells go: 12 ports, 12 tie cells, no buffer on any of them.
- **M5 straps.** SG3's worst VDD cell stood at the west end of a row stub in
  the 7 um channel east of a queue register file (159.0 to 165.9 um at
  y = 119.6 um). The channel held one VDD strap at 164.05 um, since the one
  at 158.65 um falls on the macro's halo, so the stub drew from one end: the
  cell read 11.6 mV of drop at the strap and 10 mV more along 5 um of rail,
  beside a clock leaf buffer of 32.7 uW. At 2.7 um for each net every such
  channel holds two straps of each net. The extra stacks from M2 to M5 cost
  M3 tracks, and the global router's edges over the reduced capacity rose
  from 5 to 10, every one with free tracks.

==========================  ==========  ===========  =========  ==========  ===========================
Stage                       WNS (ps)    TNS (ps)     Hold (ps)  Failing     Overflow
==========================  ==========  ===========  =========  ==========  ===========================
clock tree                  +1.99       0            +6.83      0           n/a
global routing              +9.90       0            +10.01     0           10 edges over reduced cap.
final                       +4.97       0            +9.05      0           0 router violations
==========================  ==========  ===========  =========  ==========  ===========================

A clean checkout at 6ac3558 built G4 again to the same final DEF, byte for
byte (digest 825af3426be8baae...). The own checks pass on G4: SLVT 10.9%
(16,567 of 152,125 cells), hold buffers 3.3% (9,575 buffers, 748.5 um2 of
22,902.3 um2), 16 chains of 1,772 to 1,773 flops with 30,446 bits shifted
through the placed and the routed netlist, none wrong, the four-state reset,
and the two-step proof of the routed netlist against the grade's RTL
(``make equiv-final PART=tfw_1g5``, both steps EQUIVALENT). The floorplan
check again reads 72.9% after placement, listed.

PG4, sign-off's ``--only electrical,slack,ir`` on G4, passed all three: no
pin over 80 ps, VDD 1.43% (9.0 mV) and VSS 1.95% (12.3 mV), setup +4.4 ps,
hold +8.4 ps.

Sign-off of G4 (SG4)
--------------------

SG4 is the whole sign-off of G4 with ``--record``, from the clean checkout
at 6ac3558 (``signoff run --record -j 10 signoff/tfw_1g5.toml``, 55 minutes
at 10 cores)::

    PASS  electrical   13 of 13 items passed, 943 s
    PASS  slack        36 of 36 items passed, 988 s
    PASS  power        3 of 3 items passed, 1927 s
    PASS  drc          3 of 3 items passed, 2375 s
    PASS  ir           2 of 2 items passed, 2414 s
    PASS  clocks       10 of 10 items passed, 3314 s
    PASS  sdc          22 of 22 items passed, 3315 s
    SIGNOFF PASS tfw_1g5: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its worst setup paths at SS, with the budgets counted from the mean register
arrival of 322.5 ps (``scripts/timing_paths.py`` on the run's
``timing/func/SS``)::

    +4.4 ps  axi_wready -> u_writeout.axi_wdata[491]$_DFFE_PP_  logic 191.9 ps in 10 cells, capture clock 292.2 ps (-30.3 from mean)
    +4.5 ps  axi_wready -> u_writeout.axi_wdata[487]$_DFFE_PP_  logic 191.7 ps in 10 cells, capture clock 292.3 ps (-30.2 from mean)
    +5.0 ps  axi_wready -> u_writeout.axi_wdata[482]$_DFFE_PP_  logic 191.6 ps in 10 cells, capture clock 292.6 ps (-29.9 from mean)

These are the W ready paths of P3 at the W data registers' load select; the
AW ready paths now start at +12.7 ps (``u_writeout.order_write[0]``). The
worst hold path is +8.4 ps at FF with 10 ps of uncertainty, from
``u_queue.gen_buffer[3].collect[177]`` into a queue word register, a short
register-to-register path.

==========================  ===========================================
Figure                      SG4 (G4)
==========================  ===========================================
setup slack at SS           +4.4 ps
hold slack at FF            +8.4 ps (10 ps uncertainty)
power at 1.5 GHz            354.2 mW (A0: 329.8 mW at 1.41 GHz)
static drop, VDD            1.43% (9.0 mV), worst at the supply pins of
                            ``u_intake.gen_window_bank[0].u_window_bank.u_macro``
                            (6.2, 133.1 um)
static drop, VSS            1.95% (12.3 mV), worst at the supply pins of
                            ``u_queue.gen_queue_bank[0].gen_queue_slice[4]``
                            ``.u_queue_slice.u_macro`` (183.5, 135.7 um)
synthesized cells           90,408
cell area                   22,902 um2
throughput                  3.0 cycles a triangle
==========================  ===========================================

The drop is judged with the 2 mW of the limits added to each register
file's Liberty clock-pin power, as for A0 (README, weaknesses).

Two-slot W output (G9, G10)
---------------------------

The grade's W output became two slots behind a registered 2:1 select
because ``axi_wready`` did not fit at the W data registers' load selects.
On layout G9 the buffer tree to the 577 selects and the select took 223 ps
of the ready's 286 ps, and the path missed setup by 34.88 ps at 608
endpoints in the flow and by 32.0 ps at sign-off (SG9s). The trial G10
loaded the W register through eight clock gates with the ready in their
enable. The flow cloned them into 68 leaf gates that each need 61.7 ps of
enable setup, and the path still missed by 21.4 ps. With the two slots the
ready reaches only the valid bits and the pointer, and G12 met timing
(run table).

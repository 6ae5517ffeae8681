Catboat-TFW integration notes
=============================

The TFW is one flat hard block, ``tfw``, with 26 register-file macros inside.
Its die is 255.52 x 151.894 um and its core 251.424 x 147.69 um, fixed at RTL
freeze. Every wide interface leaves the south (long) edge towards the tiler,
and the clock, reset and scan pins are on the north edge. The block runs on
``gpu_clk`` at 1.41 GHz (709 ps) and is closed at SS (0.63 V, 100 C) for setup
and at FF for hold. These notes give what chip integration needs to place,
supply, clock and connect it. What the ports do is in the Catboat-TFW
interface note.

Figures name the layout and the run that gave them. Layouts, sign-off runs
and the stand-alone power run P10 are those of the run table and the run
records. Figures that rest on the register files' typical-only views are
estimates.

Two instances
-------------

The GPU has two geometry front ends, and each gets one instance of the same
block. Both instances use the same GDS, abstract, timing models and netlist
of one revision. The block has no instance number, strap pin or parameter,
and nothing inside tells the two apart.

Shared by the two instances:

- ``gpu_clk``, from the chip's clock tree.
- ``gpu_rst_n``, the reset of the whole ``gpu_clk`` domain. The same reset
  holds both tilers and the L2 write ports.
- The supplies VDD and VSS.

Per instance:

- The varying, topology and response channels to its own front end's tiler.
- One AXI4 write master into L2. ``axi_awid`` is the buffer number (0 to 3)
  in both instances, so the interconnect must keep the two masters apart by
  port and not by ID. The block offers a burst's W beats without waiting for
  ``axi_awready``, so a beat can complete before its burst's AW transfer when
  the L2 takes data first, as AXI4 allows. The interconnect must not rely on
  the address arriving first (Catboat-TFW interface note, AXI write master).
- The configuration (buffer bases, sizes, strides and declarations), the
  replay bits and the counters, all set through the instance's topology
  channel. The two instances must be given separate buffers in memory,
  because nothing keeps their writes apart.
- Sixteen scan chains.

Each instance is placed in orientation R0 with its south edge towards its
tiler. The tiler's pins keep bit 0 of every bus at the west end and the
channel between them has no room for crossings. A mirrored instance (MY)
would reverse every bus, and any other orientation would turn the pins away
from the tiler. The abstract blocks M1 to M9 over the whole die, so the top
routes no signal or power across an instance.

Pins against the tiler
----------------------

The block has 1,082 pins in the abstract of layout L19 and of B0 (``make
views`` on L19, built at 7b0ff80): 1,080 signal pins and the two supply pins.

=====  ======  =======  ======================================
Layer  Inputs  Outputs  Supply
=====  ======  =======  ======================================
M5     187     370
M7     168     355
M9                      VDD and VSS (next section)
=====  ======  =======  ======================================

The 1,045 south pins follow the tiler's order from west to east. Within an
interface the valid comes first, then its buses with bit 0 at the west end,
and the ready closes it. Four empty slots separate two interfaces.

=========  =====================================================  =====
Interface  Order west to east                                     Pins
=========  =====================================================  =====
varying    valid, data[255:0], slot[4:0], last, ready             264
topology   valid, data[63:0], ready                               66
response   valid, data[63:0], ready                               66
AXI AW     valid, addr, len, size, burst, id, cache, prot, ready  64
AXI B      valid, resp, id, ready                                 6
AXI W      valid, data[511:0], strb[63:0], last, ready            579
=========  =====================================================  =====

The south pins stand 2 um in from each corner of the die, at an even pitch of
0.236 um. Counted west to east over the pins alone, even pins are on M5 and
odd pins on M7, starting with ``vary_valid`` on M5, so each layer has a pin
every 0.47 um. Each pin sits on a track of its layer (M5 0.024 x 0.240 um,
M7 0.032 x 0.240 um).

The north edge holds 35 pins. ``gpu_clk`` is at the middle on M7, with
``gpu_rst_n`` 1 um west and ``scan_en`` 1 um east of it on M5. For the scan
pins the die width is cut into 16 equal stripes, and ``scan_in[i]`` and
``scan_out[i]`` sit at the west and east quarter of stripe i on M5.

Every output is driven from a flip-flop, and no path runs from an input port
to an output port. The ready outputs of the inbound channels (``vary_ready``,
``topo_ready``, ``axi_bready``) are registered. The ready inputs of the
outbound channels (``axi_awready``, ``axi_wready``, ``resp_ready``) reach one
clock-gate enable each in the same cycle and have the full input budget of
their channel.

Supplies and power grid
-----------------------

The supply pins VDD and VSS are the M9 straps of the block's mesh, 1.6 um
wide, with a strap of each net every 10.8 um and the two nets alternating.
The number of straps is read from the abstract that ``make views`` writes.
The top must land its supplies on these straps, since every layer up to M9 is
blocked over the die.

=====  ============  =====================  ====================================
Layer  Direction     Width and pitch        Use
=====  ============  =====================  ====================================
M1/M2  across        0.018 um, 0.54 um      rails along the rows
M5     up and down   0.12 um, 5.4 um        from the rails to the mesh
M5     up and down   0.216 um, 2.16 um      over each macro, onto its M4 bars
M8     across        2.0 um, 10.64 um       mesh
M9     up and down   1.6 um, 10.8 um        mesh and the supply pins
=====  ============  =====================  ====================================

Pitches are per net. M6 and M7 carry power only as via landings at the
crossings.

The limit is a static drop of 3% per rail at SS, with 2 mW drawn by each
register file. Sign-off feeds the supplies at the M9 pin shapes, so the
figures below are the block's own share. The top's drop to the M9 pins adds
to them, and the chip's budget must leave the block its part.

=============================================  ===============================  ============
Figure at SS                                   Value                            Source
=============================================  ===============================  ============
static drop on VDD                             1.36% (8.6 mV)                   S17 on L19
static drop on VSS                             1.85% (11.7 mV)                  S17 on L19
power                                          330.1 mW                         S17 on L19
power in the register files, clock, leakage    253.7 mW, 20.8 mW, 4.41 mW       S17 on L19
power drawn by each register file              9.8 mW on average                S17 on L19
=============================================  ===============================  ============

S17 is the whole sign-off of layout L19, whose M8 pitch is set from the core
height and whose row ends each have an M5 strap of both nets within 2.7 um
(layout notes, Power grid). The analysis charges each register file
with the 2 mW of the limits on top of what its Liberty view gives for its two
clock pins at 1.41 GHz. That is more than the limit's case of 2 mW, and the
pass covers that case.

Clock
-----

``gpu_clk`` enters at the middle of the north edge on M7. There is no clock
mux, divider or second clock inside the block, and the scan shift clock comes
in on the same pin. The tree places the register files ahead of the registers
that feed them, so that their 50 ps input hold is met by skew. The earliest
path in the tree therefore ends at a register file and not at a flip-flop.

The figures below come from ``make views`` on layout L19 (7b0ff80), with
extracted parasitics and the 5% derates. The latest arrival is at the
flip-flops, and the earliest early arrival at a flip-flop is given beside it.
The register files' clock pins are clocked earlier, from the early tree.

=====================================  ==============  ==============  ==============
``gpu_clk``                            SS              TT              FF
=====================================  ==============  ==============  ==============
flip-flops, late arrival               298.9-356.7 ps  222.1-270.3 ps  179.4-222.8 ps
flip-flop skew (late arrivals)         57.8 ps         48.3 ps         43.4 ps
flip-flops, earliest early arrival     253.9 ps        189.8 ps        153.9 ps
register file clock pins               166.8-294.2 ps  125.2-226.6 ps  101.5-189.4 ps
late insertion in the timing model     339.7 ps        257.4 ps        212.2 ps
=====================================  ==============  ==============  ==============

B0 has the same tree, and its figures differ from these by 0.1 ps at most.

Hold at the boundary needs the top's help. We timed the block's abstract and
models inside a wrapper whose registers are clocked with no delay. With a
propagated clock, hold into the block then fails by 127.1 ps at SS, 111.9 ps
at TT and 100.3 ps at FF (views of L19). The top's tree must therefore clock
the registers that feed the block about as late as the block's early
insertion at its registers, or the top must add that much delay on every
input path. With an ideal clock the timer takes the block's tree delay off
both edges, as a top sees the block before its own tree is built.

Reset
-----

``gpu_rst_n`` is synchronous and active low. It resets the whole ``gpu_clk``
domain, and it comes from the SoC's reset controller, which holds the tilers
and the L2 ports in the same reset so that both ends of every channel reset
together, as AXI requires. No flip-flop has an asynchronous reset. The pin is
timed as a functional input (Port budgets), so it must be driven from a
register on ``gpu_clk``, and the clock must run while reset is low.

The testbench holds the reset low for 5 to 8 cycles, and no shorter reset has
been verified. The reset controller should hold it low for at least 5 cycles
of ``gpu_clk``.

=================================================  ==========================================
Event                                              Edge of ``gpu_clk``
=================================================  ==========================================
``axi_awvalid`` and ``axi_wvalid`` low              from the first edge that samples the pin low
every ready and valid output low                   from the second edge after the pin falls
every unit in reset or out of it                   two edges after the pin changes
``axi_bready`` high                                by edge 4, where edge 1 is the first that
                                                   samples the pin high
``topo_ready`` high                                by edge 140, after the 128-cycle clear of
                                                   the replay bits
``vary_ready`` high                                only once a begin has been decoded
=================================================  ==========================================

A transfer offered in the first cycle after the reset is held by its source
until the block is ready, and then completes. Nothing accepted before a reset
appears at a port after it.

Scan
----

Every flip-flop is a scan flop in one of 16 chains. The flip-flops are cut
into 16 vertical stripes of equal count, and chain i runs from ``scan_in[i]``
to ``scan_out[i]`` through stripe i. On layout L19 and on B0 the chains
hold 1,783 or 1,784 flops each. The shift through every chain of the
routed netlists of L19 and E8 compares 30,620 bits with none wrong (scan
shift check of ``make checks`` and ``make checks-revb``). The register files
are not on the chains. The scan flops
have an inverted output only, so every chain inverts at each stage, and the
test program must take each chain's polarity from the netlist.

Mode ``scan_shift`` clocks the chains with ``scan_clk`` at 5 ns (200 MHz) on
the ``gpu_clk`` pin and leaves ``scan_en`` free. Every input and output,
``scan_en`` included, then has a 2 ns budget, so the fall of ``scan_en`` is
timed as well as the shift. ``scan_en`` is the test enable of every clock
gate, so all gated registers shift while it is high. In mode ``func``
``scan_en`` must be held at 0, and ``scan_out`` carries no meaning.

Port budgets
------------

The block's constraints give each port an external delay measured from the
mean clock arrival at the block's registers, not from the ``gpu_clk`` pin. A
maximum delay is the part of the cycle left to the top's side of the path,
and the minimum delay is 0 for every port. Sign-off holds every register on a
port path to within 35.4 ps (5% of the period) of that mean at each corner.

The block's flip-flops are clocked 298.9 to 356.7 ps after the pin at SS
(late arrivals, views of L19). A top whose registers are clocked earlier than
that sees the block's outputs leave later, and its inputs captured later,
than the budgets suggest, by the difference. The timing models carry the tree paths,
and the top must close the boundary with them and a propagated clock.

==============================================================  =========  ==========
Ports in ``func``                                               Direction  Max delay
==============================================================  =========  ==========
``vary_valid``, ``vary_data``, ``vary_slot``, ``vary_last``     in         280 ps
``topo_valid``, ``topo_data``, ``resp_ready``                   in         280 ps
``gpu_rst_n``, ``scan_en``, ``scan_in``                         in         280 ps
``vary_ready``, ``topo_ready``, ``resp_valid``, ``resp_data``   out        280 ps
``scan_out``                                                    out        280 ps
``axi_awready``, ``axi_wready``                                 in         355 ps
``axi_bvalid``, ``axi_bresp``, ``axi_bid``                      in         355 ps
``axi_aw*`` outputs, ``axi_w*`` outputs, ``axi_bready``         out        355 ps
==============================================================  =========  ==========

The budgets of ``scan_shift`` are given under Scan. The block was closed
with a ``BUFx4_ASAP7_75t_R`` driving every input and a load of 10 fF on every
output, and with 5% early and late derates on cells and nets.

Hand-off views
--------------

``make views`` writes the views of A0 into ``build/views/a0``, those of B0
into ``build/views/b0`` and those of the 1.5 GHz grade into
``build/views/tfw_1g5``. It reads the routed layout as it stands and starts no
flow stage, and each view is read back once by what would use it.

====================================  ===========================================================
File                                  View
====================================  ===========================================================
``tfw.gds``                           layout, the flow's merged GDS
``tfw.lef``                           abstract, every layer from M1 to M9 blocked over the die
``tfw_ss.lib``, ``tfw_tt.lib``,       timing models of mode ``func`` at SS, TT and FF
``tfw_ff.lib``
``tfw.v``                             netlist, without taps or filler
``tfw.spef``                          parasitics, one file for SS, TT and FF
``tfw_func.sdc``,                     constraints of each mode
``tfw_scan_shift.sdc``
====================================  ===========================================================

Notes for their use:

- Each timing model is written in a session of its own corner, because a
  session with several corners gives every model the slow clock-to-output.
  The models are written with the tree built and without the driving cell of
  the constraints, which would otherwise be counted into every arc. The top
  supplies its own drivers.
- The setup and hold arcs carry the block's derates. The delay arcs (clock
  to output and the tree paths) do not, and take the top's own cell derate.
  Clock uncertainty is not in the models.
- The models have no arc on ``scan_en``, on the twelve constant AXI outputs
  (``axi_awsize``, ``axi_awburst``, ``axi_awcache``, ``axi_awprot``) or on the
  unread ``topo_data[47:40]``. The timer notes the constant outputs when it
  reads a model. Scan shift is timed from ``tfw_scan_shift.sdc`` on the
  netlist.
- The kit's extraction rules hold one RC model, so one SPEF serves every
  corner, as in sign-off.
- The written SDC sets its budgets against one reference register
  (``-reference_pin``), the one nearest the mean clock arrival at SS and FF
  together, so that it stands without the sign-off command's SDC procedures.
- The register files have a typical view only, which the block times with a
  derate of 10% (0.90 early, 1.10 late on their cells) at every corner. Every
  path through a register file starts or ends at a register inside the block,
  so the derate does not reach the arcs at the ports.
- The register files have no layout of their own, and the GDS holds them as
  empty cells. The chip's merge must supply their layout. Simulation of the
  netlist must use the block's own register-file models, because the kit's
  Verilog has the wrong ports.

Read back through the written SDC, the flat block of L19 has a worst setup
slack of +5.5 ps and a worst hold slack of +21.8 ps at SS in ``func``. The
read-back is no sign-off. Sign-off run S17 on L19 gives +17.4 ps of setup at
SS and +9.6 ps of hold at FF over both modes.

Revisions A0 and B0
-------------------

A0 tapes out on the base rules. B0 is a hold and slew ECO on the routed A0
database and is held to the SoC's revised rules. Both use the same
outline, pins, pin order, macros, clock tree and register placement, so a top
built around A0 takes B0 without a change of floorplan, supply or clock.

====================================  ==============================  ==============================
Rule or property                      A0                              B0
====================================  ==============================  ==============================
hold uncertainty, both modes          5 ps                            10 ps
setup uncertainty                     25 ps                           25 ps
maximum transition                    120 ps                          80 ps
constraints                           ``constraints/tfw.sdc``         ``constraints/tfw_revb.sdc``
layout                                routed block of record          ECO on a copy of A0
instances the ECO may touch           none                            4% of A0's, 5,085 on L19
instances the ECO touched             none                            248 (0.195%), run E8 on L19
====================================  ==============================  ==============================

The ECO may add buffers and resize or move combinational cells. We count the
4% on A0's netlist without filler, tap and decap cells, macros included
(127,146 instances on L19), and count an instance under each of added,
resized, moved and removed that is true of it, as sign-off does. On L19 the
ECO (run E8) added 134 buffers, resized 54 cells, moved 60 and removed none.
Registers, clock cells, macros and pins kept A0's places and masters (``make
check-eco``, sign-off ``frozen`` in B10). Its views come from
the same ``make views``, and their clock and pin figures equal A0's to
0.1 ps.

The 1.5 GHz grade
-----------------

The grade ``tfw_1g5`` fits the same slot: the same die, core, pins and pin
order, the same function at every port, the same supply pins and the same
port budgets in picoseconds, at 666 ps in place of 709 ps, held to revision
B's rules (10 ps hold uncertainty, 80 ps transition). Its RTL differs inside
the write-out, the pack and the memory wrappers only (specification, The
1.5 GHz grade). Each register file's read and write clocks are gated by the
access enables, with ``scan_en`` opening every gate in scan shift, and
nothing changes at the ports. The grade's ``axi_wdata``, ``axi_wstrb`` and
``axi_wlast`` are driven through a 2:1 select of two registers by a
registered pointer rather than straight from a flip-flop, and no input port
reaches them in the same cycle. What differs for integration is the timing
views, the clock arrivals and the power.

The layout of record of the grade is G14, built at 7b0ff80 from the RTL with
the bursts by kilobyte, deadline and age and the two-slot W output (burst
choice record, run table).
Release 1.4's G7 stays
buildable from commit 48666b8, and release 1.3's G6 and release 1.2's G4,
without the gates, from their own commits.

=====================================  ==============  ==============  ==============
``gpu_clk`` (grade, G14)               SS              TT              FF
=====================================  ==============  ==============  ==============
flip-flops, late arrival               327.3-386.5 ps  245.1-294.8 ps  199.2-244.7 ps
flip-flop skew (late arrivals)         59.2 ps         49.8 ps         45.5 ps
flip-flops, earliest early arrival     277.3 ps        208.7 ps        170.1 ps
register file clock pins, late         225.3-313.6 ps  167.1-240.6 ps  132.9-200.2 ps
late insertion in the timing model     368.0 ps        280.8 ps        233.1 ps
=====================================  ==============  ==============  ==============

The figures come from the grade's views on G14, which the same ``make views``
writes into ``build/views/tfw_1g5`` from the grade's constraints. The
abstract has the same 1,082 pins on the same layers and places as A0's. With
a propagated clock and no delay in the wrapper's tree, hold into the block
fails by 98.1 ps at FF (114.2 ps at SS), so the top must clock the
registers that feed the grade about as late as its early insertion, as for
A0. The grade's tree is later than A0's (368.0 ps against 339.7 ps of late
insertion at SS), so a top balanced to A0's views is not balanced to the
grade's: it takes the grade's own views.

A GDS tells which part it is only by its contents, since every part has the
top cell ``tfw`` and the same outline and pins. The grade's GDS is the one
that ``make final PART=tfw_1g5`` writes into ``build/tfw_1g5``. The DEF
digest of A0's layout L19 begins db21879f88cb9840 and that of B0's E8
eed0161598958e46. A GDS holds the time it was written, so a
rebuild gives the same DEF but another GDS digest: a top should record the
digest of the GDS it takes.

The grade draws 245.2 mW at 1.5 GHz at SS from the workload's activity,
of which 156.3 mW is the register files with the limits' 2 mW each (A0:
330.1 mW at 1.41 GHz), and its static drop at SS is 1.00% on VDD and
1.12% on VSS over the same M9 supply pins as A0 (SG11, the grade's
whole sign-off on G14). Its core
grid has M5 straps every 2.7 um for each net where A0's have 5.4 um; M8, M9
and the supply pins are A0's. The constant AXI outputs are driven by a tie
cell each, where A0 drives them from two shared tie nets; their values are
the same. The grade's final DEF from layout G14 has the digest
b4448a88c5c6bbb6...

Open items
----------

A0 on layout L19 and B0, the ECO E8 on it, are signed off: their whole runs
S17 and B10 give SIGNOFF PASS with every check passing. B10 has no pin over
the 80 ps rule (the worst is ``axi_awsize[1]`` at 79.0 ps at SS), +17.4 ps
of setup at SS and +4.6 ps of hold at FF. The grade on G14 gives SIGNOFF
PASS in its whole run SG11, with +4.7 ps of setup at SS and +8.1 ps of hold
at FF. Its own floorplan check reads a placed utilization of 73.6% against
72%, which ``signoff/pending`` lists (area recovery record).

Release 1.4 (commit 48666b8) was signed off on A0's layout L13, B0's ECO E3
and the grade's layout G7, which build from that commit (release 1.4
record). The views of A0, B0 and the grade were written and read back from
L19, E8 and G14 with every read-back check passing. The grade's GDS digest
begins 705f47c56ffff3e1, and its LEF (e1e054b8fdd01ea2) is the same as A0's
and B0's.

Other limits of what was checked:

- The DRC deck of sign-off ran on 84 of the die's 416 windows in each run.
  Other draws of windows were checked on each GDS of L13 (release 1.1
  record), and not on L19's.
- The kit has no LVS deck, so LVS traces the GDS's metal and vias to the
  cells' pins.
- The register files' timing is from typical-only views with a 10% derate,
  and their power from their Liberty view and the limits' 2 mW, so paths
  through them and the drop are estimates.

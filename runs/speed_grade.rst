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
port inputs off the gates and counters below.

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

Worst setup paths at SS
=======================

These are the worst setup paths of the functional mode at SS, with 25 ps of
uncertainty and 5% derates, from the sign-off's timing of three layouts: L9
(run T8, ``signoff run --only slack,clocks`` on L9, which read the same
+13.1 ps as the whole run S8), L10 (the whole run S10) and L13 (the whole run
S12). Every path ends at
a register or a clock gate of the write-out, pack, assembly or intake, and
none comes from a register file. The S10 and S12 lines are printed by
``scripts/timing_paths.py`` from the run's ``timing/func/SS`` folder.

L9 (S8, T8)
-----------

=========  ==========================================  ==========================================  ==================================================================================
Slack      Start                                       End                                         What limits it
=========  ==========================================  ==========================================  ==================================================================================
+13.1 ps   ``topo_data[60]``                           ``u_assembly.capture_open``                 280 ps port budget; two hold buffers take 82 ps of it ahead of about seven cells
+13.6 ps   ``vary_valid``                              ``u_intake.pending_slots[90]``              280 ps port budget into the slot decode
+14.7 ps   ``axi_wready``                              ``u_writeout.axi_wvalid``                   355 ps AXI budget; two hold buffers
+16.0 ps   ``u_pack.a_address[22]``                    ``u_pack.c1_vertex_address[87]``            17 cells of address arithmetic in one pack stage
+17.5 ps   ``u_pack.u_fit.remaining_high_less[56]``    ``u_pack.u_fit.remaining_high_less[71]``    the fit's comparison chain
=========  ==========================================  ==========================================  ==================================================================================

L10 (S10)
---------

The L10 layout differs from L9 only in the power grid, yet its worst paths
are all from ``axi_wready``, the W channel's handshake, into the data gate's
clock-gate enables and the count of beats owed::

    mean register clock arrival 306.0 ps over 28257 register clock pins
    worst setup paths
        +14.0 ps  axi_wready -> u_writeout.u_data_gate.u_icg_leaf11  logic 152.5 ps in 10 cells, capture clock 229.3 ps (-76.7 from mean)
        +16.5 ps  axi_wready -> u_writeout.beats_owed[2]$_DFF_P_  logic 226.9 ps in 11 cells, capture clock 278.5 ps (-27.5 from mean)
        +19.7 ps  axi_wready -> u_writeout.u_data_gate.u_icg_leaf10  logic 137.3 ps in 8 cells, capture clock 224.0 ps (-82.0 from mean)
        +20.5 ps  axi_wready -> u_writeout.u_data_gate.u_icg_leaf34  logic 143.2 ps in 9 cells, capture clock 227.6 ps (-78.4 from mean)
        +21.5 ps  axi_wready -> u_writeout.u_data_gate.u_icg  logic 137.7 ps in 8 cells, capture clock 223.1 ps (-82.9 from mean)

In the worst path the input's 355 ps budget counts from the budget's
reference register, which the late timing clocks at 331.9 ps, while the early
timing clocks the capturing leaf gate at 229.3 ps, since a clock gate sits
one level above the registers it drives. With 60 ps of setup at the gate's
enable and 25 ps of uncertainty, 709 - 355 - 102.6 - 60 - 25 = 166.4 ps are
left for 152.5 ps of logic (the input buffer and nine small cells). The path
is a short logic chain against an early capture clock, not a deep select or a
missing stage, and it would gain only from a later gate clock, which the
frozen tree does not allow.

L13 (S12)
---------

On L13, the layout of record, the worst path is again a port input, now from
``resp_ready`` into the write-out's marker count, and the next are the
``axi_awready`` paths into the burst counts and one pack stage::

    mean register clock arrival 281.2 ps over 28271 register clock pins
    worst setup paths
         +9.6 ps  resp_ready -> u_writeout.marker_count[2]$_DFF_P_  logic 312.3 ps in 11 cells, capture clock 257.9 ps (-23.3 from mean)
        +15.4 ps  axi_awready -> u_writeout.outstanding[7]$_DFF_P_  logic 243.3 ps in 8 cells, capture clock 253.9 ps (-27.3 from mean)
        +15.7 ps  axi_awready -> u_writeout.beats_listed[5]$_DFF_P_  logic 236.6 ps in 7 cells, capture clock 252.9 ps (-28.3 from mean)
        +15.7 ps  u_pack.fetch_step[2]$_DFFE_PP_ -> u_pack.current_lane_starts[6]$_DFF_P_  logic 602.6 ps in 16 cells, capture clock 257.1 ps (-24.1 from mean)
        +15.9 ps  axi_awready -> u_writeout.gen_builder[0].list_count[1]$_DFF_P_  logic 237.4 ps in 8 cells, capture clock 252.8 ps (-28.4 from mean)

The ``resp_ready`` path carries 11 cells against a 280 ps budget, a long
logic chain from a port whose budget leaves 429 ps less the clock's
uncertainty; it was among the four paths that failed on L11 (-5.0 ps), and
closes on L13, whose tree keeps the port registers within 15.1 ps of the mean
at SS (30.3 ps on L11).
The capture clock in this list is the early arrival with its derate, while
the table below gives the arrival midway between early and late, as the mean
is taken.

The ``axi_awready`` input
-------------------------

Before the tree this input sets the placed slack (-41.5 ps at L5), because
its budget is timed from an ideal clock. After the tree, the budget counts
from the mean register arrival, and the path closes by as much as the capture
registers' clock stands near that mean:

======  ======  ==========  ===============================================  ==============  ===========
Run     Layout  Slack       Capture register                                 Clock arrival   From mean
======  ======  ==========  ===============================================  ==============  ===========
T8      L9      +23.6 ps    ``u_writeout.outstanding[15]``                   308.8 ps        +0.5 ps
T8      L9      +24.0 ps    ``u_writeout.outstanding[14]``                   n/a             n/a
S10     L10     +28.9 ps    ``u_writeout.gen_builder[0].list_count[1]``      301.8 ps        -4.2 ps
S10     L10     +35.6 ps    ``u_writeout.gen_builder[2].list_count[1]``      301.7 ps        -4.2 ps
S10     L10     +35.9 ps    ``u_writeout.u_address_gate.u_icg`` (enable)     n/a             clock gate
S12     L13     +15.4 ps    ``u_writeout.outstanding[7]``                    276.6 ps        -4.6 ps
S12     L13     +15.9 ps    ``u_writeout.gen_builder[0].list_count[1]``      275.3 ps        -5.8 ps
======  ======  ==========  ===============================================  ==============  ===========

The mean register arrival was 308.3 ps on L9, 306.0 ps on L10 and is
281.2 ps on L13, at SS.
The T8 run's own folder was not kept, so its figures are those noted from it
at the time; the S10 figures can be printed again from the run's folder.

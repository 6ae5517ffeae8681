Runs
====

Layout runs are at full size with the 26 register files, 8 threads, from the
commit named. Slack is the worst setup slack at SS and the worst hold slack at
FF, each at one corner with 5% derates and the clock uncertainty. Up to
placement the clocks are ideal and slack comes from the placement estimate;
after the tree it is propagated, and the final figures come from the flow's
extraction. Overflow is the global router's count of gcell edges over their
reduced capacity after repair. DRC is the detailed router's count. Area is the
standard-cell area without filler, taps and decaps.

======  =========  ==========  ==========  ===========  =========  ===========  =====  ===========
Run     Commit     Stage       WNS (ps)    TNS (ps)     Hold (ps)  Overflow     DRC    Area (um2)
======  =========  ==========  ==========  ===========  =========  ===========  =====  ===========
P1      7a755c4    placement   -31.4       -398         n/a        n/a          n/a    n/a
L1      c2e83b6    placement   -42.5       -1,067       n/a        n/a          n/a    n/a
L1      c2e83b6    clock tree  +4.96       0            +9.92      n/a          n/a    n/a
L1      c2e83b6    global rt.  +21.6       0            +10.85     5 edges      n/a    n/a
L1      c2e83b6    final       +18.46      0            +10.40     5 edges      0      n/a
L2      c274995    final       +9.96       0            +10.95     n/a          0      n/a
L3      21f7ee7    clock tree  +9.08       0            +9.97      n/a          n/a    n/a
L3      21f7ee7    final       +7.53       0            +9.42      13 edges     0      20,634
L4      1fe330c    clock tree  +6.98       0            +9.75      n/a          n/a    n/a
L4      1fe330c    final       +12.15      0            +8.95      6 edges      0      20,571
L5      fa860af    placement   -41.5       -1,055       n/a        n/a          n/a    n/a
L5      fa860af    clock tree  +13.18      0            +9.80      n/a          n/a    n/a
L5      fa860af    global rt.  +7.74       0            n/a        7 edges      n/a    n/a
L5      fa860af    final       +7.70       0            +7.57      7 edges      0      20,478
L6      5f381b1    final       +15.58      0            +8.50      10 edges     0      21,092
L7      ab344b9    final       +15.86      0            +7.53      4 edges      0      21,302
L8      d71fc1f    final       +9.81       0            +8.81      2 edges      0      21,278
L9      1ac226d    final       +9.08       0            +7.72      2 edges      0      21,278
L10     7362d35    final       +12.70      0            +9.55      8 edges      0      21,063
L11     e52e3a3    final       +3.02       0            +9.08      1 edge       0      20,591
L12     1fb2752    final       +9.40       0            +10.54     n/a          n/a    n/a
L13     333b5c2    final       +7.76       0            +8.45      1 edge       0      20,487
G0      465f068    clock tree  -47.5       -3,040       +8.7       n/a          n/a    n/a
G0      465f068    global rt.  -18.87      -277         +10.07     0 edges      n/a    n/a
G0      465f068    final       +4.37       0            +8.83      n/a          0      n/a
G1      0ff4a95    clock tree  -3.92       -11.9        +9.38      n/a          n/a    n/a
G1      0ff4a95    global rt.  +0.60       0            +10.03     5 edges      n/a    n/a
G1      0ff4a95    final       +5.05       0            +8.93      5 edges      0      n/a
G2      3fa6316    final       +5.05       0            +8.93      5 edges      0      n/a
G3      86adb31    final       +5.19       0            +8.76      n/a          0      n/a
G4      6ac3558    clock tree  +1.99       0            +6.83      n/a          n/a    n/a
G4      6ac3558    global rt.  +9.90       0            +10.01     10 edges     n/a    n/a
G4      6ac3558    final       +4.97       0            +9.05      10 edges     0      22,902
G5      dae0466    clock tree  -42.39      -21,503      +1.24      n/a          n/a    n/a
G5      dae0466    global rt.  -27.82      -10,194      +7.86      n/a          n/a    n/a
G5      dae0466    final       -27.14      -9,330       +8.61      n/a          0      n/a
G6      06d3ac8    clock tree  -0.15       n/a          +9.45      n/a          n/a    n/a
G6      06d3ac8    global rt.  +2.21       0            +10.03     n/a          n/a    n/a
G6      06d3ac8    final       +4.70       0            +7.53      n/a          0      22,713
H1      51ea1c9    clock tree  -7.24       -264         +9.96      n/a          n/a    22,502
H2      51ea1c9    clock tree  +1.57       0            +9.03      n/a          n/a    22,630
H3      51ea1c9    clock tree  +0.08       0            +9.76      n/a          n/a    22,478
H4      51ea1c9    clock tree  -0.20       -0.3         +9.71      n/a          n/a    22,419
H5      51ea1c9    clock tree  -15.97      -2,219       +9.85      n/a          n/a    22,720
H6      51ea1c9    clock tree  -0.96       -5.4         +9.87      n/a          n/a    22,436
H7      51ea1c9    clock tree  -5.03       -247         +9.29      n/a          n/a    22,594
H8      51ea1c9    clock tree  -31.67      -13,172      +5.73      n/a          n/a    22,724
H9      51ea1c9    clock tree  +0.01       0            +8.61      n/a          n/a    22,490
H10     51ea1c9    clock tree  -0.12       -0.1         +9.07      n/a          n/a    22,375
H11     51ea1c9    clock tree  -3.57       -3.6         +2.05      n/a          n/a    22,562
H12     51ea1c9    clock tree  -77.10      -40,795      +1.46      n/a          n/a    22,282
H13     51ea1c9    placement   n/a         n/a          n/a        n/a          n/a    20,417
H14     51ea1c9    placement   n/a         n/a          n/a        n/a          n/a    20,510
G7      76968ab    placement   -87.89      -17,006      n/a        n/a          n/a    20,436
G7      76968ab    clock tree  +1.27       0            +9.65      n/a          n/a    22,353
G7      76968ab    global rt.  +5.88       0            n/a        n/a          n/a    n/a
G7      76968ab    final       +6.04       0            +9.14      n/a          0      22,748
M1      70bc8b9    final       +11.28      0            +8.78      n/a          0      n/a
M2      9000ade    final       +8.42       0            +7.93      n/a          0      n/a
M3      51d2f81    final       +15.53      0            +9.81      n/a          0      n/a
M4      51d2f81    final       +5.63       0            +5.32      n/a          0      n/a
M5      837bf56    final       +18.01      0            +9.66      n/a          0      n/a
M6      837bf56    clock tree  -86.40      n/a          +2.46      n/a          n/a    n/a
M6      837bf56    final       -61.66      n/a          +4.69      n/a          0      n/a
L14     a0097c2    final       +14.57      0            +9.59      1 edge       0      20,547
G8      a0097c2    clock tree  -29.60      n/a          n/a        n/a          n/a    n/a
G8      a0097c2    global rt.  -7.58       n/a          n/a        2 edges      n/a    n/a
G8      a0097c2    final       +0.61       0            +3.24      n/a          0      n/a
M7      trial      final       +6.38       0            +8.86      n/a          0      n/a
L15     d90725b    final       +14.55      0            +9.81      n/a          0      20,677
G9      9cfd253    final       -34.88      -12,312      +3.36      n/a          0      23,066
G10     trial      final       -21.40      -702         +3.17      n/a          0      22,704
L16     1e0f71e    final       +9.47       0            +8.60      n/a          0      n/a
W1      trial      final       -12.40      -268         +6.11      n/a          n/a    n/a
G11     c8029a8    final       +5.56       0            +7.98      n/a          0      n/a
R1      trial      final       +9.43       0            +9.19      n/a          0      n/a
L17     ef66af5    final       +9.99       0            +9.68      n/a          0      20,791
G12     ef66af5    final       +4.31       0            +3.21      n/a          0      23,306
L18     4542678    final       +9.61       0            +10.00     n/a          0      20,765
G13     4542678    final       +5.82       0            +8.46      n/a          0      n/a
L19     7b0ff80    final       +5.51       0            +10.11     n/a          0      20,772
G14     7b0ff80    final       +4.92       0            +8.60      n/a          0      23,354
======  =========  ==========  ==========  ===========  =========  ===========  =====  ===========

G0 to G4 are layouts of the 1.5 GHz grade at 666 ps (the grade's run record),
G5 and G6 the grade with gated register-file clocks (power recovery record).
H1 to H14 are the area recovery trials, each G6's flow at 51ea1c9 with the
change that the area recovery record names (H15 to H23 went as far as
placement only and are in that record), and G7 is the grade's layout of
record since then, built from a clean clone of 76968ab; its DEF digest begins
3576f33b592a484d.
M1 to M7 are the layouts made while the port faults' mends were merged
(port faults record): A0 on the mend of a begin inside a capture alone (M1),
with the write-out and queue changes (M2), the intake's beat count (M3) and
the status, assertion and ``LANES`` changes (M5), and the grade on the tree
of M3 (M4) and of M5 (M6). In M6 the grade's W data registers were clocked
68 ps ahead of the register arrival that the port budgets count from, and
``axi_wready``, which selects the load of all 578 of them, missed by 61.66 ps
at 975 endpoints. L14 is A0's layout of record since then, DEF digest
7eb35ec4d18b22a3, and G8 the grade's, where the same path closes after one
repair round at +0.61 ps. M7 is a trial of the grade, on a copy of a0097c2's RTL
that did not land, with a two-entry W output that takes the ready off the
578 loads: +6.38 ps, but 596 more
registers and 73.5% placed utilization, and not part of the change set.
L15 is A0's layout of record on the two-beat burst choice (burst choice
record), DEF digest 8e80327164273248, and G9 the grade's on the same RTL. In
G9 the ready select of the W data registers misses again, by 34.88 ps at 608
endpoints, where G8 met it by 0.61 ps. G10 is a trial of the grade on branch
commit af15105, which did not land: the W register loads through eight
clock gates with the ready in their enable. The flow clones each gate at the
leaves, and the ready then reaches 68 gate enables with 61.7 ps of
setup each, so the worst path still misses by 21.40 ps, at fewer endpoints.
The specification's grade section gives the same budget for a ready that
drives a gate enable, and the grade's run record the figures of both.
L15's whole run S14 failed the static drop on VSS, 3.155% at replay register
file 1's clock buffer at the end of a row piece 4.4 um from its VSS strap
(layout notes, Power grid). R1 is A0 with row end straps on the RTL of
01b1039 (branch commit 937f66b), whose ``ir`` check alone read VDD 1.36%
and VSS 1.85%. L16 is A0 with the half bursts of the burst choice record,
before the straps. W1 is the grade with its two-slot W output alone (branch
commit accdffa, RTL of 01b1039): the W data path met, and the worst path
moved to the replay token count into the pack's fit (-12.40 ps), with
``axi_wready`` into the slots' valid bits at -8.45 ps behind four hold
buffers. G11 is the grade with both changes, before the straps. L17 and G12
are the layouts of record since then, with the half bursts, the two-slot W
output of the grade and the row end straps: L17's DEF digest begins
e91fa86c8fb10acc and G12's d15d283ad3f135c8.
L18 and G13 are A0 and the grade on the RTL of 4542678, whose bursts keep to
aligned kilobytes, finish at a deadline of 24 cycles and leave oldest first
(burst choice record). The whole run S16 of L18 failed one item: sign-off's
port check found ``axi_awready`` driving a NOR2 with no buffer between,
because repair at placement and at the tree had taken its buffer out (on G13
it drove an OR2). From 7b0ff80 the tree stage gives such a port a buffer
again and holds every input's net from then on (layout notes, Clock tree).
L19 and G14 are the layouts of record since then, and E8 the ECO on L19. E7,
the ECO on L18, was its first build. On L19 the ECO at first left
``scan_en`` at 82.2 ps against 80 ps, since its held port net took no
buffer, so from 40e6c9b the ECO releases the input port nets for its slew
repair. L19's DEF digest begins db21879f88cb9840, E8's eed0161598958e46 and
G14's b4448a88c5c6bbb6.
Every overflow above is of the reduced capacity only; the router reported free
raw tracks on each edge. L1 was built with a scan enable walk edit that was
committed as c2e83b6 afterwards, and L2 with the register file slew aim and
buffer names of c274995 before the power grid change of a5bb91d. L4 to L6
differ only in the power grid and, from L6, in the rows that are removed
between macros. L7 adds the strong clock gate for spread register groups and
L8 the slew margin of repair on global routes, and L9 a second design repair
after timing repair on global routes. L10 changes only the M8 pitch of the
power grid (power grid run record); its eight edges are over by one track
each. L10 was built again on a new machine from an empty build folder at
fe214f2, to the same DEF, byte for byte, in 7 minutes 40 seconds at 8
threads. L11 carries the RTL change that closes the rate of strips of 13, 1,
1 and 1 components; its worst setup paths end in the intake
(``u_intake.port_tag[0]`` at +3.02 ps, ``u_intake.beat_index[3]`` at
+6.63 ps), which the change did not touch, and the next ones are in the pack
and write-out from +14.9 ps. L12 and L13 carry
the same RTL with a route stage that times and repairs the routed design
against the SDC read after extraction, and register file clock buffers made
for rev B's 80 ps (``runs/register_file_clocks.rst``). L12 has the larger
buffers beside the macros only; its final report was read, and the rest of
its figures were lost when L13 was built in the same folder. L13 adds the
halfway repeaters and is the layout of record: its flow figures are taken
against the routed reference, and a separate session read +8.25 ps at SS.
L13 was built twice in the same folder, the second time after a change of a
log line only, to the same final figures, and its final DEF's digest begins
919820ce8e909a92. L7 was also built by CI from
a clean clone, to the same DEF. Placement slack is limited by the input path from
``axi_awready`` into the outstanding-burst counts of the write-out, timed
from an ideal clock at placement; it closes once the tree sets the port
budgets from the mean register arrival.

Sign-off runs
-------------

======  ======  ==========================================================================
Run     Layout  Result
======  ======  ==========================================================================
S1      L1      FAIL, 18 passed: gatesim, equiv, rtl, structure, crossings, power and ir
                could not read the netlist (a cell and a net of the same name);
                electrical 16 slew misses at SS; drc M6.W.2 and V7.M7.EN.1;
                parasitics; record (no figures yet)
S2      L3      FAIL, 26 passed: structure (constant outputs and unread inputs not
                yet listed), ir 6.05% VDD and 5.18% VSS; setup +15.4 ps, hold +9.0 ps
S3      L4      ir 4.15% VDD and 3.07% VSS; every other check that had reported
                passed when the run was stopped for the next layout
S4      L5      FAIL, 27 passed: ir 3.73% VDD; setup +10.8 ps, hold +7.2 ps
S5      L6      FAIL, 26 passed: ir 3.25% VDD; clocks 61.3 ps of clock slew at TT
                at four register clock pins, against 60 ps
S6      L7      FAIL, 26 passed: electrical 127.7 ps at three pins of one net at SS;
                ir 3.71% VDD, listed as open
S7      L8      electrical 129 ps at three pins of one net at SS; ir 3.79% VDD,
                listed as open; every other check that had reported passed when
                the run was stopped for the next layout
S8      L9      OPEN, 27 passed: ir 3.79% VDD, listed as open; setup +13.1 ps,
                hold +7.9 ps
P10     L10     ``--only power,ir``: ir passes, 2.27% VDD and 2.23% VSS at SS
S9      L10     every check that had reported passed (setup +14.0 ps); the
                machine was shut down before the verdict
S10     L10     PASS, 28 passed: ir 2.27% VDD and 2.23% VSS; setup +14.0 ps,
                hold +9.6 ps; 335 mW; 47 minutes, recorded
S11     L11     stopped after the timing checks: slack fails, setup -18.1 ps at
                SS on vary_valid to u_intake.port_tag[0]; every other check
                that had reported passed; the RTL change was taken out
B1      E1      stopped after 2,133 s for the RTL trial of L11: electrical
                fails (clock pins over 80 ps, not yet listed); frozen, slack,
                equiv and 14 others passed
B2      E1      OPEN, 28 passed: electrical, 38 clock pins over 80 ps at SS
                and 4 at TT and FF, listed; setup +14.5 ps, hold +3.9 ps with
                10 ps; 0.14% touched; 55 minutes, recorded
R1      L10     release 1.0, A0 from a clean checkout of 8f0fe9f with the
                release bars: PASS, 29 passed, record compared; 51 minutes
R2      E1      release 1.0, B0 with the release bars: electrical fails on the
                listed clock slew; stopped after 66 minutes (release record)
S12     L13     PASS, 27 passed (lock not compared: the run stood outside the
                project's usual folder); setup +9.6 ps at SS on resp_ready to
                u_writeout.marker_count[2], hold +9.0 ps at FF; ir 2.26% VDD
                and 2.44% VSS; 329.8 mW; 46 minutes, recorded
B3      E2      stopped after 2,266 s: electrical open, three data pins at
                82.2 ps at SS; no clock pin over 80 ps; every other check that
                had reported passed (ECO run record)
R3      L13     release 1.1, A0 from a clean checkout with the release bars:
                PASS, 29 passed, record compared; 49 minutes
B4      E3      PASS, 29 passed, from the clean checkout of the release: setup
                +9.2 ps, hold +4.0 ps with 10 ps, worst slew 78.9 ps at SS, no
                clock pin over 80 ps; 0.16% touched; 50 minutes, recorded
R4      E3      release 1.1, B0 from the same checkout with the release bars:
                PASS, 30 passed, record compared; 46 minutes
SG0     G0      grade, ``--only slack,clocks,electrical,sdc``: electrical fails
                on two ports without a buffer; setup +3.4 ps at SS, hold
                +8.1 ps at FF (grade run record)
B5      E3      PASS, 29 passed, at cd54a1c from a clean checkout that rebuilt
                L13 and E3 to the release digests: the ECO share counted over
                L13's 125,519 instances, 0.165% (207 touched); other figures
                as B4; 66 minutes at 6 cores, recorded
SG2     G2      grade, whole run with ``--record``, stopped after 11 minutes:
                electrical fails on the twelve constant AXI outputs at
                333.6 ps; setup +5.0 ps at SS; 15 checks passed
SG3     G3      grade, whole run with ``--record`` from a clean checkout at
                86adb31: electrical fails on eight constant AXI outputs at
                108.2 ps at SS, and ir on VDD at 3.46%, both listed since;
                26 passed, setup +4.9 ps, hold +7.6 ps, 353.4 mW; 51 minutes,
                recorded
PG4     G4      grade, ``--only electrical,slack,ir`` on the tree of 6ac3558:
                electrical, slack and ir pass (each fails only on the pending
                row that no longer applies); VDD 1.43%, VSS 1.95%; setup
                +4.4 ps, hold +8.4 ps
SG4     G4      grade, whole run with ``--record`` from a clean checkout at
                6ac3558: PASS, 28 passed; setup +4.4 ps (``axi_wready`` into
                the W data registers), hold +8.4 ps at FF; VDD 1.43%, VSS
                1.95%; 354.2 mW; 55 minutes at 10 cores, recorded
RG1     G4      release 1.2, the grade from the same checkout at dc5886c with
                the release bars: PASS, 29 passed, SG4's record compared;
                52 minutes
RA1     L13     release 1.2, A0 from the same checkout at dc5886c with the
                release bars: PASS, 29 passed, S12's record compared;
                57 minutes
RB1     E3      release 1.2, B0 from the same checkout at dc5886c with the
                release bars: PASS, 30 passed, B5's record compared;
                47 minutes
PG6     G6      grade, ``--only power,slack,electrical,ir`` on the tree at
                a7c39c7: all four pass; 242.0 mW; VDD 0.99%, VSS 1.12%;
                setup +6.95 ps, hold +6.58 ps
SG6     G6      grade, whole run with ``--record`` from a clean checkout at
                589e784: PASS, 28 passed; 242.0 mW against the goal of
                300 mW; setup +6.95 ps, hold +6.58 ps at FF; VDD 0.99%,
                VSS 1.12%; 54 minutes at 12 cores, recorded
RA2     L13     release 1.3, A0 from a clean checkout at 06d3ac8 with the
                release bars: PASS, 29 passed, S12's record compared;
                51 minutes at 8 cores beside the grade's layout
RB2     E3      release 1.3, B0 from the same checkout at 06d3ac8 with the
                release bars: PASS, 30 passed, B5's record compared;
                49 minutes at 12 cores
RG2     G6      release 1.3, the grade from a clean checkout at 9366721 with
                the release bars: PASS, 29 passed, SG6's record compared;
                242.0 mW; 59 minutes at 14 cores
SG7     G7      grade, whole run with ``--record`` on the clean clone of
                76968ab brought to f53e96c: PASS, 28 passed; setup +5.02 ps,
                hold +8.77 ps at FF; 241.0 mW; VDD 0.99%, VSS 1.12%;
                62 minutes at 12 cores, recorded (area recovery record)
RA3     L13     release 1.4, A0 in one ``make signoff
                SIGNOFF_FLAGS="--release -j 12"`` from a clean checkout of
                38b5e51 into an empty build folder: PASS, 29 passed, S12's
                record compared; DEF at release 1.1's digest; 46 minutes
RB3     E3      release 1.4, B0 in the same target run: PASS, 30 passed,
                B5's record compared; DEF at release 1.1's digest; ECO
                check and two-step proof pass; 48 minutes
RG3     G7      release 1.4, the grade in the same target run: PASS, 29
                passed, SG7's record compared; 241.0 mW; setup +5.02 ps,
                hold +8.77 ps; DEF 3576f33b592a484d as SG7's; 62 minutes.
                The whole target: exit 0, 3 hours 17 minutes
                (release 1.4 record)
S13     L14     A0 after the port faults' mends, whole run with ``--record``
                on 89c79c8: OPEN, 23 passed; open bench, coverage, mutants,
                gatesim and goals, all listed (run captures seed 8 against the
                locked model's rule on W before AW, 13, 1, 1, 1 strips at
                3.047); setup +19.4 ps, hold +9.6 ps; ir 2.14% VDD, 2.25%
                VSS; 329.3 mW; 30 minutes at 12 cores, recorded
B6      E4      B0, whole run with ``--record`` on df5d07b: OPEN, 24 passed,
                open on the same five; ECO share 0.198%; worst slew 79.0 ps;
                setup +19.4 ps, hold +4.6 ps with 10 ps; 40 minutes, recorded
SG8     G8      grade, whole run with ``--record`` on c9e5a34: OPEN, 23
                passed, open on the same five; setup +4.6 ps, hold +3.2 ps at
                FF; 245.6 mW; VDD 1.00%, VSS 1.12%; 33 minutes at 12 cores,
                recorded
S14     L15     A0 on the two-beat burst choice, whole run with ``--record``
                on 808da6d: FAIL, 27 passed; ``ir`` failed, VSS 3.155% at
                replay register file 1's clock buffer (burst choice record,
                layout notes); bench, coverage, mutants and gatesim pass
                with the locked model that takes W ahead of AW; 34 minutes
                at 8 cores with a layout beside it, recorded
SG9s    G9      grade, ``--only slack,electrical``: setup -32.0 ps at 569
                endpoints (``axi_wready`` into the W data registers), and
                ``port_buffers`` failed on ``axi_awready``
S15     L17     A0 with half bursts and row end straps, whole run with
                ``--record`` on c388354: PASS, 28 passed; setup +12.1 ps, hold
                +9.2 ps; VDD 1.36%, VSS 1.85%; 331.3 mW; coverage 99.7% of
                lines and 99.2% of branches, mutants 30 of 30 and 17 of 20;
                27 minutes at 10 cores, recorded
SG12s   G12     grade, ``--only slack,electrical``: both pass on the items,
                setup +13.5 ps and hold +1.7 ps, and fail only on the rows
                for G9's misses, which then left ``signoff/pending``
B8      E6      B0 on L17, whole run with ``--record`` on 66a3ed6: PASS, 29
                passed; ECO share 0.449%; worst slew 78.2 ps; setup +12.2 ps,
                hold +4.2 ps with 10 ps; 25 minutes at 10 cores, recorded
B9      E6      B0 on L17 with the ports bench's queue cases as an extra
                bench, whole run with ``--record`` on 73dc168: PASS, 29
                passed; figures as B8's, mutants 30 of 30 and 17 of 20
                (B8 without the extra bench: 28 of 30 and 16 of 20); 27
                minutes at 12 cores, recorded
SG10    G12     grade, whole run with ``--record`` on c9e4ab7: PASS, 28
                passed; setup +13.5 ps, hold +1.7 ps at FF; 246.3 mW; VDD
                0.99%, VSS 1.12%; mutants 30 of 30 and 17 of 20; 27 minutes
                at 10 cores, recorded
S16     L18     A0 on the bursts by kilobyte, deadline and age, whole run
                without ``--record`` on 4542678: FAIL, 28 passed;
                ``port_buffers`` failed on ``axi_awready``, which drove a
                NOR2 with no buffer between; mutants 30 of 30 and 16 of 20
                (survivor 101 new); 29 minutes at 10 cores
S17     L19     A0 with port buffers after the tree, whole run with
                ``--record`` on df20d27: PASS, 28 passed; setup +17.4 ps,
                hold +9.6 ps; VDD 1.36%, VSS 1.85%; 330.1 mW; coverage 99.7%
                of lines and 99.2% of branches, mutants 30 of 30 and 17 of
                20 (101 caught by ``burst_shapes``); 31 minutes at 10 cores,
                recorded
B10     E8      B0 on L19, whole run with ``--record`` on df20d27: PASS, 29
                passed; ECO share 0.195%; worst slew 79.0 ps
                (``axi_awsize[1]``); setup +17.4 ps, hold +4.6 ps with 10 ps;
                mutants 30 of 30 and 17 of 20; 36 minutes at 10 cores,
                recorded
SG11    G14     grade with port buffers after the tree, whole run with
                ``--record`` on df20d27: PASS, 28 passed; setup +4.7 ps,
                hold +8.1 ps at FF; 245.2 mW; VDD 1.00%, VSS 1.12%; worst
                slew 72.6 ps; mutants 30 of 30 and 17 of 20; 40 minutes at
                10 cores with a CI run beside it, recorded
======  ======  ==========================================================================

S10 ran at 8 cores while the flow was rebuilt beside it at another thread
count, which rewrote the layout files under it with the same content (the
final DEF's digest was the same before and after). Its verdict lines::

    PASS  slack        36 of 36 items passed, 655 s
    PASS  electrical   13 of 13 items passed, 639 s
    PASS  ir           2 of 2 items passed, 2047 s
    PASS  drc          3 of 3 items passed, 2393 s
            note: the deck ran on 84 of the die's 416 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2487 s
            note: survivor 93 (control): rtl/tfw_writeout.sv:560: '!axi_awvalid' stuck at 1, in the logic of u_writeout.drained
            note: survivor 97 (control): rtl/tfw_config.sv:372: u_config.place_valid inverted in 'place_valid && place_step == 4'(t)', in the logic of u_config.gen_step[9].u_gate.enable
            note: survivor 101 (control): rtl/tfw_intake.sv:594: '!write_valid' stuck at 0, in the logic of u_intake.head_free
    PASS  rtl          7 of 7 items passed, 2820 s
            note: not a full proof: 5 of 89244 compare points rest on 20000 random cycles (u_config.captured[2], u_config.captured[3], u_config.captured[4] and 2 more)
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tfw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The items of ``ir``::

    drop/VDD: 2.2678 % (at most 3), 14.3 mV at rebuffer16457 (159.192, 119.07)
    drop/VSS: 2.2333 % (at most 3), 14.1 mV at u_queue.gen_queue_bank[0].gen_queue_slice[3].u_queue_slice.u_macro_clock_buffer (165.51, 147.96)

Records
-------

- ``first_synthesis.rst``: cell counts for every lane count, and why 16 lanes
  stay.
- ``global_route.rst``: the overflow where the pack crosses into the queue
  columns, and the layer reserves and via stacks that cured it.
- ``clock_tree.rst``: clock gates at the leaves of the tree.
- ``register_file_clocks.rst``: the level at which each register file hangs
  on the tree, the slew aim, and the buffers and repeaters for rev B.
- ``first_signoff.rst``: the first whole sign-off runs and the fixes between
  them.
- ``intake_order.rst``: varying beats that wait only for the words that name
  their slot.
- ``power_grid.rst``: the static drop at SS and the grid changes that it
  called for.
- ``timing_paths.rst``: the worst setup paths at SS of S8 and S10, and the
  ``axi_awready`` input against the mean clock arrival.
- ``bench_rates.rst``: how the bench measures a rate, the three old misses
  that were the measuring window's, and the miss of the strips of 13, 1, 1
  and 1 components with the three attempts that closed it.
- ``queue_entry_mutant.rst``: survivor 90 of the mutant check, why the
  bench missed it and the run that catches it.
- ``eco_sizing.rst``: the rev B misses on the routed A0 layouts before the
  ECO, the budget and the repair order.
- ``eco.rst``: the rev B ECOs E1 on L10, E2 and E3 on L13 and E4 on L14,
  what they touched and their timing.
- ``release_1_0.rst``: the release runs of A0 and B0 of L10 from a clean
  checkout, and the DRC deck on another draw of each GDS.
- ``release_1_1.rst``: the same for A0 and B0 of L13, with three other draws
  of each GDS.
- ``speed_grade.rst``: the 1.5 GHz grade from its baseline by class of
  path, each RTL and flow change with its gain, layouts G0 to G4 and the
  closing run SG4.
- ``release_1_2.rst``: the release runs of the grade, A0 and B0 from one
  clean checkout, their own checks and views, and the rebuilt digests.
- ``release_1_3.rst``: the release runs of A0, B0 and the gated grade, its
  own checks, proof and views, and the rebuilt digests.
- ``area_recovery.rst``: the grade's placed area taken apart, the
  recovery attempts with their figures, and layout G7.
- ``release_1_4.rst``: one run of the whole sign-off target from a clean
  checkout: A0, B0 and the grade on G7 under the release bars, their own
  checks and proofs, and the digests.
- ``register_file_gating.rst``: the grade's gated register-file clocks in
  the RTL, each gate's enable and the checks of the change.
- ``power_recovery.rst``: the grade's power from G4's baseline through the
  gated layouts G5 and G6, with the figures before and after.
- ``port_faults.rst``: the faults found at the ports, their causes, mends
  and tests, the rates before and after, and the locked model's rule on W
  before AW.
- ``burst_choice.rst``: the write-out's burst choice for strips of 13, 1, 1
  and 1 components, traced and changed.
- ``ci.rst``: the CI steps, their lanes and a measured run on a clean clone.
- ``signoff.csv``: the main figures of each part's run of record (S13 for
  A0, B6 for B0, SG8 for the grade), written by ``signoff run --record``,
  which later whole runs are held to.

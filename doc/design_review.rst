Catboat-TFW design review
=========================

Before any design work, concrete cases were worked through the plan against
the requirements in one round, with only the requirements and the plan at
hand, and only faults that a case could show were kept. These are R1 to R11.
Working cases through the fixed plan later gave five more, S1 to S5, and
working the plan of the 1.5 GHz grade against the records of release 1.1
gave P1 to P5. Working the plan of the grade's register-file clock gating
against the records of release 1.2 gave Q1 to Q3, and working the plan of its
area recovery against the records of release 1.3 gave five more. That review
numbered them S1 to S5; they are T1 to T5 here, since S1 to S5 name an
earlier round. Working the plan of the write-out's bursts by kilobyte,
deadline and age through concrete cases gave U1 to U4.
Every fix below is in the specification or the interface note, and every row
names the bench run, model or flow check that covers it.

The bench runs are those of the testbench (``+test=NAME``). Layouts L1 to L9
and sign-off runs S1 to S8 are those of the run table in runs. The Murphi models
``tfw_messages`` and ``tfw_replay`` run with ``make model``, and a failure run
is a copy of a model with one rule taken out, which must fail.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix, or why none
     - covered by
   * - R1
     - A count of references loses later uses. In a strip, one reference to
       slot 2 serves three triangles. After the first of them has read it the
       count is zero, the tiler may rewrite slot 2, and the third triangle
       takes the new vertex. A fan's centre fails the same way.
     - high
     - Count one use per vertex of each primitive token, returned when the
       pack has read that vertex. The tiler reuses a slot only after the word
       (or restart, draw word or end) that completes or discards its last
       primitive.
     - ``tfw_messages`` and its failure run ``use_per_primitive``; bench
       ``stalls`` and ``topologies``
   * - R2
     - A reference to a slot's new contents, taken while that slot's beat
       still waits in the skid, raises the count that the beat waits on, so
       the beat and the reference wait on each other.
     - high
     - A reference takes a slot only when no older beat of that slot is
       unwritten, and takes no use while it waits.
     - ``tfw_messages`` and its failure run ``skid_check``; bench ``stalls``
   * - R3
     - Every buffer writes every queue slice through its one write port. Four
       buffers of four components at aligned bases need four writes of one
       macro a cycle, and a triangle takes 12 cycles against 3.
     - high
     - A collecting register for each buffer, pending entries, and a bank
       arbiter that gives each bank one whole-entry write a cycle. The fill
       compare counts them.
     - bench ``workload`` (``FIGURE triangle_cycles``) and ``rates``
   * - R4
     - At a capture boundary, beats of the next capture can be compacted with
       the old declaration, and a configuration write after an end can change
       the schedule and bases of primitives still in flight.
     - high
     - After an end ``topo_ready`` stays low until the pack, the queues and
       every write response have drained, and the end is then acknowledged.
       Configuration words are taken only between captures.
     - bench ``captures``; ``tfw_messages`` and its failure run ``end_rule``
   * - R5
     - On an outbound channel with a registered ready, a beat is sent twice or
       lost when ``axi_wready``, ``axi_awready`` or ``resp_ready`` changes.
     - high
     - AW, W and response are register slices. Their ready loads the output
       register in the same cycle through one clock gate per channel, within
       709 - 355 - 25 = 329 ps.
     - bench ``random`` (every ready toggled, each beat counted once); the
       sign-off timing of the three ready paths in sign-off runs S2 to S8
   * - R6
     - A reset in mid-burst with L2 not reset misframes the next bursts and
       takes stale write responses, and a vertex cut by the reset is misread.
     - high
     - The reset is that of the whole ``gpu_clk`` domain, which holds the
       tiler and the L2 port too, so both ends of every channel reset
       together. The interface note says what a reset does.
     - bench ``reset``
   * - R7
     - Lists, points and line strips fall below ceil(3n/LANES) cycles per
       triangle, because the varying port brings eight components a cycle and
       the copies of each vertex cost bank writes.
     - medium
     - None for lists, which the port limits. Fewer copies for the others,
       and the rate of every topology and n, with each miss and its cause,
       in the throughput table.
     - bench ``rates`` and ``topologies``; Throughput by topology
   * - R8
     - With ``LANES`` below 16 the goal of 3.0 cycles per triangle cannot be
       met, although the formula ceil(48/LANES) is.
     - medium
     - The goal follows ``LANES``. The locked 3.0 assumes 16 lanes and is
       restated, with its reason, if fewer are chosen.
     - the first synthesis record in runs (cell counts for each ``LANES``)
   * - R9
     - The cell limit of 160,000 (240,000 with its margin) lies beyond the
       sign-off command's capacity of about 110,000 cells, so it would not
       stop an oversize design.
     - medium
     - None to the limit, which is kept loose against synthesis settings. The
       first synthesis count is recorded, and a design above 110,000 cells is
       reduced before layout.
     - the first synthesis record in runs (87,031 cells at 16 lanes), and
       88,628 cells at the frozen RTL (b812932) in sign-off run S2
   * - R10
     - The plan put the macros' pins on a short side. They are on the west
       long edge (M4), and a queue slice turned to face south would be 28 um
       wide, so eight of them would fill the core.
     - medium
     - Macros are placed R0 or MY only, with north-south channels beside
       their pin edges.
     - the floorplan check (macro orientation, pin-edge channels), in CI and
       on layouts L3, L4, L7 (CI), L8 and L9
   * - R11
     - With ``scan_en`` held at 1 in scan shift, no edge passes a clock gate
       whose test enable is constant, so shift paths through clock gates are
       untimed in the flow, and the fall of ``scan_en`` is timed in no mode.
     - medium
     - Mode ``scan_shift`` leaves ``scan_en`` free with its 2 ns budget, and
       only ``func`` holds it at 0.
     - the sign-off timing in ``scan_shift`` at FF (S8: hold +7.9 ps);
       the scan shift simulation through every chain of the routed netlist of
       L9 (``make checks``)
   * - S1
     - A new vertex can overwrite a slot that an index word still needs, when
       that word has been accepted but not yet assembled (a triangle list
       word (0,1,2),(3,4,5) accepted while the pack is stalled, then a new
       vertex for slot 5).
     - high
     - The intake writes a beat only when no topology word accepted before
       it and not yet assembled names its slot, the slot's count is zero and
       assembly does not hold the slot, in this cycle or the last.
     - ``tfw_messages`` and its failure runs ``beat_order``,
       ``head_compare`` and ``held_check``; bench ``stalls``
   * - S2
     - Queue entries are overwritten while a buffer's pending entry is still
       busy, because only a full queue stalls the pack. Four buffers of four
       components at a 64-byte stride close an entry in every buffer each
       cycle, and so do counts of 13, 1, 1 and 1, packed.
     - high
     - Two pending entries for each buffer, and a pack stall predicted a
       cycle ahead from the pending entries and the closes of the next step.
     - bench ``pressure`` and ``workload``
   * - S3
     - Vertices of the next capture accepted before the end is decoded are
       compacted with the old declaration.
     - high
     - The tiler sends no varying beat of the next capture before it has
       received the end acknowledgement (interface note, Begin, end and
       captures).
     - bench ``captures``; ``tfw_messages`` and its failure run ``end_rule``
   * - S4
     - An incomplete list primitive can hang both channels. When the open
       vertex of a triangle list of four vertices is replaced before the draw
       word, the new vertex waits for the held slot, and the word that would
       release it waits behind a reference to the new vertex.
     - high
     - The release rule covers lists and line lists too. A slot held for an
       unfinished primitive is reused only after the restart, draw word or
       end that discards it.
     - ``tfw_messages`` and its failure runs ``release_rule`` and
       ``release_rule_unheld``; bench ``topologies``
   * - S5
     - Whole copies of a large vertex do not fit in the 32-word slot, so
       above W = 10 a vertex starts a read cycle of its own. A triangle of
       n = 40 must be read in 8 cycles and then takes 9.
     - medium
     - Copy only the head words that share a read cycle with the previous
       vertex (specification, Vertex window).
     - bench ``rates`` (``rate_strip_n40``); Throughput by topology
   * - P1
     - Slack on placement with an ideal clock is no guide for the port paths
       of the 1.5 GHz grade: L13's RTL placed at -63.4 ps and signed off at
       +9.6 ps, and placement moved unchanged write-out paths by 40 to 60 ps.
     - high
     - Each change of the grade is judged after the tree and at global
       routing, where the budgets count from the mean register arrival. A
       layout is routed in detail when its SS slack there is within about
       5% of the period (33 ps), with no gcell edge over its raw capacity and
       overflow no worse than L13's.
     - the slack after the tree and at global routing of each layout of the
       grade, in its run record (G0 onward)
   * - P2
     - The outbound readies (``resp_ready``, ``axi_awready``,
       ``axi_wready``) load register slices (R5) and cannot simply be
       registered. A late ``resp_ready`` offers a response twice, a late
       ``axi_awready`` loads a ninth burst, and a late W credit turns the
       five-cycle credit loop into six (about 3.6 cycles a triangle).
     - high
     - The counters are taken off the ports: both next values are formed
       from registered state and the ready selects between them at the flop.
       No stage is added, so the credit loops and the latency stay as they
       are.
     - bench ``random``, ``pressure`` and ``workload`` on the grade's RTL;
       the timing of the ready paths in the grade's run record
   * - P3
     - The W ready into its output register's clock gate has 123.4 ps on
       L10's figures against 137 to 153 ps of logic, because the gate is
       clocked one level above its registers (87 ps against 106 ps at global
       routing of G0).
     - high
     - In the grade the gates of the W, AW and response output registers
       open on a registered condition (a beat waiting, a burst found, a
       response to send), and the ready selects hold or load at each flop
       (specification, The 1.5 GHz grade).
     - the timing of the W ready paths in the grade's closing run
   * - P4
     - CI cannot hold 30 minutes with a second set of function checks and a
       second layout (A0's function checks take 12 to 14 minutes, its layout
       about 8, its proof up to 9).
     - medium
     - CI is planned from the measured time of each step, with independent
       steps side by side at pinned thread counts.
     - the measured time of each CI step in the README
   * - P5
     - The ECO share was computed over L10's 131,243 instances for an ECO
       on L13 (125,519), and sign-off counted 207 touched cells where the own
       check counted 206 (one cell was resized and moved).
     - medium
     - One counting rule on the same pair of DEFs, with the base from L13,
       and B0 recorded again.
     - B0's recorded sign-off run B5; ``make check-eco``
   * - Q1
     - The block's ``ICGx1`` gives about 357 to 385 ps of rise at SS into a
       register file's 25 fF clock pin (237 ps at TT), against 80 ps (60 ps
       on clock pins at TT). The flow keeps ``ICG*`` out of repair and leaves
       clock nets to the tree, so nothing would mend it, and two strong gates
       on a tapped tree net load it about five times more than one
       ``BUFx12f``.
     - high
     - The wrapper names ``ICGx8DC_ASAP7_75t_R`` for both gates. The tree
       hook hangs the macro's ``BUFx12f`` on the tree as before and lets it
       drive the two gates beside the pins, so the tapped net keeps the load
       of one buffer.
     - sign-off ``electrical`` and ``clocks``; the slew of the 52 gated
       clock nets in the flow's tree and final reports
   * - Q2
     - A gate hung where today's buffer is clocks the macro later (58 ps at
       FF with ``ICGx1``), so the 50 ps lead at FF becomes -8 ps and the
       3,744 macro inputs go from about +23 ps to -35 ps of hold.
     - high
     - The lead search times the macro through its gate at both corners,
       and taps the tree higher where the gate's delay asks for it.
     - hold at FF with 10 ps at sign-off; each macro's lead and input hold
       in the flow's final report (power recovery record)
   * - Q3
     - An enable predicted a cycle early opens the gate one edge before the
       write and closes it on the write's edge, so a lone queue entry after
       a gap is lost. The replay's write-back waits on the pack's ready in
       the same cycle, too late for a gate.
     - high
     - Each gate takes the register that already enables its macro for the
       next edge, with a new per-bank register for queue reads and a
       registered superset for replay writes. Each wrapper asserts on every
       edge that its macro's enable is never high while the gate is closed.
     - the wrappers' assertions in every bench run (``stalls``,
       ``pressure`` and ``random`` among them); the grade's gating bench
   * - T1
     - A recovery step before the tree judges slack with ideal clocks,
       which are wrong by tens of picoseconds here (L13 placed at -63.4 ps
       and signed off at +9.6 ps). A stall enable downsized from +30 to
       +5 ps at placement reads about -45 ps after the tree, so repair
       there fails or puts the buffers back, and the placed check passes
       while the routed layout keeps its area.
     - high
     - Recovery was timed with G6's clock arrivals at SS on all 28,831
       clock pins, and also tried after the tree. Every recovery that
       passed the check at placement came back fuller after the tree, so
       no recovery step is in the flow; only the scan enable chain, which
       the tree step replaces anyway, left placement.
     - slack after the tree and routed, placed and after-tree utilization
       of each trial, H1 to H14 and G7 (area recovery record)
   * - T2
     - The pipeline from a primitive's last index to its first queue write
       takes 10 of the 11 edges allowed, not 8, so one stage at most can
       be added on that path.
     - medium
     - No stage was added; no RTL changed for area.
     - the latency run and its assertion on the grade's RTL (SG7)
   * - T3
     - A duplicated register adds a scan flop of about 0.36 um2, about
       five average timing buffers, so duplication saves area only where
       each copy removes six buffers or more.
     - medium
     - No register was duplicated. Joining the RTL's equal registers (486
       of 28,358) took 0.93 points off at placement and broke setup by
       77 ps after the tree, so the copies serve timing.
     - cell classes before and after each layout (area recovery record)
   * - T4
     - The check compares the unrounded utilization, and the area drifts
       by about 100 um2 between layouts, so 446 um2 off "73.2%" can leave
       72.05%.
     - low
     - The check's own sum is taken on every layout: G6 73.2251%, G7
       72.6848%, each trial to three places.
     - the floorplan check's figure on each layout (area recovery record)
   * - T5
     - The W ready's budget before the tree is worth about 80 buffers, and
       without it G5's -27.1 ps returns.
     - low
     - Kept as it is.
     - the grade's routed timing (SG7)
   * - U1
     - A buffer whose stride leaves gaps (16 components at a stride of 128
       bytes) sends a one-beat burst every cycle, and each burst is
       outstanding for about 8 cycles with a response in the cycle after
       its beat, so the limit of 8 bursts a buffer binds, and a response
       8 cycles later halves the rate. The whole bursts of the former rules
       gave the same one-beat bursts there.
     - high
     - None in the design: the requirements fix 8 bursts outstanding per
       buffer. The specification's Throughput section now states that the
       rates assume a response within two cycles of a burst's last beat.
     - ports bench ``rates_blocks`` (strides of 128 and 256 bytes, each
       response on the cycle after the last beat)
   * - U2
     - The interface note counted the 24 cycles from the gathering of a
       burst's first block, the specification from the write-out's taking
       of its first entry; for a buffer of one component in 16 they differ
       by up to 16 cycles.
     - low
     - The interface note now counts from the write-out's taking of the
       block.
     - ports bench ``burst_shapes`` and the split sweeps
   * - U3
     - The example of points of 8 components in Measuring a rate still
       gave bursts of 32 points; under the deadline a kilobyte leaves as 13
       and 3 blocks.
     - low
     - The example now gives the two bursts.
     - the bench's rate run ``rate_points_n8`` (1.000)
   * - U4
     - The claim that a buffer of two thirds of the blocks sends whole
       kilobytes holds for strips and fans only: triangle lists of 16
       components run at 6 cycles a triangle on the varying port, and such
       a buffer then cuts its kilobytes at the deadline.
     - low
     - The claim now names strips and fans.
     - ports bench ``burst_shapes`` (strips)

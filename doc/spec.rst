Catboat-TFW specification
=========================

The transform feedback writer (TFW) captures the primitives of the binning
front end into up to four memory buffers. Vertices arrive on a 256-bit varying
channel and are held in a 32-slot vertex window. Primitive assembly builds
points, lines and triangles from a 64-bit topology channel, replay suppression
skips primitives that an earlier pass of the same batch already saw, and the
pack moves each primitive's declared components into four per-buffer write
queues. The write-out drains the queues over a 512-bit AXI4 write master to
L2. One instance sits in each of the GPU's two geometry front ends.

The block is one flat level, ``tfw``, in ASAP7 at 1.41 GHz (709 ps) at SS,
0.63 V and 100 C, with hold also signed off at FF. The port-level behaviour is
given in the Catboat-TFW interface note; this document gives the structure
behind it and derives its sizes and margins.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 16 50 14

   * - module
     - contents
     - macros
   * - ``tfw``
     - reset capture and fan-out, unit instances, scan ports
     -
   * - ``tfw_intake``
     - varying port register and two-entry skid, beat order tags, slot use
       counts, compaction, window writes
     - 8 window banks
   * - ``tfw_assembly``
     - topology port register and two-entry skid, word decode,
       list/strip/fan assembly, restart, draw ID, primitive ID, capture state
     -
   * - ``tfw_config``
     - configuration registers, declaration check, window layout and read
       schedule
     -
   * - ``tfw_replay``
     - replay bits with word cache, prefetch and write-back, batch clear
     - 2 replay memories
   * - ``tfw_pack``
     - fit check and counters, read schedule, bank read registers, two-stage
       crossbar, per-buffer rotate
     -
   * - ``tfw_queue``
     - per-buffer collecting register and pending entries, bank write
       arbiter, queue entries and their valid bits, fill counts, full stall
     - 16 queue slices
   * - ``tfw_writeout``
     - address generation, burst builder, AXI AW/W/B, end drain, responses
     -
   * - ``tfw_sram_128x64``, ``tfw_sram_64x64``, ``tfw_clock_gate``
     - wrappers of the register-file macros and of the clock-gating cell
     -

The sizing parameter ``LANES`` (pack lanes, 32-bit components moved per
cycle) is a parameter of ``tfw``. It is 16 and may be set from 8 to 16.

Vertex window
-------------

A vertex of n captured components (1 to 64) takes W = ceil(n/2) 64-bit words.
Word j holds captured components 2j (bits 31:0) and 2j+1 (bits 63:32). The
window has 32 slots of 32 words. Word p of slot s lies in bank p mod 8 at
address 4s + p/8, so any eight consecutive words of a slot lie in eight
different banks.

The pack reads a primitive as a stream of words, eight words in each cycle,
one from each bank. Vertex k of the primitive starts at stream position
S\ :sub:`k`. The intake writes every vertex at positions 0 to W-1 (its
canonical words) and, where the declaration needs them, one or two copies,
chosen so that each read cycle meets eight different banks:

- W from 1 to 7: full copies at positions W and 2W. S\ :sub:`k` = kW, and
  vertex k is read from its copy at kW. At W = 4 the copy at 8 would lie on
  the banks of the canonical words, so it is not written and vertex 2, which
  starts a read cycle, reads its canonical words.
- W = 8, 16, 24 or 32: no copy. S\ :sub:`k` = kW.
- W from 9 to 28 otherwise: one copy of the first H words at position W,
  where H = max(h(W), h(2W)) and h(x) = (8 - x mod 8) mod 8. S\ :sub:`k` =
  kW. The words of vertex k (k of 1 or 2) that share a read cycle with vertex
  k-1 (its head, the first h(kW) words) are read from the copy, the rest from
  the canonical words.
- W from 29 to 31: one copy of the first h(W) words at position W for vertex
  1's head, and vertex 2 starts a read cycle of its own, S\ :sub:`2` = 64,
  because its head no longer fits in the slot.
- Where a used buffer has a gap (a stride above 4 c\ :sub:`b`), the
  components of that buffer in one read cycle must belong to one vertex, so
  that they form one run of addresses. A vertex therefore shares the read
  cycle in which the vertex before it ends only when no buffer with a gap has
  components on both sides of that boundary. Otherwise it starts the next
  read cycle and reads its canonical words. When vertex 1 starts a read cycle
  of its own, so does vertex 2, because its boundary falls at the same place
  in the cycle (S\ :sub:`k` = 8 k ceil(W/8)). When only vertex 2 does,
  S\ :sub:`2` = 8 ceil(2W/8). Only the copies that a sharing vertex reads are
  written. At 40 components in buffers of 16, 8, 8 and 8 with a gap in
  buffer 2, for example, the shared cycles hold buffer 3 of one vertex and
  buffer 0 of the next, so a triangle still reads in 8 steps.

With these placements the word at stream position g of a read cycle t lies in
bank (g - 8t + r\ :sub:`t`) mod 8, where the rotation r\ :sub:`t` is fixed
for each cycle of the schedule. The pack turns the eight bank words back into
stream order with that rotation.

Read schedule
~~~~~~~~~~~~~

``tfw_config`` computes the schedule of a triangle from the declaration when
the begin is decoded, and holds it as a table of up to 12 steps. A line reads
the leading steps of the table that cover its two vertices, with the words of
vertex 2 masked, and a point those of vertex 0. Each step gives, for each of
the eight stream positions m in the step: valid, the vertex k (0 to 2), the
word j within the vertex, and the slot address high bits p/8 of the word it
reads; and for the step: the rotation r\ :sub:`t`, and the last step of each
vertex count (1, 2 and 3 vertices).

Units and their boundaries
--------------------------

Every unit takes ``clock`` (``gpu_clk``), ``reset`` (active high, a registered
copy of the port reset, two cycles after the pin) and ``scan_enable`` (to the
test enable of its clock gates). The units that drive a ready or valid port
(intake, assembly and write-out) also take ``port_reset``, the captured pin one
cycle after the pin. It holds those output registers low, so that they fall on
the second edge after ``gpu_rst_n`` falls, one edge before the logic behind
them is reset. The write-out also takes ``pin_reset``, the inverted pin
itself, which clears ``axi_awvalid`` and ``axi_wvalid`` on the first edge.
These outputs rise no earlier than the third edge after ``gpu_rst_n`` rises,
because ``reset`` holds them too.

Primitive tokens
~~~~~~~~~~~~~~~~

Assembly emits a stream of tokens, in topology order, to replay, which adds the
replay decision and passes them on to the pack. The pack passes the marker
tokens on, in order, to the write-out.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - kind
     - fields
   * - primitive
     - vertex count (1 to 3), three slots, primitive ID (14 bits), skip (set
       by replay)
   * - query
     - counter, the status bits that assembly and intake own
   * - begin
     - none; clears the counters and offsets
   * - end
     - none; the write-out drains and then acknowledges
   * - batch
     - replay flag; consumed by replay

Assembly takes one use of each vertex slot of a primitive as it emits the
primitive token. The pack returns the use when it has issued the last read of
that vertex, and at once for a skipped primitive or one lost to overflow.

Boundary signals
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - signal
     - from -> to
     - meaning
   * - ``token_valid``, ``token_ready``, ``token_*`` fields
     - replay -> pack
     - primitive and marker tokens as above
   * - ``config_write_valid``, ``config_write_register[7:0]``,
       ``config_write_value[47:0]``
     - assembly -> config
     - one configuration register write
   * - ``layout_ready``
     - config -> assembly
     - the window layout and schedule of the declaration are ready; a begin
       waits for it
   * - ``capture_mask[63:0]``, ``copy_position[1:0][5:0]``,
       ``copy_length[1:0][5:0]``
     - config -> intake
     - declaration and window layout: canonical word j at position j, and
       for each copy c with j below its length, also at its position + j
   * - ``window_read_enable[7:0]``, ``window_read_address[7:0][6:0]``
     - pack -> intake
     - read port of each window bank
   * - ``window_read_data[7:0][63:0]``
     - intake -> pack
     - macro read data, registered in the pack next to the banks
   * - ``slot_release_valid[2:0]``, ``slot_release_slot[2:0][4:0]``
     - pack -> intake
     - uses returned, up to three in a cycle
   * - ``end_done``
     - write-out -> assembly
     - the end acknowledgement has been sent; the topology channel reopens
   * - ``capture_open``
     - assembly -> intake
     - the varying channel may accept beats; set by a decoded begin, cleared
       on the cycle after an end is accepted at the port
   * - ``status_clear``, ``bad_vertex``
     - assembly <-> intake
     - a decoded begin clears ``bad_vertex``, which the intake sets on a
       ninth beat
   * - ``word_accepted``, ``word_done``
     - assembly -> intake
     - one pulse, a cycle late, for each topology word accepted at the port
       and for each word finished at the head of assembly
   * - ``word_slots[31:0]``
     - assembly -> intake
     - with ``word_accepted``, the slots that the accepted word names
   * - ``use_valid[2:0]``, ``use_slot[2:0][4:0]``
     - assembly -> intake
     - the uses of the primitive token emitted in the previous cycle
   * - ``held_valid[1:0]``, ``held_slot[1:0][4:0]``
     - assembly -> intake
     - the vertices that assembly holds for a later primitive
   * - ``pending_slots[3:0][31:0]``, ``pending_any[3:0]``
     - intake -> assembly
     - bit k of slot s: an accepted beat of slot s is not yet written, and
       its tag, before the words finished on the last two edges are taken
       off, is at most k; and whether any slot has bit k set
   * - ``token_*`` and ``token_replay``
     - assembly -> replay
     - the same tokens before the replay decision; the batch flag rides in
       ``token_replay``
   * - ``replay_clearing``
     - replay -> assembly
     - the replay bits are being cleared; ``topo_ready`` is low

Pipeline and latency
--------------------

The tiler's window is sized on a latency of at most 11 cycles from the
acceptance of a primitive's last index to that primitive's first queue write,
without contention. The planned pipeline uses 10. Replay sits between
assembly and the pack, not beside the pack as first planned, so that a
skipped primitive is dropped before it takes a pack read cycle; this costs two
cycles of the margin.

The ports cannot show this figure, so an assertion in ``tfw`` checks it. When
an index word is accepted while no word, token, pack step, unwritten beat or
stall is in flight, and its first step forms a primitive, that primitive must
reach its collecting register by the eleventh edge after the acceptance. In
the bench's latency run every isolated point gets there on the tenth edge.
The check gives no verdict in these cases:

- The word is accepted while the replay bits are cleared. The primitive then
  waits for the end of the 128-cycle clear.
- A stall, a replay skip or a loss to overflow comes within the eleven edges.
- The units are in reset on any of those edges, because the reset removes
  the primitive.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - edge
     - stage
   * - 0
     - index word accepted into the topology port register
   * - 1
     - decode and assembly; primitive ID given; token registered
   * - 2
     - replay word looked up in the word cache
   * - 3
     - replay decision registered; token enters the pack
   * - 4
     - fit check and counters; first step's bank read addresses registered
   * - 5
     - window banks read
   * - 6
     - bank read registers next to the banks
   * - 7
     - rotation into stream order and crossbar stage 1 (west half)
   * - 8
     - crossbar stage 2 (east half)
   * - 9
     - per-buffer rotate into queue dword positions
   * - 10
     - queue write: the components enter their buffer's collecting register

Intake
------

The intake keeps the two channels in the order of the Catboat-TFW interface
note (Window ownership) with four pieces of state.

- A beat's tag counts the topology words accepted before it that assembly has
  not finished. The intake counts words from ``word_accepted`` and
  ``word_done``, gives each accepted beat the current count and counts every
  non-zero tag down as words finish. Words finish in order, so a beat whose
  tag is zero is older than every word still in assembly.
- The word queue holds the slots named by each unfinished word, oldest first,
  as a 32-bit mask. Assembly decodes the mask (``word_slots``) from the slot
  fields below the word's count, in the cycle after the word is accepted, and
  gives zero for words other than index words. The words ahead of a beat are
  the first entries of the queue, as many as its tag.
- The use count of each slot counts the uses of primitive tokens between
  assembly and the pack. Uses taken and uses returned are kept as two 6-bit
  counts, each fed through a register of the last cycle's step, and a slot is
  idle when they agree and no taken step is on its way. Assembly's held
  vertices are not counted but reported as ``held_valid`` and ``held_slot``.
- The held slots of the last cycle are kept in a register.

The beat at the head of the skid is written only when no word ahead of it
names its slot, its slot is idle, and its slot is held neither in this cycle
nor in the last. A beat therefore passes words that do not name its slot, and
the varying port fills the window while assembly works through the words
before it. A word that names the slot keeps the beat back with all of its
slots until the word is finished, even where the step that took the slot has
already passed. From then on the use of the primitive, or the hold, keeps the
beat back.

The check of the last cycle's held slots covers a hazard of timing. A step
that puts a held vertex into a primitive takes it out of ``held_slot`` on the
edge on which the use is sent, and the use reaches the idle test one edge
later. No word ahead of the beat need name a held vertex, so without this
check a strip vertex could be written under the triangle that reads it.

A reference may take a slot only when no older beat of that slot is still
unwritten. ``pending_slots`` gives assembly, for each slot, whether such a beat
exists with a tag of at most 0, 1, 2 or 3, where the tags do not yet count
down for the words that assembly finished on the last two edges. With d the
number of those words, assembly reads bit d for the word at its head and bit
d + 1 for the word behind it, and registers the result for each slot position
of the word that will be at the head after the edge. A word that goes straight from the port to the head
waits one cycle while any older beat is unwritten, because the port arrives
too late for the slot multiplexers. A reference never waits for a beat
accepted after its word, so the channels cannot wait on each other. Older
beats only leave, so the registered result can be late only towards waiting.
A beat counts as pending until its last window write has left the write
stage. The macro write then comes at least five edges before the pack can
read that slot for a primitive that waited for it.

The ``word_*`` pulses and the use pulses reach the intake on the same edge,
one cycle after assembly acts. A word therefore leaves the word queue on the
edge on which its uses reach the idle test, and a beat that waited for the
word sees no cycle between the two.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - register
     - contents
   * - mask shift
     - the capture mask and its byte counts, shifted down a byte a cycle
       after each accepted beat and reloaded for each vertex
   * - port register
     - the beat, its slot and tag, and the compaction selects, computed
       before the beat arrives from the next beat's mask byte and captured
       position
   * - skid (2 entries)
     - the compacted beat: nine half-words in captured order from the
       position's parity, their valid bits, the first position and usable
       lanes of each set of words, and the slot
   * - write stage
     - the compacted beat and, for each bank, which of three sets
       (canonical, copy 0, copy 1) writes it, from which of five word lanes
       and at which row
   * - bank registers
     - each bank's write enable, address, data and half-word mask, next to
       the macro
   * - ``pending_slots``, ``pending_any``
     - four bits for each slot, and for each bit whether any slot has it
   * - use counts
     - taken and returned counts of 6 bits and their 2-bit steps, for each
       slot
   * - tags and word count
     - a 2-bit tag for each beat before the write stage, and the count of
       unfinished words
   * - word queue
     - the slot masks of up to three unfinished words, oldest first
   * - held slots
     - ``held_valid`` and ``held_slot`` of the last cycle
   * - ``bad_vertex``
     - set by a ninth beat, cleared by a begin

A beat takes one cycle in the write stage, and one more for each further set
that meets a bank it already writes in that beat. Beats that capture no
component and beats past the eighth are dropped at the port. ``vary_ready``
falls when the port register and the skid would hold three beats.

Assembly
--------

Assembly works on the word in its head register, which is loaded from the
oldest skid entry or straight from the port. An index word is taken in steps
of one cycle. A step forms at most one primitive and takes the slots that
primitive needs from the word and the held vertices. For a list topology it
also takes the word's leftover slots into the held vertices when they cannot
complete another primitive, so indexed lists form one primitive every cycle
across word boundaries. A restart that falls inside the slots a step would
take ends the step before it, with no primitive. Every other word takes one
cycle, or waits for token space (begin, end, query, batch) and for
``layout_ready`` (begin). ``topo_ready`` counts the words held after an edge
as if none finished in that cycle, so it stays low for a cycle longer only
while three words wait.

A begin is held for three cycles after a configuration write, so
``layout_ready`` must be low from the third cycle after a
``config_write_valid`` until the new layout is ready. The draw ID is not
kept, because no port reports it. A begin inside a capture starts a new one,
and an end outside a capture is acknowledged like any other.

Replay
------

Replay takes tokens into a lookup queue of four entries and looks up the
oldest. The ready to assembly counts only the entries held, so the pack's
ready, which depends on the token it is offered, stops at replay. The depth
lets assembly finish a topology word while the pack still works on earlier
primitives, because the intake writes a beat for a slot that a word names
only once that word is assembled. With two entries the strip workload of the bench took
3.74 cycles a triangle, and with four it took 2.99, both over the bench's earlier
window of triangles 150 to 1050.

The word cache holds the replay word of the current primitive IDs and the
prefetch register the next word. A primitive whose ID falls in the next word
moves the prefetch into the cache and writes the old word back on the same
edge. The following word is read from its macro in the next cycle and
registered straight from the macro a cycle later. A primitive that finds no
valid prefetch waits in the lookup queue. A new batch clears the cache and
writes zeros to all 128 rows of both macros in 128 cycles
(``replay_clearing``). A reset starts the same clear, so ``topo_ready`` rises
on the 131st edge after ``gpu_rst_n`` rises. A replayed batch writes the
cache back and reloads word 0 through the prefetch, which takes three cycles.

Pack
----

The pack takes one token a cycle from replay. A skipped primitive needs only
the release register, so it never takes a read cycle. Any other token waits
until the sequencer has issued the last step of the previous primitive and the
release register is empty, and a marker also needs one of four marker
credits. ``token_ready`` therefore depends on ``token_kind`` and
``token_skip`` in the same cycle.

At the fit check a primitive is counted and either handed to the sequencer or
lost. A lost or skipped primitive puts its slots into the release register,
which returns each use on its own port in the next cycle in which the
sequencer does not use that port. Byte offsets and the room left in each
buffer are split at bit 14, above the largest span of 3 x 4092 bytes, so the
loop from one fit check to the next holds only a 12-bit compare and sum.

The sequencer issues one step a cycle. While it is busy, the bank reads, lanes
and releases of its next step are worked out a cycle ahead, so the issue
starts from registers. Step 0 of a new primitive comes straight from the
schedule table, which does not change during a capture. The use of vertex k
returns with the bank reads of the last step that holds it, so the intake sees
it on the edge at which the banks sample that vertex's last read.

In a step, the components of one buffer form one run of consecutive
addresses: without a gap consecutive vertices are adjacent in every buffer,
and with a gap a step holds one vertex. The crossbar packs each buffer's
lanes to the bottom in stream order, in four stages that move a lane down by
1, 2, 4 and 8 (lower distances first, so that no two lanes meet), and the
per-buffer rotate turns the run to its first dword's place in the 64-byte
block. The run starts at the vertex's address when it opens that vertex's
components for the buffer, and follows the previous run otherwise. Only bits
12:2 of these addresses are kept, because two entries of a buffer lie at most
65 blocks apart.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - edge
     - register
     - contents
   * - 4
     - issue
     - bank read enables and addresses, releases, the buffer, vertex and
       validity of each lane, buffer addresses of the primitive
   * - 5
     - control 1
     - each buffer's member lanes, their count and first member, the
       addresses of the three vertices
   * - 6
     - bank words, control 2
     - macro data; each buffer's run position, entry closes and skip, and
       the packing distance of each lane
   * - 7
     - lanes, control 3
     - 16 components in stream order; network selects and dword masks
   * - 8
     - packed, control 4
     - each buffer's components packed in stream order
   * - 9
     - placed, control 5
     - each buffer's components at their dword positions

The queue predicts its stall a cycle ahead. The pack registers it in one copy
for each register group (issue, the five control stages, the eight bank
words, the four lane groups and the four buffers at edges 8 and 9), and each
copy drives the clock-gate enables of its group. In a cycle that the stall
holds, the bank read enables and the releases are registered low, because
the banks' outputs must keep the held step's words until the bank word
registers take them.

With ``LANES`` below 16, a step with a component at or above ``LANES`` takes
a second pass that reuses the held bank words and reads no bank. A primitive
then takes as many cycles as with 8 lanes, so the rate of ceil(3n/LANES)
holds at 8 and 16 lanes only.

Queue
-----

Each buffer has a collecting register, which is its tail entry, and two
pending entries. A step can close the collecting entry, because its run
starts in another block, and also close the entry that its run fills, so the
pending entries take entries by parity, as the banks do. Each bank takes one
whole entry a cycle, round robin among the buffers whose oldest entry not yet
granted has the bank's parity. An entry can win a bank in the cycle in which
it closes. A bank that no buffer asks for takes the second entry of the
buffer that wins the other bank, so a buffer can write both of its pending
entries in one cycle and in order. The grant is registered, so the macro's
write inputs come from flops, and the entry is written and shown to the
write-out on the next edge. On a begin or an end, every collecting entry that
holds a dword closes, so no entry holds dwords of two captures.

The round-robin pointer puts one buffer first on both banks for the next
cycle. This is a buffer with two entries waiting for a grant, because one
more loss would stall the pack, or else a buffer that has an entry waiting or
closing on this edge and at least two once the next step's closes are added.
Buffers that close an entry only now and then (one component in a buffer, for
example) therefore do not hold up a buffer that closes entries at every step.
The pointer is set from registers alone, without this cycle's grants, so the
arbiter and the stall sum behind it keep their depth.

The pack is stalled on the next edge when, for some buffer, the entries not
granted by the end of this cycle and the closes of the step that the next
edge takes add up to more than 2, or when the closes of this edge and the
next exceed the free entries after this edge's reads. An entry that wins a
bank in this cycle is written on the next edge and counts as gone by then, so
a buffer that closes two entries at every step is not held while both banks
are free to it. The free count is kept saturated at 7, so both sums use 2-
and 3-bit counts.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - register
     - contents
   * - collecting register
     - 16 dwords, one clock gate each, their valid bits and the entry's skip
   * - pending entries
     - two whole entries, even and odd
   * - entry details
     - for each of the 32 entries, the dword valid bits, the skip and the
       first-of-capture flag, written as the entry closes
   * - counts and pointers
     - entries to close, to grant and to write, pending, waiting and
       allocated counts, free entries
   * - bank grants
     - for each bank, the buffer and entry that its macros write next
   * - slice words
     - the read data of each queue slice, beside it

The skip of an entry counts the blocks between the previous entry's block and
its own. The first entry of a capture counts from the block before the buffer
base and carries the first-of-capture flag. It is the first entry of the
buffer that closes after a begin.

Write-out
---------

A burst builder for each buffer walks its written entries in order. It adds
each skip to its block address and extends the forming burst while blocks
are adjacent and stay within one aligned kilobyte, so a burst has at most 16
beats and never crosses a 4 KB page. An entry with the first-of-capture flag
adds its skip to the buffer base instead and always starts a new burst. The
entries of a capture that a begin cuts short therefore keep their addresses
and go out ahead of the new capture's. A burst leaves when it reaches the end
of its kilobyte or meets a skip, 24 cycles after the builder took its first
entry, or, after an end, when every entry of the buffer has been written.
The entry that ends a kilobyte, and an entry taken at the deadline, finish
their burst as they are taken. Up to two finished bursts of each buffer wait for the address channel, so a buffer can start a burst every
cycle. The address channel takes a burst while its buffer has fewer than 8
bursts outstanding, the burst order list has room for four and at most two
beats of earlier bursts are still to be read. A burst counts as outstanding
from the cycle in which its address is offered until the edge after its
write response. Of the buffers with a burst ready it takes the burst whose
first entry was taken earliest, the lower buffer first on a tie. The ranking
is registered a cycle earlier, and ages are counted modulo 256 cycles.

W therefore writes the blocks in about the order in which the pack wrote
them. A buffer that fills a kilobyte within 24 cycles sends whole kilobytes
(in strips and fans of 16 components at 16 lanes, a buffer that takes two
thirds of the blocks or more), and a slower one sends what it has gathered by
the deadline, so
that no entry waits for a whole kilobyte while W idles or another queue
fills. The 24 cycles and the 8 that a finished
burst needs to reach W (the list, the address register, two beats ahead and
the read latency) make up the 32 entries of a queue. A slow buffer thus
sends short bursts. At 16 components split 15, 1, 0 and 0, for example,
buffer 0 sends whole kilobytes and buffer 1 a burst of two beats every 32
cycles.

A burst joins the order list from the AW register on the edge after its
address is offered, and queue reads follow the list at one beat a cycle.
While the list is empty, reads start from the AW register in the cycle
before it joins. W therefore never waits for ``axi_awready``. A read reaches
the five-beat buffer in front of the W register on the fourth edge after it
is issued, so reads are issued against five credits, which carry one beat a
cycle. The AW, W and response registers load when their channel's ready is
high or their valid is low, through one clock gate each. ``axi_awsize``,
``axi_awburst``, ``axi_awcache`` and ``axi_awprot`` are tied to their
constant values.
``axi_bready`` rises on the edge after reset ends and stays high, because
write responses are counted in the cycle after they arrive and never wait, so
no skid sits behind the B port register.

Markers wait for the response channel in a list of four places. A begin
clears ``axi_error`` as it arrives, and a status query takes ``axi_error`` as
it arrives. An end waits until
every entry has been read, every burst has left and every write response is
back, and then sends its acknowledgement. ``end_done`` pulses on the edge
after the acknowledgement's transfer.

Configuration
-------------

``tfw_config`` decodes registers 0x00 to 0x0E and ignores other numbers. A
reset, and a write of a stride, a capture mask half or the component counts,
start the layout sequence, which holds ``layout_ready`` low from the next
cycle for 20 cycles. Three cycles count the captured components and check the
declaration, two find the vertices that share a read cycle, one works out the
layout, and the twelve steps of the schedule
pass through a three-stage pipeline, one a cycle. Base and size writes leave
``layout_ready`` high.

Boundary signals of the back half
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - signal
     - from -> to
     - meaning
   * - ``buffer_base[3:0][39:2]``, ``buffer_size[3:0][31:2]``,
       ``buffer_stride[3:0][11:2]``, ``buffer_used[3:0]``
     - config -> pack, write-out
     - buffer registers
   * - ``component_start[3:1][6:0]``, ``component_count[6:0]``,
       ``bad_declaration``
     - config -> pack
     - first captured component of buffers 1 to 3, n, and the declaration
       check
   * - ``schedule_word_valid``, ``schedule_vertex``, ``schedule_word``,
       ``schedule_word_high`` (each ``[11:0][7:0]``),
       ``schedule_rotation[11:0][2:0]``, ``schedule_last_step[2:0][3:0]``
     - config -> pack
     - the read schedule, and the last step that holds vertex 0, 1 and 2
   * - ``pack_valid``, ``pack_marker``, ``pack_marker_kind``,
       ``pack_marker_counter``, ``pack_marker_value``
     - pack -> queue
     - the slot at edge 9 and its marker
   * - ``pack_data``, ``pack_first_mask``, ``pack_rest_mask``,
       ``pack_break``, ``pack_new_entry``, ``pack_skip``,
       ``pack_completions``
     - pack -> queue
     - for each buffer, the placed run, its dwords in the collecting entry
       and in the next one, and the entries it closes
   * - ``pack_next_valid``, ``pack_next_completions``
     - pack -> queue
     - the entries closed by the slot at edge 8
   * - ``stall_next``
     - queue -> pack
     - the stall of the next cycle
   * - ``marker_valid``, ``marker_kind``, ``marker_counter``,
       ``marker_value``
     - queue -> write-out
     - a marker leaves the queue, after every earlier entry has closed
   * - ``entry_committed[3:0][5:0]``, ``entry_pending[3:0]``
     - queue -> write-out
     - entries written, modulo 64, and whether a closed entry is not yet
       written
   * - ``scan_entry[3:0][4:0]``, ``scan_skip[3:0][6:0]``,
       ``scan_first[3:0]``
     - write-out <-> queue
     - the skip and the first-of-capture flag of the entry that each builder
       looks at
   * - ``read_valid``, ``read_buffer``, ``read_entry``,
       ``read_dword_valid``, ``read_data[1:0][511:0]``
     - write-out <-> queue
     - a queue read, its dword valid bits in the same cycle and each bank's
       slice words two edges later
   * - ``marker_credit_return``
     - write-out -> pack
     - a marker has left the write-out's list
   * - ``port_reset``
     - top -> write-out
     - holds the AW, W, B and response ready and valid outputs low
   * - ``pin_reset``
     - top -> write-out
     - ``gpu_rst_n`` inverted, unregistered, holds ``axi_awvalid`` and
       ``axi_wvalid`` low

Throughput
----------

The pack moves ``LANES`` components a cycle, so a primitive of V vertices and
n captured components takes ceil(V n / LANES) cycles, one triangle every three
cycles at 16 components. A primitive may also wait for the varying port, which
takes one beat a cycle, and each new vertex brings the beats up to the one
that holds its highest captured component (ceil(n/8) when every exported
component is captured). It may also wait for the W channel, which writes one
64-byte block a cycle. The figures assume that each write response comes
within two cycles of its burst's last beat: a buffer that sends a one-beat
burst every cycle (a stride above 64 bytes) keeps its 8 bursts outstanding
for about 8 cycles each, so a slower response lowers the rate of such a
capture. A buffer needs the 64-byte blocks that its vertices
touch: V s/64 where s is under 64, V ceil(4c/64) where s and the base are
multiples of 64, and otherwise the blocks touched over a burst period.
The goal of a rate run is the slowest of these three. Where the goal is the
requirement's ceil(3n/LANES) cycles a triangle, any figure above it is a miss;
elsewhere a figure more than 2% above its goal is a miss. The rate table
(Throughput by topology) gives the rate reached for every n and topology.

Measuring a rate
~~~~~~~~~~~~~~~~

A primitive counts as written on the cycle at which it and every earlier
primitive of its capture are in L2 (its last W beat transferred). The W
channel writes each buffer in bursts within aligned kilobytes, so primitives
are written in groups, and the cycles at which they are written repeat only
once every used buffer has moved by whole kilobytes. The testbench therefore measures every rate over whole periods of
that pattern:

- The burst period P is the smallest multiple of 8 primitives (the indices of
  one topology word) for which P V s is a multiple of 1,024 bytes for the
  stride s of every used buffer. The buffer bases of the rate runs are
  page-aligned, so each buffer's kilobytes fall at the same place in every
  period.
- For a run of N primitives, the window opens on the cycle at which primitive
  N/5 is written and spans the largest whole number of periods that ends by
  primitive 4N/5. The rate is the window's cycles over its primitives.
- The first fifth covers the fill of the pipeline and the write queues, and
  the last fifth the end, whose flush sends short bursts. A run must hold at
  least 5P/3 primitives, and a shorter one fails.
- The figure is the sustained rate: where a run of 5P/3 primitives and a
  longer one (up to 2,600 primitives) differ, the longer run's figure counts.

A window that is not a whole number of periods is wrong by up to a burst of
each buffer over its length. Points of 8 components, for example, fill a
kilobyte every 32 cycles and leave in a burst of 13 blocks at the deadline and
one of 3, so the cycles at which they are written repeat only every 32
points, and a window that holds part of that pattern misreads the rate by up
to the wait for a burst over its length.

Clocks and reset
----------------

There is one clock port, ``gpu_clk``. Mode ``func`` defines clock ``gpu_clk``
at 709 ps with ``scan_en`` held at 0. Mode ``scan_shift`` defines clock
``scan_clk`` at 5 ns on the same port and leaves ``scan_en`` free with its
2 ns budget, so that the shift paths through the clock gates and the fall of
``scan_en`` are timed and hold-repaired. There is no clock mux, divider or
second clock inside the block.

The register files have a write clock and a read clock, both on the one tree.
Their inputs need 50 ps of hold at every corner. The tree clocks them about
50 ps ahead of the registers that feed them, so that the hold is met by skew
and not by delay cells. Their read data appears 218 ps after the clock, 240 ps
with the 10% derate of a typical-only view, and is registered next to the
macro with no logic in front, which leaves 709 - 240 - 25 = 444 ps for the
wire to the register and its setup.

``gpu_rst_n`` is synchronous and active low, and resets the whole domain. It
is captured in a register next to its pin. The captured value drives the
ready and valid output registers directly (``port_reset``), so that every
port is quiet from the second edge after the pin falls. The AXI write valids
also take the pin itself (``pin_reset``) and fall on the first edge, as AXI
requires. A second register per unit gives each unit its own reset copy, two
edges after the pin. No register
has an asynchronous reset, so every one has a scan twin. Only control state is
reset: valids, pointers, counters, state machines and the configuration
registers. Wide data registers are not reset, because a valid bit that is
reset always guards them.

Scan and clock gating
---------------------

Scan uses 16 chains of balanced length (about 1,750 flops each at 87,000
cells), entered and left on the north edge. After the floorplan every
``DFFHQNx*`` becomes the ``SDFHx*`` of the same size and flavour. After a
first placement the flops are cut into 16 vertical stripes of equal count and
each stripe becomes one chain, so a chain's wires stay within its stripe. The
SDFH cells have only an inverted output, so each chain inverts at every
stage; the scan shift simulation takes the polarity of each chain from the
netlist. The register-file macros are not on the chains.

Every clock gate is a ``tfw_clock_gate`` around an ``ICGx1_ASAP7_75t_R``
whose test enable is ``scan_en``, so every gated register shifts while
``scan_en`` is high. The RTL instantiates the gates explicitly, one for each
group of wide registers that load together (port registers and skid entries,
compaction stages, pack lane groups, collecting and pending registers, the
output slices of the AXI and response channels), and synthesis infers none
of its own. A register behind a gate has no enable mux.

The outbound channels are register slices whose ready input drives the load
enable of the channel's output register in the same cycle through one clock
gate, so that ``axi_wready`` reaches one gate enable and not 578 flops. That
path has 709 - 355 - 25 = 329 ps before derates, against a gate enable setup
of about 57 ps at SS.

Floorplan
---------

The core is sized by 57% starting utilization (standard cells and macros of
the synthesized netlist over the core area) at an aspect ratio of 1.7. The 26
macros take 6,555 um2: ten ``fakeregfile_128x64`` of 8.36 x 33.6 um (2,809
um2) and sixteen ``fakeregfile_64x64`` of 8.36 x 28.0 um (3,745 um2). At the
planned 80,000 cells of about 0.13 um2 the core would be (10,400 + 6,555) /
0.57 = 29,750 um2, or 225 x 132 um. The first synthesis of the RTL gives
87,177 cells and 20,840 um2 with the macros. The frozen RTL gives 88,628
cells and 21,070 um2 (commit b812932), and the core then comes to 37,133 um2
(251.42 x 147.69 um) once it is snapped to whole rows and sites. With a 2 um
pin margin the die is 255.52 x 151.894 um. This outline was fixed at RTL
freeze and is set as such in the flow, so later netlists no longer size it.

- A band 15 um deep along the south edge holds the port registers in pin
  order and no macro.
- The 1,045 south pins keep the tiler's order (varying, topology, response,
  AW, B, W), each bus with bit 0 at the west end, at a pitch of 0.236 um
  alternating between M5 and M7.
- Every signal pin of a register file is on its west edge (M4), so a macro is
  placed R0 or MY only. Two macros face each other across a 10 um channel that
  holds their registers.
- The eight window banks stand in the north-west in two rows of two pairs,
  with the intake between them and the varying pins.
- The two replay memories form one pair in the north, above the topology and
  response pins and beside assembly and configuration.
- The sixteen queue slices stand in the north-east in two rows (bank 0 above
  bank 1) of four pairs. Slices 2p and 2p+1 face each other across a channel
  centred over the 128 W data pins of their bits, which span 30.1 um at the
  pin pitch, so each slice stands above its own pins and the drain runs
  straight down.
- The crossbar sits in the middle band, between the window banks and the
  queue.
- Rows are cut 1.5 um beside and 1.0 um above and below each macro, and a soft
  blockage over the south end of each channel keeps the placer out of the
  channel's mouth.

Power grid
----------

M1 and M2 carry the cell rails. The mesh is M8 (horizontal, 2.0 um straps at a
10.64 um pitch per net, set from the core height so that a strap of each net
lies 1 um inside the north and south core edges) and M9 (vertical, 1.6 um at
10.8 um per net), fed over the block's M9 pins. M5 straps (0.12 um at 5.4 um
per net) join the rails to the mesh, so that every channel between two
register files holds one of each, and M5 straps at 2.16 um cross every
register file onto its M4 supply bars. M6 and M7 appear only as via landings
at the crossings.

The static drop limit of 3% per rail assumes 2 mW per register file.
Sign-off's analysis draws 9.8 mW from each on average (what its Liberty view
gives for its two clock pins at 1.41 GHz, about 7.8 mW, and the 2 mW of the
limits on top), so a
pass at that load covers the specification's case. The grid's steps and the
drop of each layout are in the power grid run record.

Revision B
----------

B0 is the same block on the same outline and pins, signed off on the SoC's
revised rules: 10 ps of hold uncertainty at both corners and in both modes,
and a transition limit of 80 ps. Setup keeps 25 ps of uncertainty.
``constraints/tfw_revb.sdc`` reads the A0 constraints and changes these two
settings only. B0 is made by an ECO on the routed A0 database, which leaves
the function, the clock tree, the macros, the pins and the register placement
as they are. It may add buffers and resize or move combinational cells.

The ECO may touch at most 4% of the instances. We count them on the A0
netlist without filler, tap and decap cells, macros included, and count each
added, resized, moved or removed instance once:

======  ==========  ==========
Layout  N           4% of N
======  ==========  ==========
L9      133,255     5,330
L10     131,243     5,249
L13     125,519     5,020
======  ==========  ==========

The sizing of the ECO and its margins are in the revision B run records.

1.5 GHz grade
-------------

The grade ``tfw_1g5`` is the same block at 666 ps, with the same function,
ports, outline and port budgets in picoseconds. Its RTL differs from A0's only
where the define ``TFW_GRADE_1G5`` of its file list selects, so A0's netlist
does not change. The ports behave exactly as A0's, cycle for cycle, and the
latency and rates are those of A0.

At 666 ps an AXI ready has 666 - 355 - 25 = 286 ps and ``resp_ready`` has
361 ps, counted from the mean register arrival. A clock gate is clocked a
tree level ahead of its registers, about 130 ps before the mean on the grade's
first layout, and needs about 68 ps of enable setup, so a ready that drives a
gate enable keeps under 90 ps for its logic. The grade therefore differs from
A0 as follows:

- The gates of the AW and response output registers open on a registered
  condition (a burst found, a response to send), and the ready selects
  between hold and load at each flop of the register. A register behind one
  of these two gates therefore has an enable mux.
- The W output is two slots, each of 512 data bits, 16 dword strobes and the
  last flag, and the W port is driven through a 2:1 select of two registers
  by a registered pointer. A slot loads from the head of the beat buffer
  through its own gate when a beat waits and the slot is empty, and both
  conditions come from flops. ``axi_wready`` moves only the slots' valid bits, the pointer
  and ``axi_wvalid``, so it reaches no data flop. The pointer is kept in nine
  copies, one for each 64 data bits and one for the strobes and the last
  flag, to keep its fanout tree short. The four strobe bits of a dword share
  one select.
- A beat moves into the second slot only while the port stalls, and a credit
  of ``beats_owed`` returns when a beat reaches the slot that the port shows,
  where A0 returns it when a beat enters the W register. The beat buffer and
  the second slot therefore hold what A0's beat buffer holds, reads are
  issued in the same cycles, and the five credits still cover the read
  latency.
- The counters that the outbound readies change (``marker_count``,
  ``marker_read``, ``outstanding``, ``beats_listed``, the builders'
  ``list_count`` and ``list_read``, ``order_count``, ``beats_owed`` and the W
  slots' valid bits and pointer) work out both next values from registered
  state, and the ready picks one at the flop. No stage is added, so the
  credit loops keep their length.
- The pack reads the schedule entry of the step after the one issued a cycle
  ahead into a register, in place of a 16-way select on ``fetch_step``. The
  table does not change while the sequencer is busy, and an idle sequencer
  reloads step 1 on every edge. An assertion checks the entry against the
  table whenever the sequencer takes it. A lane's start flag selects one of
  four compares by the lane's buffer.

Model checking
--------------

The window ownership rules and the replay pipeline were checked in Murphi
before their RTL was written, and the models are kept with the design. ``make
model`` generates each checker with Rumur (Debian package ``rumur``, which
the rule installs if it is missing), compiles it with ``-O2 -mcx16`` and runs
it on two threads with a limit of five minutes. A run fails on an error, a
deadlock, a cover that is never reached, a time-out or an empty state space.
The same target then runs every failure run: a copy of a model with one rule
taken out, which passes only when it fails with the expected error.

.. list-table::
   :header-rows: 1
   :widths: 18 52 14 16

   * - model
     - size
     - states
     - time (2 threads)
   * - ``tfw_messages``
     - 3 slots, vertices of 2 beats, index words of one slot, 2 topology
       words and 1 primitive token in flight, primitive IDs modulo 2
     - 3,940,578
     - 105 s
   * - ``tfw_replay``
     - words of 2 bits, 4 words in 2 macros, 8 primitive IDs
     - 3,529
     - under 1 s

Message model
~~~~~~~~~~~~~

The model holds the tiler, the varying channel with its two-entry skid, the
topology channel, assembly, the intake's word compare, use counts and held
check, and the pack. A beat waits while a word accepted before it and not yet
assembled names its slot, while its slot has uses, and while assembly holds
its slot. The tiler is free except for the three rules of window ownership and
the rule that it sends no beat of the next capture before the end
acknowledgement. Every vertex in the window and every reference in flight
carries an age, the number of vertices that the tiler has sent to that slot
since the one meant. The model checks that:

- no vertex is overwritten while a reference in flight still names it
- every primitive reads exactly the vertices that the tiler meant
- primitives complete, and queries answer, in topology order
- every use count equals the uses in flight
- some rule is always enabled (no deadlock)

Covers show that it reaches a word that still names the old vertex of a
reused slot, a beat waiting for an earlier word that names its slot, a beat
free to be written ahead of an earlier word that does not, a beat held back
only by a held vertex, a reference waiting for its beat in the skid, a new
vertex of an open list slot waiting for the word that releases it, a held
strip or fan vertex in a primitive in flight, and a beat accepted between an
end and its decode.

It leaves out the following:

- Points, line strips and batch words. With them the model has 11.9 million
  states and also passes, in about four and a half minutes, so ``make model``
  runs without them (``POINTS_AND_LINE_STRIPS`` and ``BATCHES`` set true
  bring them back).
- The vertex order within a primitive and the strip's parity.
- Reads vertex by vertex. The pack reads a primitive in one step, which loses
  no case, because a slot named twice keeps a use until its last read.
- The replay decision, which is free here and checked by the replay model.
- The declaration itself. A config word makes every vertex in the window
  unreadable.
- The write-out. The end is acknowledged when its token reaches the pack.
- Timing. The varying channel closes when the end is decoded, later than the
  design's two cycles, so more beats can follow an end than in the design.
  A step that puts a held vertex into a primitive also takes its use, in one
  rule, where the intake sees the use a cycle after the held slot is dropped
  (see Intake for how that cycle is covered).
- Index words of more than one slot, a third topology word in flight, bad
  words, ninth beats, overflow and reset.

We had to decide three points that the interface note leaves open. A restart
is applied as a step of its own before its slot is checked for a pending beat,
as assembly does. The tiler sends an end only after the last beat of its last
vertex. A capture names only vertices sent after its begin, because the window
keeps nothing across a change of declaration.

With every rule in place the model finds no error. Each rule taken out gives a
counterexample:

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - rule taken out (failure run)
     - counterexample
     - decision
   * - a beat waits for the earlier words that name its slot
       (``beat_order``)
     - a word naming slot s is accepted but not yet assembled, the tiler sends
       the next vertex for s, and the intake overwrites the vertex that the
       word still needs
     - the intake compares the beat's slot with the slots of every earlier
       word until assembly has finished that word
   * - the compare includes the word at the head of assembly
       (``head_compare``)
     - the same overwrite, where the word that names s waits at the head of
       assembly and the draw word that releases its vertex waits behind it
     - the head word takes part in the compare until it is finished, with
       all of its slots
   * - held check (``held_check``)
     - a held vertex carries no use and need not be named by any word in
       flight, so only the held check stops its next beat. Without it, an
       open list vertex is overwritten while the draw word that releases it
       still waits
     - kept. Held vertices are not counted, and the check is now needed for
       a tiler that keeps rule 3
   * - ownership rule 3 (``release_rule``, ``release_rule_unheld``)
     - the open vertex of a list is replaced before any restart, draw word or
       end. With the held check both channels hang. Without it the open
       vertex is overwritten and read as the new one
     - rule 3 covers lists and line lists
   * - no beat of the next capture before the end acknowledgement
       (``end_rule``)
     - a vertex sent after the end is taken before the end is decoded,
       compacted with the old declaration, and read by the next capture
     - the tiler's rule in the interface note
   * - a reference takes no use while its beat waits (``skid_check``)
     - a reference that joins the count before its beat is written waits for
       the beat, which waits for the count, and both channels hang
     - as specified
   * - one use per vertex per primitive (``use_per_primitive``)
     - with one use per reference, a strip vertex's use returns with its first
       triangle, the slot is rewritten, and the next triangle reads the new
       vertex
     - as specified

Replay model
~~~~~~~~~~~~

The replay model steps the replay unit cycle by cycle: the lookup of the
oldest token, the word cache, the prefetch register, the write-back, the two
macros with one read and one write port each, the batch clear and the reload
after a replay. A read and a write of one address on one edge return the old
word. In each cycle the input is free (nothing, the next primitive ID, a new
batch or a replay), and so is the pack's ready. The lookup queue is
represented by its oldest entry, since its depth does not change what the
cache sees. The model checks that:

- each skip decision equals "this ID was seen earlier in this batch, across
  replays"
- no bit is lost: the newest copy of every word, in the cache or in its
  macro, holds exactly the IDs seen
- the prefetch takes the word that was read for it, and never a stale one
- every token leaves the lookup stage, and nothing deadlocks

Words of 2 bits are used rather than 4. At 4 bits a primitive never reaches
the next word before its prefetch has arrived, so the wait for the prefetch
would go unchecked.

We decided four points that this specification does not state, and the RTL
does the same:

- A replay cancels a prefetch read in flight. The prefetch register may still
  load on that edge, but its valid bit stays low.
- After a replay the cache is invalid, and the primitive that moves to word 0
  writes nothing back.
- A new batch writes nothing back, because the clear covers every row.
  Lookups wait while the clear runs, and the cache and prefetch are set to
  zero on the edge after the batch is taken, which overrides a prefetch load
  due on that edge.
- A primitive moves to the next word only with a valid prefetch. No path
  leads from a macro to the cache.

With these the model finds no error. The two failure runs show why the first
point and the replay's timing are needed:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - rule taken out (failure run)
     - counterexample
   * - the replay reads word 0 on the edge after its write-back
       (``read_after_write_back``)
     - primitive 0 sets its bit in the cache, and a replay writes word 0 back
       and reads it on the same edge. The read returns the old word, so the
       replayed primitive 0 is not skipped
   * - a replay cancels the prefetch read in flight
       (``replay_drops_prefetch``)
     - the first primitive of word 1 starts the read of word 2, and a replay
       on the next edge lets that read land in the prefetch as word 0

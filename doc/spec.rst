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
cycle) is 16 and may be set from 8 to 16.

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
  vertex k is read from its copy at kW.
- W = 8, 16, 24 or 32: no copy. S\ :sub:`k` = kW.
- W from 9 to 28 otherwise: one copy of the first H words at position W,
  where H = max(h(W), h(2W)) and h(x) = (8 - x mod 8) mod 8. S\ :sub:`k` =
  kW. The words of vertex k (k of 1 or 2) that share a read cycle with vertex
  k-1 (its head, the first h(kW) words) are read from the copy, the rest from
  the canonical words.
- W from 29 to 31: one copy of the first h(W) words at position W for vertex
  1's head, and vertex 2 starts a read cycle of its own, S\ :sub:`2` = 64,
  because its head no longer fits in the slot.
- Where a used buffer has a gap (a stride above 4 c\ :sub:`b`), every vertex
  starts a read cycle of its own (S\ :sub:`k` = 8 k ceil(W/8)) and no copy is
  written, so that the components of one buffer in one read cycle belong to
  one vertex and form one run of addresses.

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
test enable of its clock gates).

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
   * - ``capture_mask[63:0]``, ``vertex_words[5:0]``,
       ``copy_position[1:0][5:0]``, ``copy_length[1:0][5:0]``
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

Pipeline and latency
--------------------

The tiler's window is sized on a latency of at most 11 cycles from the
acceptance of a primitive's last index to that primitive's first queue write,
without contention. The planned pipeline uses 10. Replay sits between
assembly and the pack, not beside the pack as first planned, so that a
skipped primitive is dropped before it takes a pack read cycle; this costs two
cycles of the margin.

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

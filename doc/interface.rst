Catboat-TFW interface
=====================

The TFW has one clock, one reset and seven channels. Three channels come in
from the tiler's geometry front end (varying, topology and the AXI write
response), and four go out (response, AXI write address, AXI write data and
the ready of each inbound channel). This note gives what is seen at the ports,
fully enough to verify the block from its pins. The structure behind the ports
is in the Catboat-TFW specification.

Every channel uses a valid/ready handshake. A transfer happens on a rising
edge of ``gpu_clk`` at which both valid and ready are high. A source that
raises valid keeps it high and keeps its payload stable until the transfer.
The TFW never makes its valid wait for the sink's ready, and it may lower its
own ready at any time.

Ports
-----

Widths are in bits. Every port is timed to ``gpu_clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - port
     - width
     - dir
     - meaning
   * - ``gpu_clk``
     - 1
     - in
     - the one clock, 1.41 GHz in function, 200 MHz in scan shift
   * - ``gpu_rst_n``
     - 1
     - in
     - synchronous reset of the whole ``gpu_clk`` domain, active low
   * - ``vary_valid``
     - 1
     - in
     - a varying beat is offered
   * - ``vary_data``
     - 256
     - in
     - eight 32-bit components; bits 32c+31:32c carry component 8i+c of
       the vertex, where i is the beat's index within its vertex
   * - ``vary_slot``
     - 5
     - in
     - window slot that the vertex is written to
   * - ``vary_last``
     - 1
     - in
     - last beat of the vertex
   * - ``vary_ready``
     - 1
     - out
     - the TFW accepts a varying beat
   * - ``topo_valid``
     - 1
     - in
     - a topology word is offered
   * - ``topo_data``
     - 64
     - in
     - one topology word (see Topology words)
   * - ``topo_ready``
     - 1
     - out
     - the TFW accepts a topology word
   * - ``resp_valid``
     - 1
     - out
     - a response word is offered
   * - ``resp_data``
     - 64
     - out
     - one response word (see Responses)
   * - ``resp_ready``
     - 1
     - in
     - the tiler accepts the response word
   * - ``axi_aw*``
     - 63
     - out
     - AXI4 write address channel: ``awvalid``, ``awaddr[39:0]``,
       ``awlen[7:0]``, ``awsize[2:0]``, ``awburst[1:0]``, ``awid[1:0]``,
       ``awcache[3:0]``, ``awprot[2:0]``
   * - ``axi_awready``
     - 1
     - in
     - AXI4 write address ready
   * - ``axi_w*``
     - 578
     - out
     - AXI4 write data channel: ``wvalid``, ``wdata[511:0]``,
       ``wstrb[63:0]``, ``wlast``
   * - ``axi_wready``
     - 1
     - in
     - AXI4 write data ready
   * - ``axi_bvalid``, ``axi_bresp[1:0]``, ``axi_bid[1:0]``
     - 5
     - in
     - AXI4 write response channel
   * - ``axi_bready``
     - 1
     - out
     - AXI4 write response ready
   * - ``scan_en``
     - 1
     - in
     - scan shift enable, held low in function
   * - ``scan_in``
     - 16
     - in
     - scan chain inputs
   * - ``scan_out``
     - 16
     - out
     - scan chain outputs

Reset
-----

``gpu_rst_n`` is the reset of the whole ``gpu_clk`` domain. The same reset
holds the tiler and the L2 port, so both ends of every channel are reset
together, as AXI requires. The TFW samples the pin on each rising edge and
acts on it two cycles later.

While the TFW is in reset, and from the second edge after ``gpu_rst_n`` falls
until reset has ended inside the block, every valid and every ready output is
low (``vary_ready``, ``topo_ready``, ``resp_valid``, ``axi_awvalid``,
``axi_wvalid``, ``axi_bready``). ``axi_awvalid`` and ``axi_wvalid`` are low
already from the first edge that samples ``gpu_rst_n`` low, as AXI requires.
No port accepts a transfer while the logic behind it is in reset. A transfer
made on the first two edges after ``gpu_rst_n`` falls, before the reset has
reached the logic, is lost with everything else. A transfer offered in the first cycle after
``gpu_rst_n`` rises is held by its source until the TFW is ready, and then
completes.

.. list-table::
   :header-rows: 1

   * - ready output
     - rises by edge, where edge 1 is the first that samples ``gpu_rst_n`` high
   * - ``axi_bready``
     - at most 4
   * - ``topo_ready``
     - at most 140, after the clear of the replay bits
   * - ``vary_ready``
     - only once a begin has been decoded

No write response is legal in the first cycle after reset, because no burst
is outstanding. A reset empties everything. Window contents, slot counts, queue entries,
outstanding bursts, configuration registers, counters and the replay bits are
all lost, and nothing accepted before the reset appears at a port after it.
A reset also starts the clear of the replay bits, as a new batch does, and
sets every configuration register to zero. Outstanding AXI write responses
are not awaited: the interconnect is reset with the block.

Varying beats
-------------

A vertex arrives as one to eight beats on consecutive transfers of the
varying channel, all with the same ``vary_slot``, the last with ``vary_last``
high. Beats of different vertices never interleave. Beat i carries components
8i to 8i+7 of the vertex's export. A vertex may have fewer than eight beats,
but every component that the capture mask selects must be delivered; a
captured component beyond the vertex's last beat has an undefined value. A
vertex of more than eight beats is an error (status bit ``bad_vertex``); the
beats past the eighth are dropped.

The TFW keeps the captured components of each vertex, in ascending component
order, in the vertex window. The other components are dropped.

Topology words
--------------

Bits 63:60 of ``topo_data`` give the type. Reserved bits are written as zero
and ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - type
     - name
     - fields
   * - 0x1
     - index
     - 59:56 ``count`` (1 to 8 slots), 55:48 ``restart[7:0]``, 39:0
       ``slot[7:0]`` (slot i in bits 5i+4:5i)
   * - 0x2
     - draw
     - 58:56 ``topology``, 31:0 ``draw_id``
   * - 0x3
     - batch
     - 56 ``replay`` (0 starts a new batch, 1 replays the current one)
   * - 0x4
     - config
     - 55:48 ``register``, 47:0 ``value``
   * - 0x5
     - begin
     - no fields
   * - 0x6
     - end
     - no fields
   * - 0x7
     - query
     - 55:48 ``counter``

A word of any other type sets status bit ``bad_word`` and is otherwise
ignored. An index word with a ``count`` of 0 or above 8 is taken as a bad word
too, and none of its slots is used. Restart flags at or above ``count`` are
ignored.

Topologies
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - code
     - topology
     - primitive i is formed from vertices (in the order written)
   * - 0
     - points
     - (v\ :sub:`i`)
   * - 1
     - line list
     - (v\ :sub:`2i`, v\ :sub:`2i+1`)
   * - 2
     - line strip
     - (v\ :sub:`i`, v\ :sub:`i+1`)
   * - 3
     - triangle list
     - (v\ :sub:`3i`, v\ :sub:`3i+1`, v\ :sub:`3i+2`)
   * - 4
     - triangle strip
     - (v\ :sub:`i`, v\ :sub:`i+1`, v\ :sub:`i+2`) for even i,
       (v\ :sub:`i+1`, v\ :sub:`i`, v\ :sub:`i+2`) for odd i
   * - 5
     - triangle fan
     - (v\ :sub:`0`, v\ :sub:`i+1`, v\ :sub:`i+2`)

Codes 6 and 7 set ``bad_word`` and select points. Vertices v\ :sub:`0`,
v\ :sub:`1` and so on are the slots of the index words in stream order,
counted from the last draw word or restart. A set ``restart[i]`` discards
the vertices held for an unfinished primitive before slot i is taken, so that
slot i becomes v\ :sub:`0` of a new strip, fan or list. A draw word also
discards them and sets the topology and the draw ID for the words that follow.
A begin and an end discard them too. A batch word does not, and the tiler sends
batch words only where no vertex is held. The topology stays in force across a
begin until the next draw word, and is points after reset. Primitives formed
by a word are emitted in order.

Batches and primitive IDs
~~~~~~~~~~~~~~~~~~~~~~~~~

Every primitive formed gets the next primitive ID of its batch, from 0 to
16,383. A begin or an end leaves the primitive ID as it is; a batch word and
a reset set it to 0. A batch word with ``replay`` at 0 also clears every
replay bit, which takes 128 cycles with ``topo_ready`` low. A
batch holds at most 16,384 primitives; the ID of a larger batch wraps to 0 and
its replay bits are reused, which the tiler must avoid.

For every primitive, the TFW reads the replay bit of its ID and then sets it.
A primitive whose bit was already set is skipped: nothing is written for it,
it is not counted as generated or written, and it counts in ``skipped``. The
bit is set whether the primitive is written or lost to an overflow, so a
replayed batch never counts a primitive twice.

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

A config word writes one register. It is accepted only between captures
(after reset, or after an end has been acknowledged, and before the next
begin). A config word during a capture sets status bit ``config_in_capture``
and writes nothing. Every register is zero after reset.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - register
     - name
     - value bits and meaning
   * - 0x00 + b
     - ``buffer_base[b]``
     - 39:0 byte address of buffer b; bits 1:0 are taken as zero
   * - 0x04 + b
     - ``buffer_size[b]``
     - 31:0 size of buffer b in bytes; bits 1:0 are taken as zero
   * - 0x08 + b
     - ``buffer_stride[b]``
     - 11:0 bytes from one vertex to the next in buffer b; bits 1:0 are
       taken as zero
   * - 0x0C
     - ``capture_mask_low``
     - 31:0 components 0 to 31 that are captured
   * - 0x0D
     - ``capture_mask_high``
     - 31:0 components 32 to 63 that are captured
   * - 0x0E
     - ``buffer_components``
     - 6:0, 13:7, 20:14 and 27:21 hold the component counts c\ :sub:`0` to
       c\ :sub:`3` of buffers 0 to 3

The declaration is the capture mask and the four counts. The n captured
components of a vertex, in ascending component order, go to the buffers in
turn: the first c\ :sub:`0` to buffer 0, the next c\ :sub:`1` to buffer 1,
and so on. A buffer with c\ :sub:`b` = 0 is not used, and its offset stays
0. Writes to registers 0x0F to 0xFF change nothing. A begin with a
declaration whose counts do not add up to n, with n = 0, or with a stride
below 4 c\ :sub:`b` for a used buffer, sets ``bad_declaration``; that
capture then writes nothing. Replay suppression still applies: a primitive
whose bit is set is skipped, and the others count as generated only.

Begin, end and captures
~~~~~~~~~~~~~~~~~~~~~~~

A begin starts a capture. It sets each buffer's write offset and the
``generated``, ``written`` and ``skipped`` counters to zero, clears the
status bits, and lets the varying channel accept beats. ``vary_ready`` is low
outside captures. The begin waits in the topology channel while the window
layout of a new declaration is prepared (up to 40 cycles after the last
config word).

An end closes the capture. ``vary_ready`` falls within two cycles of the
end's transfer. ``topo_ready`` stays low until every primitive before the end
has been written to L2 and every write response has come back, and the TFW
then sends the end acknowledgement on the response channel. ``topo_ready``
may rise again from the edge after the acknowledgement's transfer. The tiler
sends an end only after the last beat of its last vertex, and no varying beat
of the next capture before it has received the acknowledgement, because beats
accepted before the end is decoded would be compacted with the old
declaration. A capture names only vertices sent after its begin, because the
window keeps nothing across captures. An end outside a capture is
acknowledged as any other.

A begin inside a capture starts a new capture. As with an end, the tiler
sends it only after the last beat of its last vertex. The begin does not wait
for the old capture's writes: every primitive formed before it is still
written to the old capture's addresses, and the new capture's end
acknowledgement follows those writes too.

Index, draw and batch words outside a capture are ignored and set
``bad_word``. Queries may come at any time.

Window ownership
----------------

The window has 32 slots. The tiler chooses slots, and the TFW counts the uses
of each slot, not the references to it. These rules bind the tiler.

1. The tiler presents a topology word that refers to a slot only after every
   varying beat of that slot's vertex has been accepted.
2. The tiler presents the first varying beat of a new vertex for a slot only
   after it has presented, and the TFW has accepted, every topology word that
   completes a primitive using the old contents of that slot.
3. Where the old contents are held for an unfinished primitive (the held
   vertices of a strip, the centre of a fan, the open vertices of a list or a
   line list that no word completes), the word that releases them (a restart
   flag, a draw word or an end) counts as that completing word.

Inside the TFW the order of the two channels is kept as follows.

- A varying beat is written into the window only after every topology word
  accepted before it has been assembled and the slot's use count is zero.
  References in words accepted before the beat therefore read the old
  contents.
- A reference in a word accepted after the last beat of a vertex waits until
  that vertex is written. A reference never waits for a beat accepted after
  its word, so the two channels cannot wait on each other.
- Two references to one slot in one word, or a degenerate primitive that names
  one slot twice, read the same contents and take two uses.

A varying beat for a slot that still has uses waits in the varying channel,
and ``vary_ready`` falls when the channel's two-entry skid is full.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - requests
     - outcome
   * - a varying beat and a topology reference to the same slot
     - ordered by acceptance as in Window ownership; in the same cycle the
       rules forbid the pair
   * - two references to one slot
     - both read the same contents
   * - a replay lookup and the write-back of the same replay word
     - the lookup sees the bit set by the earlier primitive (the word is held
       in the word cache until written back)
   * - a query among primitives in flight
     - the counters include every primitive formed by words accepted before
       the query, and none after it
   * - an end among primitives in flight
     - every earlier primitive is written and acknowledged on AXI before the
       end acknowledgement
   * - a begin among primitives in flight
     - every earlier primitive is written, and its writes to an address come
       before the new capture's
   * - a config word during a capture
     - ignored, sets ``config_in_capture``
   * - a primitive that overflows one buffer but fits another
     - written to no buffer; the capture stops writing (see Overflow)
   * - two buffers writing the same address
     - both writes are sent, in the order of their primitives only within a
       buffer; between buffers the order is free
   * - responses of a query and an end
     - sent in the order of their topology words

No response, acknowledgement or write has a latency bound beyond these order
and completion rules.

Overflow
--------

Buffer b is used when c\ :sub:`b` > 0. A primitive of V vertices fits when,
for every used buffer, offset\ :sub:`b` + V stride\ :sub:`b` is at most
size\ :sub:`b`. A primitive that fits is written: vertex k's component j of
buffer b goes to byte address base\ :sub:`b` + offset\ :sub:`b` + k
stride\ :sub:`b` + 4 j, each offset grows by V stride\ :sub:`b`, and
``written`` grows by one. The first primitive that does not fit sets status bit
``overflow``; it and every later primitive of the capture are written to no
buffer and counted in ``generated`` only. Bytes between one vertex's
components and the next vertex are not written.

Responses
---------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - bits
     - meaning
   * - 63:60
     - kind: 1 query result, 2 end acknowledgement
   * - 55:48
     - the query's ``counter`` field; 0 for an end acknowledgement
   * - 47:0
     - value

An end acknowledgement carries ``written`` in bits 31:0 and the status bits
in bits 47:40. Bit 47 is the capture-open state when the end was decoded, so
the acknowledgement of an end outside a capture has it clear and carries the
last capture's written count and status bits. Bits 59:56 of every response, and bits 39:32 of an end
acknowledgement, are zero.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - counter
     - name
     - value
   * - 0x00
     - ``generated``
     - primitives formed in this capture and not skipped, 32 bits
   * - 0x01
     - ``written``
     - primitives written, 32 bits
   * - 0x02
     - ``skipped``
     - primitives skipped by replay suppression, 32 bits
   * - 0x04 + b
     - ``offset[b]``
     - bytes taken in buffer b, 32 bits
   * - 0x08
     - ``status``
     - bit 0 ``overflow``, 1 ``config_in_capture``, 2 ``bad_word``,
       3 ``bad_declaration``, 4 ``bad_vertex``, 5 ``axi_error`` (a write
       response other than OKAY), 7 capture open
   * - other
     - 
     - value 0, and status bit ``bad_word`` is set

Counters and status bits are cleared by reset and by begin. A query outside a
capture reports the last capture's figures. Status bits set between captures
show in later queries and acknowledgements until the next begin. A status
query shows every non-OKAY write response and every ninth beat taken no later
than the query word, and may show later ones; an end acknowledgement shows all
of its capture's.

AXI write master
----------------

The TFW writes each buffer's bytes with INCR bursts of 64-byte beats
(``awsize`` = 6), each within one aligned kilobyte, so at most 16 beats and
never across a 4 KB boundary. A buffer's bursts may be shorter than its run
of adjacent blocks, because a burst leaves at the latest 24 cycles after the
write-out took its first block from the queue.
``awid`` is the buffer number, ``awcache`` is 0011 (normal, bufferable) and
``awprot`` is 000. A component is written little-endian: its bits 7:0 go to
its byte address. ``awaddr`` is 64-byte aligned; ``wstrb`` marks the bytes
of the beat that hold components. A beat may have no strobe set only where a
burst spans a block that the buffer skips (a stride above 64 bytes). At most
eight bursts per buffer are outstanding. W beats follow the order of the AW
transfers. ``axi_wvalid`` rises for a burst whose address is offered without
waiting for ``axi_awready``, so a W beat can complete before its burst's AW
transfer when the L2 takes data first.

The outbound channels are register slices: the TFW holds each offered
transfer until it completes and never withdraws it. ``axi_bready`` is
registered. A write response other than OKAY sets ``axi_error`` and is
otherwise counted like OKAY.

Scan
----

In scan shift ``scan_en`` is high and the 16 chains shift from ``scan_in[i]``
to ``scan_out[i]`` on ``gpu_clk`` at up to 200 MHz. Every clock gate is open
while ``scan_en`` is high. The SRAM macros are not on the chains. In
function ``scan_en`` is low and ``scan_out`` carries no meaning.

Interfaces of the feed merger
=============================

This page gives every port and register of the two levels, the formats that cross them, and the
outcome wherever two requests can meet on one address or resource. The levels, clocks and units
are described in the Saaremaa-FH implementation specification (sections Function, Targets and
Floorplan) and in ``doc/specification.rst``.

All multi-byte fields are little-endian: byte 0 of a stream travels in bits 7:0 of a beat, and a
field written ``[a:b]`` occupies those bits of the beat or word.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Level
     - Description
   * - ``clk``
     - both
     - Core clock, 0.851 ns (1.175 GHz).
   * - ``axil_clk``
     - top
     - AXI4-Lite clock, 1.702 ns, divided by two from ``clk`` outside the block. Its rising edges
       coincide with every other rising edge of ``clk`` at our pins, so the two clocks are timed as
       related clocks of fixed phase.
   * - ``rst_n``
     - top
     - Active low, asserted asynchronously. The logic takes it through a two-stage synchronizer
       and an output register on ``clk`` (and on ``axil_clk`` for the AXI4-Lite slave), so it
       asserts at the second edge after the pin falls and releases at the fourth after it rises.
       The partitions and ingress slices enter reset with the pin and leave it three ``clk``
       edges after the rest.
   * - ``axil_rst_n``
     - top
     - Active low, asserted asynchronously, taken in the same way on ``axil_clk``. It clears the
       AXI4-Lite slave and its request and response registers only.
   * - ``rst_n``
     - partition
     - Synchronous, active low. The top drives each partition from its own register on ``clk``,
       fed by the synchronized core reset.

Every functional register uses a synchronous reset, because the kit's scan flops have no
asynchronous reset. Only the synchronizer stages and the partitions' twelve reset registers use
reset flops.

Top level ``feed_merger``
-------------------------

.. list-table:: Ports of ``feed_merger``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``s_axis_in<k>_tdata`` (k = 0 to 3)
     - in
     - 64
     - ``clk``
     - Ingress bytes of connection k.
   * - ``s_axis_in<k>_tkeep``
     - in
     - 8
     - ``clk``
     - Valid bytes, contiguous from lane 0. Only the last beat of a TCP segment may be partial.
   * - ``s_axis_in<k>_tlast``
     - in
     - 1
     - ``clk``
     - End of a TCP segment. It carries no meaning for framing and is ignored.
   * - ``s_axis_in<k>_tuser``
     - in
     - 2
     - ``clk``
     - Bit 0: first beat of a new TCP connection. Bit 1: resend-hole mark, carried to the
       partition. The base revision ignores it, and in the changed revision it stops decode
       (Resend holes, below).
   * - ``s_axis_in<k>_tvalid`` / ``_tready``
     - in / out
     - 1
     - ``clk``
     - AXI4-Stream handshake.
   * - ``m_axis_dma_tdata``
     - out
     - 512
     - ``clk``
     - Egress beat: message bytes or a descriptor.
   * - ``m_axis_dma_tkeep``
     - out
     - 64
     - ``clk``
     - Valid bytes, contiguous from lane 0. All ones on a descriptor beat.
   * - ``m_axis_dma_tlast``
     - out
     - 1
     - ``clk``
     - Last data beat of a message, and every descriptor beat.
   * - ``m_axis_dma_tid``
     - out
     - 2
     - ``clk``
     - Connection that the beat belongs to.
   * - ``m_axis_dma_tuser``
     - out
     - 1
     - ``clk``
     - 1 on a descriptor beat.
   * - ``m_axis_dma_tvalid`` / ``_tready``
     - out / in
     - 1
     - ``clk``
     - AXI4-Stream handshake.
   * - ``s_axil_awaddr``, ``s_axil_araddr``
     - in
     - 16
     - ``axil_clk``
     - Byte address. Bits 1:0 are ignored.
   * - ``s_axil_awvalid``, ``_awready``, ``_wvalid``, ``_wready``, ``_bvalid``, ``_bready``,
       ``_arvalid``, ``_arready``, ``_rvalid``, ``_rready``
     - 
     - 1
     - ``axil_clk``
     - AXI4-Lite handshakes. ``awready`` and ``wready`` rise together once both address and data
       are valid.
   * - ``s_axil_wdata`` / ``_wstrb``
     - in
     - 32 / 4
     - ``axil_clk``
     - Write data. A write with a strobe other than ``4'hF`` is ignored and answered OKAY.
   * - ``s_axil_bresp``, ``s_axil_rresp``
     - out
     - 2
     - ``axil_clk``
     - OKAY (0) or SLVERR (2).
   * - ``s_axil_rdata``
     - out
     - 32
     - ``axil_clk``
     - Read data.
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - 
     - Scan shift enable and test mode (held at 0 in mission mode).
   * - ``scan_in`` / ``scan_out``
     - in / out
     - 88
     - ``clk``
     - Scan chains. Chains 0 to 63 belong to the partitions (16 each, partition k on chains
       16k to 16k+15), chains 64 to 87 to the top's own flops (about 29,000 at 1,500 a chain
       at most). ``scan_out`` is tied low in RTL
       and connected when the chains are stitched.

Partition ``inflate``
---------------------

.. list-table:: Ports of ``inflate``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Core clock and synchronous reset.
   * - ``s_axis_tdata``, ``_tkeep``, ``_tlast``, ``_tuser``, ``_tvalid``, ``_tready``
     - 
     - 64, 8, 1, 2, 1, 1
     - Ingress, as at the top.
   * - ``link_valid``
     - out
     - 1
     - A link beat is presented this cycle. There is no ready: the transmitter sends only with a
       credit in hand.
   * - ``link_kind``
     - out
     - 1
     - 0 for a data beat, 1 for the trailer that ends a message.
   * - ``link_bytes``
     - out
     - 6
     - Data beat: valid bytes in lanes 0 upwards. Every data beat of a message but its last
       carries exactly 32; the last carries 1 to 32. Trailer: 0.
   * - ``link_flags``
     - out
     - 16
     - Trailer flags (below). 0 on data beats.
   * - ``link_data``
     - out
     - 256
     - Data beat: message bytes. Trailer: the extracted fields (below).
   * - ``link_credit``
     - in
     - 1
     - One credit returned per cycle in which it is high.
   * - ``csr_req_valid``, ``csr_req_write``
     - in
     - 1
     - CSR request. The top keeps at most one request in flight per partition. A request may
       come in every cycle.
   * - ``csr_req_addr``
     - in
     - 8
     - Word address.
   * - ``csr_req_wdata``
     - in
     - 32
     - Write data.
   * - ``csr_req_tag``
     - in
     - 4
     - Returned with the response.
   * - ``csr_rsp_valid``, ``csr_rsp_rdata``, ``csr_rsp_tag``
     - out
     - 1, 32, 4
     - Response, exactly one cycle after the request, for reads and writes alike. Writes return
       ``rdata`` 0.
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - As at the top.
   * - ``scan_in`` / ``scan_out``
     - in / out
     - 16
     - Scan chains, ``scan_out`` tied low in RTL.

Message link
------------

The partition sends each message as zero or more data beats and one trailer. Beats of different
messages never interleave on one link. The transmitter holds ``LINK_CREDITS`` = 8 credits after
reset and spends one per beat. The top adds three register stages from the partition to its
receiver FIFO (two repeater stages in the bay and the landing register) and two stages on the
credit return. The receiver FIFO holds 10 beats, the credits plus two.

A message's trailer leaves ``TRAILER_CYCLES`` (``model/timing.py``) after its last byte leaves the
copy engine when nothing stalls the link. That holds for an uncompressed or control message, and
for a compressed message that ends on the header of the stored block that its restored tail
completes, which is where a sync flush with the tail stripped leaves it. The partition ends such a
message at that header and does not read the tail. A compressed message that ends in a final
block, or whose tail is read as data, ends later.

.. list-table:: Trailer fields in ``link_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 127:0
     - Name tag (below)
   * - 191:128
     - U, the first update identifier
   * - 255:192
     - u, the last update identifier

.. list-table:: Trailer ``link_flags``
   :header-rows: 1

   * - Bit
     - Meaning
   * - 0
     - Abort: the message did not finish (new connection on ``tuser[0]``, decode error, stream
       error). The bytes sent so far are to be discarded.
   * - 1
     - Control message (ping, pong or close frame payload).
   * - 3:2
     - Control opcode: 0 ping, 1 pong, 2 close.
   * - 4
     - Identifiers valid: both ``"U":`` and ``"u":`` were found with 1 to 19 digits each.
   * - 5
     - Name valid: ``"stream":"`` was found and its closing quote seen within the 255 bytes
       after the key (a name of at most 254 bytes).
   * - 6
     - Name folded (longer than 16 bytes).
   * - 7
     - Decode error (DEFLATE).
   * - 8
     - Stream error (WebSocket framing, :doc:`specification`, Frame unwrapper).
   * - 9
     - Uncompressed message (RSV1 clear).
   * - 15:10
     - 0.

Name tag. A name of up to 16 bytes is stored exactly, byte i in tag bits 8i+7:8i, and the rest
zero. A longer name of n bytes is folded: byte i is XORed into tag bits 8(i mod 16)+7:8(i mod 16),
and then bits 127:120 are XORed with ``0x80 | (n mod 128)``. Names are printable ASCII, so a folded
tag never equals an exact one.

Field extraction. The extractor looks at the message's bytes after inflation. The name is the
bytes after the first ``"stream":"`` up to the next ``"``. U is the decimal number right after the
first ``"U":`` and u the one after the first ``"u":``. No white space is allowed between key,
colon and value. A number ends at the first byte that is not a digit, or at the message's end,
and 20 or more digits make the identifiers invalid.

Egress and descriptors
----------------------

Message bytes are cut through to the egress as soon as a connection has a full 64-byte beat or the
message's end. Each beat carries one connection on ``tid``. After the last data beat of a message
(``tlast`` = 1) the descriptor beat follows on the same ``tid`` (``tuser`` = 1, ``tlast`` = 1,
``tkeep`` all ones). A message of zero bytes has its descriptor only. Beats of different
connections interleave freely, and the arbiter takes the connections round robin.

.. list-table:: Descriptor beat
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - Type: 1 message, 2 release, 3 drop of a parked update, 4 resync of an instrument.
   * - 7:4
     - Verdict (type 1): 0 apply, 1 apply trimmed, 2 stale, 3 wait (parked), 4 resync,
       5 aborted, 6 unknown (no fields, or a name that is not registered), 7 control,
       8 duplicate of a parked update, 9 not synchronized (instrument not armed). A
       partner's copy of a parked update may also be given 3 and later come back as type 3
       (below).
   * - 9:8
     - Connection of the message.
   * - 10
     - Book (connection bit 1).
   * - 11
     - Identifiers valid (from the trailer).
   * - 12
     - Name valid (from the trailer).
   * - 13
     - Aborted (from the trailer).
   * - 15:14
     - Control opcode (from the trailer).
   * - 31:16
     - Message sequence number: counts the messages of the connection from reset, modulo 2^16.
   * - 41:32
     - Slot of the instrument.
   * - 47:42
     - 0.
   * - 63:48
     - Message length in bytes, saturating at 65,535.
   * - 127:64
     - U from the trailer.
   * - 191:128
     - u from the trailer.
   * - 255:192
     - First identifier to apply (apply, apply trimmed and release): max(U, L+1).
   * - 319:256
     - The instrument's L after this event (for an apply, its own u; each release carries its
       own).
   * - 447:320
     - Name tag.
   * - 511:448
     - 0.

Release, drop and resync descriptors fill the fields of the parked message that they name
(connection, sequence number, U, u). Releases and drops go out on that message's ``tid``. A resync
names the record whose park timeout has passed but goes out on ``tid`` = 2 x book, so its
connection field can differ from its ``tid``. For example, a record parked from connection 1 that
times out gives a resync with connection 1 on ``tid`` 0.

The host does not always see a partner's copy as a duplicate. The sequencer compares a copy only
with the parked record at its home row, so a copy whose twin found that row taken and parked
elsewhere gets verdict 3 and parks too. The first walk that takes L past the copy drops it with a
type 3 descriptor on the copy's ``tid``, and the twin, which arrived first, has been released or
dropped by then. The driver treats the copy as any other parked update that is dropped. When no
record is free for it, the copy gets verdict 4 instead, as any gap would.

Registers of the top
--------------------

Byte addresses on the AXI4-Lite port. Unlisted addresses read 0 and ignore writes, answered OKAY.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x0000
     - ``ID``
     - RO
     - 0x464D_0001.
   * - 0x0004
     - ``CONTROL``
     - RW
     - Bit 0: merger enable (reset 1). With 0, every message gets verdict unknown.
   * - 0x0008
     - ``STATUS``
     - RO
     - Bit 0: host operation busy.
   * - 0x000C
     - ``PARK_TIMEOUT``
     - RW
     - Cycles of ``clk`` a gapped update may wait (reset 1,175,000, one millisecond).
   * - 0x0010
     - ``PARK_SNAPSHOT_LIMIT``
     - RW
     - Park records per book that updates of armed instruments may hold (reset 192). The rest
       are kept for gaps of synchronized instruments.
   * - 0x0020 to 0x003C
     - Counters
     - RO
     - What each counts (reset 0): applied (verdicts 0 and 1, and releases), stale (2), parked
       (3), resyncs (4, and park timeouts), park full (every 4), unknown (6), duplicates (8),
       control messages (7).
   * - 0x0100 to 0x010C
     - ``OP_TAG0`` to ``OP_TAG3``
     - RW
     - Name tag of a host operation, bits 31:0 at 0x0100 (reset 0).
   * - 0x0110 / 0x0114
     - ``OP_ID_LO`` / ``OP_ID_HI``
     - RW
     - Snapshot identifier S (reset 0).
   * - 0x0118
     - ``OP_ARG``
     - RW
     - Bits 9:0: slot or bucket argument (reset 0).
   * - 0x011C
     - ``OP_START``
     - WO
     - Bits 3:0 opcode (1 insert, 2 remove, 3 arm, 4 snapshot, 5 move bucket), bit 8 book.
       Ignored while an operation is busy. Other opcodes are ignored.
   * - 0x0120
     - ``OP_STATUS``
     - RO
     - Bit 0 busy, bit 1 done, bits 7:4 result (0 ok, 1 not found, 2 slot taken, 3 refused
       because of parked updates, 4 refused because the bucket holds more than 8 names), bits 25:16 slot
       (reset 0). Where several results apply, the result is 3, else 4, else 2.
   * - 0x0400 to 0x07FC
     - ``DISPLACEMENT[0..255]``
     - RW
     - Entry h1 at 0x0400 + 4 h1. Bits 9:0 displacement, bits 11:10 the h2 function (reset 0).
   * - 0x1000 + 0x400 k
     - ``PART<k>`` CSRs
     - RW
     - The 256 word registers of partition k, word address (addr >> 2) mod 256. With a
       partition's CONTROL bit 0 at 0, the top's ingress register in front of it may still take
       two beats.

The slave answers SLVERR to an access that ``rst_n`` cut, or that it takes after ``rst_n`` falls
and before its readies fall. It clears ``awready``, ``wready`` and ``arready`` at the second
``axil_clk`` edge after either reset falls and holds them low until release. An access raised
while a reset is asserted waits for its ready and is served after release.

Registers of the partition
--------------------------

.. list-table::
   :header-rows: 1

   * - Word
     - Name
     - Access
     - Description
   * - 0x00
     - ``ID``
     - RO
     - 0x494E_0001.
   * - 0x01
     - ``CONTROL``
     - RW
     - Bit 0: enable (reset 1). With 0 the partition holds ``tready`` low.
   * - 0x02
     - ``STATUS``
     - RW1C
     - Bit 0 decode error, bit 1 stream error (sticky, write 1 to clear). Bit 2 discarding
       ingress until ``tuser[0]`` (read only). Bit 3 inside a message (read only).
   * - 0x03
     - ``MESSAGES``
     - RO
     - Messages sent on the link, trailers counted.
   * - 0x04
     - ``CODES``
     - RO
     - Huffman codes decoded.
   * - 0x05
     - ``BYTES``
     - RO
     - Message bytes sent on the link.
   * - 0x06
     - ``ABORTS``
     - RO
     - Messages closed with an abort trailer.
   * - 0x07
     - ``CONTROLS``
     - RO
     - Control messages.
   * - 0x08
     - ``COPY_WIDTH``
     - RO
     - The copy width in bytes (the build's ``COPY_BYTES``).

Resend holes (changed revision)
-------------------------------

This section belongs to the changed revision, which ``eco/`` builds from the frozen RTL. The
offload engine marks each resend hole with ``tuser[1]`` on exactly one beat, and never marks two
beats in a row. The partition stops decoding after the marked beat until the next beat is
offered, and then resumes with its window and tables as they were.

Cycles are named by the rising edge that ends them. If a beat with ``tuser[1]`` is accepted in
cycle t and the next beat is offered in cycle u (``tvalid`` without ``tuser[1]``, whether
``tready`` is high or not), no Huffman code is decoded in cycles t + 2 to u + 1. A marked beat
that is offered but not taken changes nothing, and ``rst_n`` ends a stop. The exact rule is in
the specification, section Change after netlist freeze.

.. list-table:: What a stop changes at the partition's ports
   :header-rows: 1

   * - Port
     - Changed revision
   * - ``s_axis_tready``
     - Unchanged, and it never waits on the stop. A marked beat may take the input buffer's
       last entry, and the beat after the hole then ends the stop while ``tready`` is low.
   * - ``link_*``
     - The same beats in the same order as without marks. A beat that needs a code from after
       the stop leaves later.
   * - ``CODES``
     - A read counts the codes decoded up to two cycles before its request, so all reads taken
       in cycles t + 3 to u + 3 return the same count.

For example, in the bench's ``holes_workload`` run on the changed revision, a marked beat is
accepted in cycle 5031 and the next beat offered in cycle 5190. Decode stops in cycles 5033 to
5191, and ``CODES`` reads the same from cycle 5034 to 5193. When the beat after the hole is
offered at once (u = t + 1), decode loses one cycle.

A compressed message whose last beat is marked leaves the copy engine later by the part of the
stop that falls after its first code could have been decoded. With the partition drained, that
code is decoded five cycles after its beat is accepted, so the last byte is max(0, u - t - 3)
cycles later than without the mark. An uncompressed message or a control frame does not pass
the decode loop and is not delayed.

Hash of the instrument table
----------------------------

The key K is 129 bits: the name tag in bits 127:0 and the book in bit 128. Both hashes are linear
over GF(2): output bit j is the parity of K AND a mask. The masks come from splitmix64 started at
state 0x5AA4_E3A0_F00D_F11E (state += 0x9E37_79B9_7F4A_7C15; z = state;
z = (z ^ (z >> 30)) * 0xBF58_476D_1CE4_E5B9; z = (z ^ (z >> 27)) * 0x94D0_49BB_1331_11EB;
z ^= z >> 31). Each mask takes three draws a, b, c: mask bits 63:0 = a, 127:64 = b, 128 = c & 1.
The masks are drawn in this order: h1 bits 0 to 7, then h2 function 0 bits 0 to 9, function 1,
function 2 and function 3. The slot of a name is ``h2_f(K) XOR d``, where ``d`` and ``f`` are the
displacement entry at ``h1(K)``. The slot's bank is slot bits 9:8 and its SRAM row slot bits 7:0.

Reset rules
-----------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
     - After release
   * - ``rst_n``
     - 4 cycles of ``clk`` (3.4 ns)
     - Partitions, message links and credits, the sequencer, the park buffers' control, the
       egress, the register bridge and every register of the top, which returns to its reset
       value. After release the sequencer writes every slot FREE over 256 cycles, so every name
       must be inserted again.
     - Each partition discards ingress (``tready`` high) until a beat with ``tuser[0]``. The
       AXI4-Lite slave answers SLVERR to a transfer that the reset cut.
   * - ``axil_rst_n``
     - 2 cycles of ``axil_clk`` (3.4 ns)
     - The AXI4-Lite slave and its request and response registers.
     - A partition response to a request that the reset cut is dropped by its tag.

Ingress ``tready`` and egress ``tvalid`` are registers. Ingress ``tready`` is low from the first
``clk`` edge after ``rst_n`` falls, with its partition's reset, and egress ``tvalid`` from the
second, so an ingress beat can still be taken at the first edge, and an egress beat at the first
or the second. An ingress beat taken then is
discarded with the rest of its connection. The AXI4-Lite slave takes either reset at the second
``axil_clk`` edge after the pin falls. From then until release no port accepts a transfer:
ingress ``tready`` and egress ``tvalid`` are low in ``rst_n``,
the link transmitter holds its credits only after release, and ``awready``, ``wready`` and
``arready`` are low in either reset. ``bvalid`` and ``rvalid`` are low in ``axil_rst_n`` from that
edge on, so the pin must stay low past it (the minimum low times above).

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two operations (messages, timeouts or host operations) on one slot in consecutive cycles
     - The later one sees the earlier one's tag and state word, as if they ran one at a time in
       the order the sequencer took them.
   * - An operation whose read meets a state write on the same bank
     - The write goes first and the read is taken one cycle later.
   * - A move of a bucket and any other operation
     - The move starts only when the operations ahead of it have left, and the next operation is
       taken after the move has written the displacement entry.
   * - Descriptors of different connections
     - Descriptor beats leave in the order the sequencer made them, whatever their ``tid``. Data
       beats of different connections interleave freely. An event descriptor (types 2 to 4) may
       go out between two data beats of a message on its ``tid``, so that a connection stalled
       mid-message never holds back the descriptors of the others. A message descriptor follows
       its message's last data beat, with only event descriptors between them.
   * - A write of ``OP_START`` while an operation is busy
     - Ignored.
   * - A move of a bucket that holds more than 8 names
     - Refused with ``OP_STATUS`` result 4. Nothing changes.
   * - A host write of a ``DISPLACEMENT`` entry
     - Allowed only for buckets that hold no names. Entries of buckets with names change only
       through a move.
   * - A ``tuser[0]`` beat during a message
     - The message is closed with an abort trailer (flag 0) before the new connection starts.

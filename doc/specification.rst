Feed merger specification
=========================

The feed merger takes four TCP byte streams of WebSocket frames with permessage-deflate
compression, inflates each one, extracts the stream name and the update-identifier range of every
message, and merges the two instrument books that the four connections carry. Connections 0 and 1
carry book 0, and connections 2 and 3 carry book 1. The two connections of a book are redundant
copies of one venue feed. Every message leaves on the host DMA egress, followed by a descriptor
that tells the host to apply it, apply it trimmed, discard it, wait for it or resynchronize the
instrument. The block is built in ASAP7 at 1.175 GHz, and the NIC carries two of them, one per
venue.

This document is the team's design. It refines the customer's Saaremaa-FH implementation
specification and takes its facts from there. Ports, link and descriptor formats, registers and the
hash are defined once in :doc:`interface`, and this document refers to them by name.

Levels and sizes
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned placed cells
     - SRAM macros
   * - Partition
     - ``inflate``
     - ``u_inflate0`` to ``u_inflate3``
     - 65,000 each
     - 8 x fakeram7_64x256, 2 x fakeram7_256x32
   * - Top
     - ``feed_merger``
     - one
     - 27,000 of its own
     - 8 x fakeram_256x128, 2 x fakeram7_256x256

The partition is hardened once and placed four times. It may be mirrored where the floorplan needs
it but is never rotated, because ASAP7 fins must keep one direction. The 50 macros are the kit's
fakeram views, each behind an SRAM wrapper in ``rtl/common`` with a simulation model of our own.

The copy width ``COPY_BYTES`` sets the partition's size. It is planned at 32 and accepted from 16
to 32 (16 cuts about a third of the partition). We set it once the first synthesis has counted the
cells, to the value that comes nearest 65,000 placed cells per partition. Placed cells include the
hold, repair and tree buffers that the first placement adds, and the fakeram inputs alone need
several hold buffers each (10,420 macro inputs in the block), so a netlist of 65,000 cells places
11 to 18% larger. If a partition synthesizes to more than 110,000 cells the parameter may go below
16. Until then every cell count in this document is an estimate.

Partition ``inflate``
---------------------

One partition serves one connection. Data flows from the ingress pins through these units in
order.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Frame unwrapper
     - ``inflate_front``
     - Parses WebSocket frames at 8 bytes a cycle and unmasks them if needed. The payload of a
       compressed message (RSV1 set) goes to the inflater with the ``00 00 FF FF`` tail restored
       and marked, so that the inflater knows where the message's own bytes end.
       Uncompressed messages pass as raw bytes. Ping, pong and close frames (at most 125 bytes)
       pass as control messages, so that the host can answer pings. A control frame inside a
       fragmented message is held and passes after that message. One frame is held: a later ping
       or close replaces a held ping or pong, and any other later frame is dropped. The host thus
       gets the close if one came, else the latest ping, which RFC 6455 (section 5.5.3) lets it
       answer alone, else the first pong. A header of up to 14 bytes is taken whole, in any
       alignment and over any number of beats. A stream error is a reserved opcode, RSV2 or RSV3
       set, RSV1 on a control frame or a continuation (RFC 7692, section 6.1), a continuation
       outside a message, a data frame inside one, a control frame that is fragmented or longer
       than 125 bytes, or a 64-bit length with its top bit set.
   * - Header decoder and table builder
     - ``inflate_front``
     - Reads each DEFLATE block header, decodes the code-length code and the literal/length and
       distance code lengths, and builds the block's tables into one of the two symbol tables.
       Reading a block's header and building its tables takes about 200 to 1,010 cycles, more
       for more code-length symbols and codes (360 for a fixed block), and no code is decoded
       meanwhile (runs tables-1 to tables-3).
   * - Code decoder
     - ``inflate_front``
     - Decodes one Huffman code per cycle, with its extra bits, into literal, length and
       distance tokens.
   * - Copy engine
     - ``inflate_copy``
     - Writes literals and copies into the 16 KB history, one copy width per cycle, and emits
       the inflated bytes in order.
   * - Field extractor
     - 
     - Finds the stream name and the update identifiers U and u in the inflated bytes and builds
       the trailer.
   * - Link transmitter
     - 
     - Sends message beats and trailers to the merger on the message link, against credits.
   * - Register block
     - 
     - Counters, error flags and settings, reached over the top's CSR bus.

Token interface from the front to the copy engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``inflate_front`` holds the frame unwrapper, the header decoder and the code decoder, and hands
one token per cycle at most to ``inflate_copy`` on a valid/ready handshake (``tok_valid`` out of
the front, ``tok_ready`` into it).

.. list-table:: Tokens
   :header-rows: 1

   * - ``tok_kind``
     - Token
     - Fields
   * - 0
     - LITERAL
     - ``tok_data[7:0]`` is the byte. It enters history.
   * - 1
     - COPY
     - ``tok_length[8:0]`` from 3 to 258 and ``tok_distance[15:0]`` from 1 to 32768.
   * - 2
     - RAW
     - ``tok_count[3:0]`` bytes (1 to 8) in lanes 0 upwards of ``tok_data[63:0]``.
       ``tok_history`` is 1 if they enter history (a stored block) and 0 for uncompressed
       messages and control frames.
   * - 3
     - START
     - A message begins. ``tok_flags[3:0]`` = {opcode[1:0], control, uncompressed}, with opcode
       0 ping, 1 pong, 2 close.
   * - 4
     - END
     - The message ended normally.
   * - 5
     - ABORT
     - The message ended abnormally. ``tok_flags[2:0]`` = {new_connection, stream_error,
       decode_error}.
   * - 6
     - NEWCONN
     - A new connection begins and history becomes empty. Otherwise context takeover keeps the
       16 KB window across the messages of one connection.

Every message is START, then any number of LITERAL, COPY and RAW tokens, then END or ABORT.
NEWCONN comes only between messages, so the front sends ABORT with new_connection first if a
message was open.

``copy_error`` is a one-cycle pulse from the copy engine when a COPY reaches further back than
the bytes written to history since NEWCONN, or further than 16,384 bytes. The copy engine then
ends the message with an abort trailer (decode error flag) and drops every token up to the next
NEWCONN. On the same pulse the front stops decoding and starts discarding ingress.

Ingress rule. After ``rst_n`` and after any decode or stream error the front accepts and discards
ingress beats until a beat with ``tuser[0]`` = 1. It keeps ``tready`` high while it discards, so
the offload engine is never stalled, and STATUS bit 2 tells the host to reconnect. A beat with
``tuser[0]`` = 1 always starts a new connection: ABORT with new_connection if a message was open,
then NEWCONN, and then the beat is parsed from its first byte as a frame header. Without this rule
a message after an error would be inflated against a history that lacks bytes, and could be
applied with wrong prices while the partner's correct copy is then discarded as stale.

.. list-table:: Ports of ``inflate_front``
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk``, ``rst_n``, ``test_mode``
     - in
     - Clock, synchronous reset, test mode.
   * - ``enable``
     - in
     - CONTROL bit 0. While it is 0 the front holds ``s_axis_tready`` low.
   * - ``s_axis_tdata[63:0]``, ``s_axis_tkeep[7:0]``, ``s_axis_tlast``, ``s_axis_tuser[1:0]``,
       ``s_axis_tvalid``, ``s_axis_tready``
     - in, out
     - Ingress, as at the partition pins.
   * - ``tok_valid``, ``tok_ready``, ``tok_kind[2:0]``, ``tok_data[63:0]``, ``tok_count[3:0]``,
       ``tok_history``, ``tok_length[8:0]``, ``tok_distance[15:0]``, ``tok_flags[3:0]``
     - out, in, out
     - Token stream.
   * - ``copy_error``
     - in
     - Copy distance error from the copy engine.
   * - ``code_pulse``
     - out
     - One cycle per Huffman code decoded.
   * - ``decode_error_pulse``, ``stream_error_pulse``
     - out
     - One cycle per error.
   * - ``discarding``, ``in_message``
     - out
     - Levels for STATUS bits 2 and 3.

``inflate.sv`` instantiates ``inflate_front``, ``inflate_copy``, the field extractor, the link
transmitter and the register block.

Decode loop
~~~~~~~~~~~

The decode loop is the block's critical path. In one cycle it goes from the bit window through the
code length and the extra-bit count back to the window. We close it by restructuring, not by
pipelining, because the reference model fixes every partition-port cycle and an extra loop stage
would halve the code rate.

The loop reads no SRAM. Beside the symbol table, the table builder writes a register table of
code boundaries in canonical order. Each entry holds the left-aligned first code of a run of codes
that share a length, a kind and an extra-bit count, and with it the total advance (code length
plus extra bits) and the next alphabet (literal/length or distance). The literal/length alphabet
needs at most 47 entries and the distance alphabet 32. Every cycle the first 15 bits of the
window, reversed into code order, are compared with all entries in parallel. The last entry that
is not above them gives the advance, and the window register shifts by it. The symbol itself is
read from the 256x32 table one cycle later, outside the loop, at the entry's symbol base plus the
code's offset.

The loop is the window register, 15-bit comparators against up to 47 boundaries, a priority
select, a mux of the advance and a shifter of up to 28 bits back into the window. We estimate it
at 650 to 760 ps at SS, 0.63 V, 100 C, against 826 ps (the 851 ps period less 25 ps of
uncertainty). This is an estimate from gate depth, to be replaced by the first placed timing
report. The loop's cells are placed as one compact group next to the symbol tables, and the
group keeps a few percent of free sites for the change after netlist freeze.

Memories of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Word
     - Organization
   * - History
     - fakeram7_64x256
     - 8
     - 32 bytes of inflated output
     - Word address w sits in bank w mod 8, row w div 8. 8 banks x 64 words x 32 bytes is the
       16 KB window.
   * - Symbol tables
     - fakeram7_256x32
     - 2
     - Two 16-bit symbol entries
     - One table per DEFLATE block, double-buffered. 512 entries hold the 288 literal/length and
       32 distance symbols.

Every macro has one port and a read latency of one cycle: the address is taken at a clock edge
and the word is on ``rd_out`` after it. A write stores the whole word, and no macro has a byte
write mask. The access times and power behind our timing and IR-drop figures come from the
fakeram's typical-only view, so every figure that rests on them is an estimate.

Copy engine
~~~~~~~~~~~

The copy engine cuts every token into chunks of up to ``COPY_BYTES`` bytes and runs one chunk per
cycle through five stages: issue, bank access, gather, merge and output. Eight word registers in
front of the banks (the slots) hold the eight most recent words, one per bank. Chunks merge into
the slots at their byte lanes, and a slot goes to its bank once its word is complete, so the
missing write mask costs nothing. Copies take their source words from the slots or, for older
words, from the banks. The bytes of the chunk issued just before come through a forward register,
so a copy may start on bytes that are still in flight.

Because history is interleaved by word, any unaligned 32-byte read touches two different banks.
A long copy whose word distance is 1 or 2 modulo 8 (a distance of 288 bytes, for example) would
meet the write's bank every cycle if writes went straight to the banks. The slots wait for a bank
that no read needs, which keeps such a copy at one copy width per cycle.

Stall rules. These are the rules at the top of ``rtl/inflate/inflate_copy.sv`` when this was
written, and that file is the reference if they differ.

1. A chunk or message marker is issued only while the output FIFO has room for it and for every
   entry still in the pipeline (six entries in all).
2. A chunk that enters history waits while the slot of the next word holds a word that is not yet
   in its bank. When the output position is word-aligned, the slot of the current word must be
   written as well.
3. A complete word waits in its slot while a read uses its bank. Reads always win, and every bank
   whose slot is pending and that no read needs is written in the same cycle.

Nothing else stalls the engine. A copy whose distance d is shorter than the copy width runs in
chunks of d, 2d, 4d bytes and so on, each at the doubled distance, until the distance reaches the
copy width. A copy that follows a copy of the same distance continues in the same chunk.

Field extractor and message format
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The extractor scans the inflated bytes of every message for three keys: the stream name after the
first ``"stream":"``, the first update identifier U after the first ``"U":`` and the last update
identifier u after the first ``"u":``. The exact parsing rules, the trailer flags and the name tag
are given in :doc:`interface` (Message link). For example, a message that starts
``{"stream":"btcusdt@depth","data":{"e":"depthUpdate","U":1026,"u":1040,...`` gives the name
``btcusdt@depth`` (13 bytes, stored exactly in tag bytes 0 to 12), U = 1026 and u = 1040, with
flags 4 and 5 set. The extractor finishes the trailer three cycles after the message's last byte
leaves the copy engine.

Message link and credits
~~~~~~~~~~~~~~~~~~~~~~~~

The link carries data beats of up to 32 bytes and one trailer per message, without a ready
signal. The transmitter holds ``LINK_CREDITS`` = 8 credits after reset and spends one per beat.
Between the partition's output register and the top's receiver FIFO there are three register
stages (two repeater stages in the bay and the landing register), and the credit return has two.
A credit therefore comes back 3 + 1 + 2 = 6 cycles after its beat left, counting the cycle in which
the receiver pops the beat, and eight credits cover that round trip with two to spare for a pop
that waits one or two cycles for arbitration. The receiver FIFO holds 10 beats, the credits plus
two, so that the egress packer can build a 64-byte beat from two link beats while the next two
land. A message that cannot finish (new connection, decode or stream error) is closed with an
abort trailer, so the merger never waits on a message without an end.

Top ``feed_merger``
-------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - Link receivers
     - One per connection, with the 10-beat FIFO.
   * - Egress arbiter and packer
     - Packs message bytes into 512-bit beats and interleaves the connections beat by beat,
       round robin among those with a full 64-byte beat or a message end. Each message is
       followed by its descriptor on its own ``tid``. Release, drop and resync events leave as
       descriptor beats of their own.
   * - Instrument table
     - 1,024 slots in four banks of 256. Each bank is a 256x128 tag SRAM and a 256x128 state
       SRAM.
   * - Update sequencer
     - Reads the instrument's state, decides the verdict, writes the state back and forwards it
       to the next operation on the same slot. Host operations run through the same pipeline.
   * - Park buffers
     - One 256x256 SRAM per book with one record per waiting update, linked per instrument and
       kept at its home row when that row is free.
   * - Register file
     - The AXI4-Lite slave on ``axil_clk``, the register bridge and the CSR bus to the partitions
       on ``clk``.

Instrument table and hash
~~~~~~~~~~~~~~~~~~~~~~~~~

An instrument's key is its book and its name tag. A plain four-way cuckoo table with one entry per
slot cannot hold 1,024 names in 1,024 slots, since about 18.6 slots are reached by no name. We use
a perfect hash instead: the slot is ``h2_f(K) XOR d``, where ``d`` (10 bits) and ``f`` (2 bits)
form the displacement entry at ``h1(K)``. The 256 entries sit in registers that the host writes.
The host's driver computes the entries so that every registered name has a slot of its own, so all
1,024 slots are usable.

The function select ``f`` is needed because two names with the same 8-bit ``h1`` share a
displacement. If their 10-bit ``h2`` also matched, no displacement could separate them. With a
single ``h2`` a set of 1,024 names has about 2.0 such pairs on average (523,776 pairs at 2^-18
each), so about 86% of full sets could not be placed, while sets of 100 names almost always can.
With four ``h2`` functions the driver picks for each bucket a function under which its names are
distinct. The driver's search is run on many random sets of 1,024 names in the verification
suite. The hash masks and the splitmix64 seed are in :doc:`interface`.

The book is part of the key, in both hashes, the state word and the tag compare. The same stream
name on both books (``btcusdt@depth`` for spot and for futures, say) then gives two instruments,
each with its own L, and the driver checks for duplicate names per book.

A lookup reads one tag word and one state word in the bank given by slot bits 9:8, at row slot
bits 7:0. The tag word holds the 128-bit name tag. The state word holds the state, the book, L
(64 bits), the count of park records and the head and tail of the instrument's park list.

.. list-table:: Instrument states (2 bits of the state word)
   :header-rows: 1

   * - State
     - Meaning
   * - FREE
     - Slot unused.
   * - UNSYNCED
     - Registered, not armed. Updates get verdict 9 and are not parked.
   * - ARMED
     - Waiting for a snapshot. Updates park without a deadline, up to ``PARK_SNAPSHOT_LIMIT``
       records per book.
   * - SYNCED
     - L, the last applied identifier, is valid.

Update sequencer
~~~~~~~~~~~~~~~~

The sequencer takes at most one operation per cycle: a trailer from a link receiver, a park
timeout or a host operation. It runs them through three stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 1. Hash and read issue
     - Hashes the key, reads the displacement register and issues the tag and state reads, and
       for a message the read of its home row in the park buffer.
   * - 2. Read data and tag compare
     - Takes the macros' data one cycle after the read, compares the home record with the
       message, merges the forwarded words and compares the tag and the book.
   * - 3. Verdict and write issue
     - Decides the verdict or result and issues the state write (and the tag write of INSERT and
       REMOVE). The macro stores the word at the end of this cycle. A message's descriptor leaves
       in this cycle, and a park, a resync or an apply that walks writes its records after it.

Two rules keep every operation looking at the state that all earlier operations left. Both came
out of the pipeline model (below).

* Stage 3 forwards its new tag and state words to stage 2 when their slots are equal, whatever the
  names. This is the only forwarding path needed, because an operation two places ahead has
  written its word before the later one reads.
* The macros have a single port, so stage 1 waits while stage 3 writes the bank that it wants to
  read. A bubble then enters stage 2. Two operations on one bank issued exactly one cycle apart
  therefore lose one cycle, and other spacings lose nothing.

The home row follows the same two rules. Stage 1 of a message waits while the sequencer holds the
park buffers' port, and the deadline scanner reads only when neither does. A record written after
a message's home read belongs to one of the two operations ahead of it, each of which parks at
most one record, so stage 2 compares the last two new records as well when their book and row are
the message's, the newer first. The record bitmap is read in stage 2 too, because nothing sets or
clears a record in the cycle in which an operation enters stage 3.

A move of a bucket runs alone. The sequencer stops taking operations, lets those ahead of it
leave, reads the bucket's names and the words at their new slots, decides, writes the new slots
and clears the old ones, and writes the displacement entry last. The next operation is taken only
after that write, so it hashes with the new entry. A move of up to 8 names takes a few tens of
cycles, and the link FIFOs absorb the pause through their credits.

Verdicts
~~~~~~~~

The verdict of a message follows the book's last applied identifier L for the instrument, where U
is the message's first update identifier and u its last. The sequencer decides without reading
the table when the trailer says abort (verdict 5), when it is a control message (verdict 7), and
when identifiers or name are not valid or CONTROL bit 0 is 0 (verdict 6). With CONTROL bit 0 at
0 every message gets 6, aborted and control ones included. A lookup that finds a FREE slot or
another book's or another name's tag also gives verdict 6.

For a SYNCED instrument:

* u at or below L is stale (2).
* Otherwise U at or below L+1 is applied (0 if U = L+1, 1 if U < L+1), from first = max(U, L+1),
  and L becomes u. Then the instrument's park records are processed (below).
* Otherwise the update leaves a gap. If the park record at the update's home row is the
  instrument's and has the same U and u (the partner connection's copy), the message is a
  duplicate (8). Otherwise, if the book's park buffer has a free record, it waits (3) with a
  deadline of now plus ``PARK_TIMEOUT``. If not, the instrument is resynchronized (4): it becomes
  UNSYNCED and its records are dropped.

An update's home row in its book's park buffer is the low byte of ``h2`` function 0 of the key,
XOR the eight bytes of U, byte i rotated left by i bits. A record is written at its home row when
that row is free, and otherwise at the lowest free row. Only the home row is compared, so a
partner's copy is not recognized when its twin found the home row taken. The copy then waits as
well, and a later walk drops it (type 3) once L has passed it, because walks go in arrival order
and the twin is released or dropped first. Such a copy needs a free record like any gap, so with
the buffer full, or an ARMED instrument at the snapshot limit, it resynchronizes the instrument
(4). The row is taken from the key and U rather than the slot, so stage 1 forms it from the
registered hashes and the park read does not wait for the slot.

For an ARMED instrument a duplicate also gives 8. Otherwise the update parks without a deadline
(3) if the book's records held by ARMED instruments number fewer than ``PARK_SNAPSHOT_LIMIT`` and
a record is free. If not, verdict 4 sends the instrument to UNSYNCED and drops its records. The
limit (reset 192 of 256) keeps the rest of the buffer for gaps of synchronized instruments, and
only instruments that the host has armed park for a snapshot, so a start with many instruments
waiting cannot fill the buffer.

Processing park records after L advances walks the instrument's records in arrival order. A record
with u at or below L is dropped (descriptor type 3). A record with U at or below L+1 is released
(type 2, first = max(U, L+1)) and L becomes its u. Walks repeat until one changes nothing, and the
remaining records keep waiting. Each pass reads the instrument's records in arrival order at four
cycles a record, and the sequencer takes no other operation until the walk ends, so records parked
in falling order take a pass each.

A record whose deadline passes sends its instrument to UNSYNCED. One resync descriptor (type 4) is
sent on ``tid`` = 2 x book with that record's fields, and then each of the instrument's records is
dropped (type 3).

Example. Book 0 has L = 1040 for ``btcusdt@depth``. Connection 0 loses [1041,1055] and delivers
[1056,1070], which waits (3). Connection 1 then delivers [1041,1055], which is applied (0), L
becomes 1055, and the walk releases [1056,1070] (type 2, first 1056) so that L is 1070. When
connection 0's retransmission of [1056,1070] arrives later it is stale (2).

Snapshot example. The host arms the instrument, then updates [1026,1040] and [1041,1055] park. The
host writes S = 1030. The sequencer sets L = 1030, releases [1026,1040] trimmed to first 1031,
then [1041,1055], and L ends at 1055. Records that still wait get a deadline then.

Host operations
~~~~~~~~~~~~~~~

The host stages an operation in the ``OP_*`` registers and starts it with ``OP_START``. The
sequencer runs it as one operation through the same pipeline and forwarding as messages, so a
write of S can never be lost between the read and the write of a message's state. ``OP_STATUS``
gives the result and, for every operation except MOVE, the slot in bits 25:16. An operation uses
the ``OP_*`` registers as they stood at its ``OP_START``.

.. list-table::
   :header-rows: 1

   * - Operation
     - Effect
     - Results
   * - INSERT
     - Writes the tag, state UNSYNCED, L = 0.
     - 0 ok, 2 slot not FREE
   * - REMOVE
     - Drops the records (type 3 each), state FREE.
     - 0 ok, 1 not found
   * - ARM
     - State ARMED. L and records are kept.
     - 0 ok, 1 not found
   * - SNAPSHOT
     - State SYNCED with L = S (``OP_ID_HI``, ``OP_ID_LO``), then the records are processed as
       above, and those still waiting get a deadline of now plus ``PARK_TIMEOUT``.
     - 0 ok, 1 not found
   * - MOVE
     - Moves the names of bucket ``OP_ARG[7:0]`` to the new displacement entry
       ``OP_ID_LO[11:0]``. Lookups after the operation find them.
     - 0 ok, 2 a new slot belongs to a name outside the bucket, 3 an instrument of the bucket
       has park records, 4 the bucket holds more than 8 names. Where several apply, the result
       is 3, else 4, else 2. Nothing changes unless the result is 0.

The driver writes ``DISPLACEMENT`` entries directly only for buckets that hold no names. A move is
refused while one of its instruments has park records, because the records name the old slot.

Egress and descriptor order
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Message bytes are cut through to the egress, so the verdict travels in the descriptor. The beat
and descriptor formats are in :doc:`interface`. The egress interleaves connections beat by beat,
so a connection that stalls mid-message (a TCP resend takes about 100 us, 117,000 cycles) holds up
only its own stream, and four busy connections share the full 64 bytes per cycle.

Descriptor beats must leave in the order in which the sequencer made them, whatever their
``tid``. Data beats interleave freely. The message model found the reason: an instrument's events
can be on different connections, and a release on connection 1 that passed the apply on
connection 0 which made it possible would reach the host ahead of a gap. A message descriptor can
wait only for its own message's last data beats, which are already in the top when its trailer
reaches the sequencer, so the rule costs no deadlock.

Host driver rules
~~~~~~~~~~~~~~~~~

The host reads ``OP_STATUS`` and the descriptor ring separately, so it can see an operation done
before older descriptors reach it. The message model showed that the driver needs these rules.

* The driver writes S only after its ARM is done, with a snapshot fetched after that, so S holds
  every update that the merger had seen.
* An apply or release whose u is at or below the driver's position for the instrument is ignored.
  Such a range was decided before the snapshot, and the snapshot already holds it.
* Any other apply or release must start at the driver's position plus one.
* Every resync (verdict 4 or type 4) makes the driver re-arm the instrument and fetch a new
  snapshot, even one that was sent before the last snapshot took effect. That is only wasted
  work, and the driver cannot tell the two cases apart.

A SNAPSHOT that meets an instrument which a resync has already returned to UNSYNCED still makes it
SYNCED with L = S. The model found this safe under the rules above, so we keep it.

Descriptor latency
------------------

A descriptor must leave within 24 cycles of its message's last byte leaving the copy engine, when
nothing else contends. The bound is taken to cover the message descriptor (type 1) of every
verdict, compressed or not, counted from that message's own last byte. A stage is counted from the
clock edge at which its input is taken to the edge at which its output is taken by the next stage.

Both changes that the bound needed are built, after netlist freeze. In the partition, a compressed
message ends at the header of the stored block that its restored tail completes. The frame
unwrapper marks the item that carries the restored tail, so the inflater knows where a message's
own bytes end. When the inflater reads a stored block header (BFINAL 0) whose padding ends exactly
there, the four bytes that follow are the tail, that block is always empty, and reading it would
only cost time. The inflater then sends END at once and drops the tail and its TAIL item unread.
The END enters the first stage of the token pipeline behind the tokens in flight, so that it
follows the block's last code without the two empty stages of the end-of-block code. Any other
payload reads the tail as before: a final block, a stored block whose bytes run into the tail, a
sender that kept the tail, or a corrupt stream, with the same errors, aborts and window. A
compressed message that ends in a final block still skips the tail before its END and takes
longer. At the top, a verdict reads at most one park record, its home row, in the cycles that the
table read takes already (Update sequencer and Verdicts above).

The table gives our budget and what run latency-3 (``runs/README.rst``) measured on messages
without contention, with both changes in. The totals are the level bench's (``feed_merger_tb``,
run ``workload``), and they do not change with the walk depth or with compression. The bench sees
only the ports, so the split was not measured in that run, except the partition's first stage,
which ``tests/unit/latency`` measures (5 cycles for both kinds, where a compressed message took 11
before). The other stages up to the sequencer and the descriptor stage are fixed when nothing
contends and are taken from the earlier workload measurement, and stage 3 is the remainder. The
margin of a stage, in parentheses, is its budget less the cycles taken, and a negative margin is an
overrun.

.. list-table::
   :header-rows: 1

   * - Stage
     - Budget
     - Every message, compressed or not
   * - Field extractor finishes the trailer, and the partition output register
     - 4
     - 5 (margin -1)
   * - Link crossing from the farthest partition (two bay stages and the landing register)
     - 3
     - 3 (0)
   * - Link FIFO and trailer arbitration
     - 2
     - 2 (0)
   * - Hash, table and home row read, tag and home record compare (stages 1 and 2)
     - 3
     - 5 (-2)
   * - Forwarding, verdict and state write issue (stage 3)
     - 3
     - 1 or 2 (+1 or +2)
   * - Descriptor format and egress register
     - 2
     - 2 (0)
   * - Total
     - 17
     - 18 or 19 (margin +5 or +6 on 24)

Stage 3 gives every verdict in its first cycle. The home record has been compared beside the table
words, so a duplicate costs no cycle, and the descriptor of a wait, a resync or an apply that walks
leaves before any record is written. A wait then writes its record, reads the old tail and writes
its link, and writes the state word. That holds the next operation for two more cycles, or four
with an old tail, but not the descriptor. The latency measured in run latency-3, in cycles, by
verdict and walk depth (the park records that the instrument held), uncompressed and compressed:

.. list-table::
   :header-rows: 1

   * - Verdict
     - 0 records
     - 1 to 4 records
     - Most records
   * - 0 apply, releasing k records
     - 18-19, 18
     - 18-19, 18
     - 256: compressed 19
   * - 1 apply trimmed
     - 18-19, 18
     -
     -
   * - 2 stale
     - 18-19, 18
     -
     -
   * - 3 wait, SYNCED
     - 18-19, 18-19
     - 19, 18-19
     - 192 to 254: 19; 255: compressed 18
   * - 3 park, ARMED
     - 18-19, -
     - 18-19, 18-19
     - 4 to 190: 19; 191: compressed 18
   * - 4 resync, ARMED at the snapshot limit
     -
     - 4: 18, -
     -
   * - 6 unknown
     - 18-19, 18-19
     -
     -
   * - 7 control
     - 18, -
     -
     -
   * - 8 duplicate
     -
     - 18-19, 18-19
     - 256: 19 and 18; ARMED 192: 18 and 19
   * - 9 not synchronized
     - -, 18
     -
     -

Every depth from 4 to 190 (ARMED) and from 192 to 254 (SYNCED) was measured, each at 19 cycles for
an uncompressed park. The example of the specification falls in the compressed rows of depth 3:
with [1011,1020], [1021,1030] and [1031,1040] parked at L = 1000, connection 1's compressed
[1031,1040] is a duplicate of the third record, found at its home row, and its compressed
[1041,1050] waits, each in 18 to 19 cycles. ``descriptor_latency_cycles`` is therefore 19, and the
bound holds with a margin of 5 cycles. A fourth link stage for ``u_inflate0`` would add a cycle to
every figure.

A released parked update (type 2), and a record that a walk drops (type 3), is counted from the
last byte out of the copy engine of the message whose verdict started the walk, the same instant as
that message's own descriptor, because the host can apply the update only from then. The apply's
descriptor leaves first and each released record four cycles after the one before it, so the
k-th release of a walk leaves about 18 + 4k cycles after the last byte of an apply, compressed or
not. latency-3 measured the releases after walks of 1 to 4 records at 22 to 35 cycles, the 256
releases of the deepest walk at 23 to 1,043 cycles, and the six drops after walks of 4 records
(the four of the ARMED resync and the two partner copies whose home row was taken) at 22 to 35
cycles. These events are outside the 24 cycles, and their time is given instead. Releases after a
snapshot and the resync of a park timeout are made by the host or a timer, have no message of
their own, and were not measured.

Both changes alter RTL after netlist freeze, and the partition's change its layout, so both levels
are built again and the change after netlist freeze is applied to the new base.

The level bench cannot see the copy engine. The model gives, for every message, the cycles from
the acceptance of its last ingress beat at our pin to its last byte out of the copy engine, and the
bench holds that beat back by ``DRAIN_HOLD_CYCLES`` so that the partition is drained when it
arrives (:doc:`verification`). The constants are in ``model/timing.py``, and ``tests/unit/latency``
checks them and the model's exit of every held message of its sets on the RTL.

.. list-table::
   :header-rows: 1

   * - Constant
     - Cycles
     - From and to
   * - ``INGRESS_REGISTER_CYCLES``
     - 1
     - Our ingress pin to the partition's port
   * - ``PARTITION_COPY_EXIT_CYCLES``
     - 16
     - Last beat at the partition's port to the last byte out of the copy engine, plus one for
       each code before end of block that a compressed message decodes from its last beat. It
       is 17 when the last beat holds its frame's header, and 19 when that beat also carries
       ``tuser[0]``. A compressed message takes one cycle more when even its first late code
       needs bits of the restored ``00 00 FF FF`` tail (it starts 27 bits or fewer before the end
       of the message's own bytes). No exact figure is given for a message with a Huffman block
       header in its last beat, or with a copy among its late codes that is longer than the copy
       width or whose distance is less than its length (run copy-exit-1)
   * - ``COPY_EXIT_CYCLES``
     - 17
     - The same from our pin, as the level bench counts
   * - ``TRAILER_CYCLES``
     - 5
     - Last byte to the trailer at the link port, uncompressed and control messages
   * - ``COMPRESSED_TRAILER_CYCLES``
     - 5
     - The same for a compressed message that ends on its restored tail's header
   * - ``DRAIN_HOLD_CYCLES``
     - 64
     - Idle cycles added before a measured message's last beat
   * - ``PARTITION_HOLD_CYCLES``
     - 2,000
     - Idle cycles before a message's last beat from which the partition bench times its trailer

The decode loop takes a code only with 28 valid bits in its window, and the tail follows the last
beat, so the codes decoded from the last beat are those that start less than 28 bits before the
end of the bytes received before it. For example, a message of 26 literals in a fixed block, of 8
bits each, whose last beat holds its final four bytes decodes its last five literals and end of
block after that beat, and its last byte leaves the copy engine 17 + 5 = 22 cycles after the beat
at our pin.

Clocks, modes and scan
----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Use
   * - ``clk``
     - ``clk``
     - 0.851 ns (1.175 GHz)
     - Core clock of both levels.
   * - ``axil_clk``
     - ``axil_clk``
     - 1.702 ns (587.5 MHz)
     - AXI4-Lite. It is divided by two from ``clk`` by the chip's clock generator, and its rising
       edges coincide with every other ``clk`` rising edge at our pins.

Both clocks are created on their ports and timed as related clocks of fixed phase, under the names
``clk`` and ``axil_clk`` in every mode. No synchronizer is needed between them. The register
bridge still uses a two-clock handshake, so that a request raised on ``axil_clk`` is seen on
``clk`` and its response held for a full ``axil_clk`` period. The partitions have ``clk`` only.
Setup is timed at SS, 0.63 V, 100 C with OCV and 25 ps of uncertainty, and hold at SS and FF with
8 ps.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - As above.
   * - ``shift``
     - 1
     - 1
     - Both at 5.0 ns (200 MHz) from the tester.
   * - ``capture`` (optional)
     - 0
     - 1
     - 5.0 ns, stuck-at capture.

Every flop except the synchronizer stages and the partitions' twelve reset registers is a scan
flop. Chains are stitched by location at each
level and hold at most 1,500 flops. Each partition has 16 chains on its own pins, which come out on
top-level chains 16k to 16k+15, and the top's own flops use chains 64 to 86 on ``clk`` and 87 on
``axil_clk``. At 200 MHz a chain of
1,500 flops shifts in 7.5 us. Clock gates are ICG cells behind the ``clock_gate`` wrapper, with
their test enable on ``test_mode``. In test mode the reset synchronizers pass their pin straight
through, so the tester drives ``rst_n`` and ``axil_rst_n`` past the two synchronizer stages and the
output register, and the logic behind them leaves reset three ``clk`` cycles sooner than in mission
mode.

Resets
------

ASAP7 scan flops have no asynchronous reset, so every functional register uses a synchronous
reset. Only the synchronizer stages and the partitions' twelve reset registers use reset flops.

Both pins are asserted asynchronously. Each has a synchronizer for every clock that reads it: two
stages that the pin clears at once and that follow its release two edges later, and an output
register. The stages clear at any point of a cycle, and the logic behind them reads the reset at its
registers' data inputs, so a fall shortly before an edge would reach some of those registers in
time and miss others. The slave could then, for example, leave a read waiting with no response
ever to come, or hand the bridge a request whose data the reset had already cleared. The output
register moves the fall to an edge, so each reset asserts and releases on an edge of its own
clock. The logic takes a fall at the second edge of its clock after the pin falls (a fall within
the setup time of the first edge is taken one edge later) and a release at the fourth edge after
the pin rises.

``rst_n`` is synchronized on ``clk`` for the core and once more for each ingress port's ``tready``
register, and on ``axil_clk`` for the AXI4-Lite slave. Each partition gets its reset from three
registers with asynchronous clears, which the core synchronizer's stages clear when the pin falls,
and which release the partition three ``clk`` cycles after the core. A partition and its ingress
slice are therefore in reset from the pin's fall, and no partition runs a cycle on the state that
it powered up in. Only these clear pins take the unregistered reset, and every register behind
them reads the partition's reset as data at its own edges.
``rst_n`` alone clears the partitions, the link pipelines and credits, the sequencer, the park
buffers' control, the egress, the register bridge and the top's registers. After release the sequencer writes every slot
FREE, one row of the four banks per cycle for 256 cycles, and takes no trailer meanwhile. The
driver must then insert its names again. After release every partition discards ingress until a
beat with ``tuser[0]``, and the slave ends any transfer that ``rst_n`` cut with SLVERR.

``axil_rst_n`` is synchronized on ``axil_clk``. Alone it clears only the AXI4-Lite slave and its
request and response registers. A CSR request that it cut may still be answered by a partition,
and the bridge drops that response because its tag no longer matches.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum low time at the pin
     - Derivation
   * - ``rst_n``
     - 4 ``clk`` cycles (3.4 ns)
     - The bridge must stay in reset until the slave has withdrawn the request of an access that
       the reset cut. The slave withdraws it at the second ``axil_clk`` edge after the fall, at
       most 3.4 ns later, and the bridge leaves reset at the fourth ``clk`` edge after the rise,
       at least 2.55 ns later. The logic needs a little more than one ``clk`` cycle (0.851 ns and
       the setup time of the slave's output register). We keep the 3.4 ns of ``axil_rst_n``, so
       that one pulse of both pins meets both.
   * - ``axil_rst_n``
     - 2 ``axil_clk`` cycles (3.4 ns)
     - The slave takes the reset at the second ``axil_clk`` edge after the fall, at most 3.4 ns
       later. The pin must still be low at that edge, or the slave may answer, after the release,
       an access that the host saw cut. A fall within the setup time of the first edge is taken
       one edge later, which two whole cycles still cover when the pin is released on a rising
       edge of ``axil_clk``, as AXI4 releases ARESETn.

Synchronous clearing takes a single edge, so every pipeline, link stage and credit counter is
cleared within these times. No port accepts a transfer while the logic behind it is in reset.
Ingress ``tready`` is low from the first ``clk`` edge after ``rst_n`` falls and egress ``tvalid``
from the second, and an ingress beat taken at the first edge is discarded with the rest of its
connection. Ingress ``tready`` stays low while the partition is in reset, the egress holds
``tvalid`` low, and the
link transmitter starts with its credits only after release. The AXI4-Lite slave clears
``awready``, ``wready`` and ``arready`` at the second ``axil_clk`` edge after either reset falls
and holds them low until release. A transfer that it still takes at that edge is answered SLVERR
under ``rst_n`` and dropped under ``axil_rst_n``.

Floorplan
---------

The outline is an L. The offload engine's reassembly buffer holds the northeast third of the
bounding box (the notch), and our ingress faces it on the notch's two inner edges. Egress,
AXI4-Lite, clocks, resets and scan sit on the west edge. The outline is fixed at RTL freeze.

Partition size
~~~~~~~~~~~~~~

A partition holds about 65,000 placed cells at an average of 0.09 um2 (5,850 um2) and ten macros.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - fakeram7_64x256
     - 33.25 x 46.8
     - 8
     - 12,449
   * - fakeram7_256x32
     - 8.36 x 42.0
     - 2
     - 702
   * - Total
     - 
     - 
     - 13,151

At 60% utilization of the area outside the macros the partition needs 13,151 + 5,850 / 0.6 =
22,901 um2. The history banks stand in two columns of four with their pin edges facing the copy
engine between them, so the height is set by four banks: 4 x 46.8 = 187.2 um plus about 4 um of
keep-out at each end, h = 195 um. Then w = 22,901 / 195 = 118 um. Both are rounded to the row and
site grid when the floorplan is made. The frame unwrapper, the decoder and the symbol tables sit at
the ingress end (north), and the field extractor and the link transmitter on the west side.

Outline
~~~~~~~

``u_inflate0`` (at the arm's tip), ``u_inflate1`` and ``u_inflate2`` stack in the west arm along
the notch's west edge, and ``u_inflate3`` is in the south arm along the notch's south edge. The
merger sits at the southwest elbow. A bay of width b runs along the west edge of the west arm and
carries the message links of ``u_inflate0`` to ``u_inflate2`` down to the merger, with their
repeaters and pipeline registers. Each partition has its ingress pins at the north end of its east
edge and its link, CSR and scan pins on its west edge.

The channels are terms of the outline.

.. list-table::
   :header-rows: 1

   * - Term
     - Value
     - Place
   * - b
     - 0.25w = 29.5 um
     - Bay along the west edge of the west arm
   * - c_v
     - 12 um
     - Along the notch's west edge, holding the ingress port buffers of the west arm
   * - c_h
     - 12 um
     - Along the notch's south edge
   * - c_p
     - 12 um
     - Between stacked partitions, and between ``u_inflate2`` and the merger
   * - c_m
     - 12 um
     - Between the merger and ``u_inflate3``
   * - c_e
     - 12 um
     - Along the east side of ``u_inflate3``, holding its ingress port buffers
   * - h_s
     - solved below
     - Height of the south arm

The top has only M7 (vertical) over a partition, so the ingress port buffers (231 ports on the
west arm alone) cannot sit over the partitions and need the channels c_v and c_e.

With the bounding box X wide and Y tall and the notch W_n by H_n:

* X = b + w + c_v + c_m + w + c_e = 2.25w + c_v + c_m + c_e = 301.5 um
* Y = h_s + 3 (h + c_p)
* W_n = c_m + w + c_e = 142 um
* H_n = Y - h_s - c_h = 3h + 3c_p - c_h = 609 um

The notch is a third of the box when X Y = 3 W_n H_n, which gives Y = 3 x 142 x 609 / 301.5 =
860.5 um and h_s = Y - 3 (h + c_p) = 239.5 um. With every channel at zero this gives h_s = h and
the plan's L of 2.25w by 4h. With the channels written out and the south arm kept at h, the notch
would be 35.2% of the box, which is why the south arm is made 44.5 um taller instead. The extra
height goes to the merger's region, (b + w + c_v) x h_s = 159.5 x 239.5 um, where its macros
(16,822 um2) take 44% of the area.

.. list-table:: Outline summary
   :header-rows: 1

   * - Item
     - Value
   * - Bounding box
     - 301.5 x 860.5 um
   * - Notch
     - 142 x 609 um, one third of the box
   * - Partition
     - 118 x 195 um, four places
   * - Merger region
     - 159.5 x 239.5 um

``u_inflate0`` sits about 3 (h + c_p) = 621 um from the merger, so its link crosses in three hops of
about 200 um, which the two bay stages and the landing register provide. The west edge is
860.5 um long for about 850 pins (582 egress, 114 AXI4-Lite, 4 clocks and resets, 146 scan).
Every figure here rests on the cell-area average and the fakeram sizes, and the floorplan check
script recomputes the notch's share from the real outline.

RTL freeze and the as-built outlines
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

RTL freeze is declared at commit af852a9. The top's first whole sign-off (signoff-top-1 in
``runs/signoff-top-1.rst``) called for the last two changes. In its random-start gate simulation the
partitions' assertions fired before the core's reset reached them, because the three bay
registers that carry that reset to each partition (``fm_reset``) had no reset of their own. Each
is now cleared at once by the register before it, so a partition enters reset with the core and
still leaves it three cycles after the core. Its crossing check also found ``rst_n`` past the core
synchronizer, because synthesis had merged the synchronizer's test-mode select into the logic
behind it. The bypass is now ``test_mode`` AND ``rst_n`` on a net of its own in each
synchronizer (``fm_reset_sync``), which a constant ``test_mode`` holds at 0. With both changes
the top's gate simulation and crossing checks pass (signoff-top-2), and no later run has called
for an RTL change. Any further change needs a reason from a report, a review or a failing test.

The outlines below are the ones the routed levels have (runs route-3 and route-5), and the ones that the
outline will be held to as the figures ``die_area_um2``. Both are larger than the plan above,
because the partition places about 87,000 cells where the plan counted 65,000, and the top's own
logic about 86,000 where it counted 27,000 (``runs/README.rst``).

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - ``die_area_um2``
     - Utilization
   * - ``inflate``
     - Rectangle 178.20 x 241.38
     - 43,014
     - 60% of the area outside the macros at the floorplan
   * - ``feed_merger``
     - L in a box of 424.926 x 1010.88, with the notch of 189.0 x 757.62 at the north-east
       corner (0.3333 of the box)
     - 286,359
     - The partitions and plain channels of at most 12 um set it; the merger region holds the
       rest

Sizes against the plan
~~~~~~~~~~~~~~~~~~~~~~

The plan sizes each level by its total alone: about 65,000 placed cells per partition and 27,000
cells of the top's own, and the top's limits (``signoff/feed_merger.limits.toml``) set a ceiling
of 54,000 synthesized cells, twice the plan. It gives no split by unit, so the tables below set
each unit's count against the level's total and give, from the unit's RTL, what makes it as large
as it is.

.. list-table:: Levels against the plan (synthesis of the flow, placement and routing of route-7)
   :header-rows: 1

   * - Level
     - Planned
     - Synthesized
     - Placed
     - Routed
     - Corrected plan
   * - ``inflate``, each of four
     - 65,000 placed
     - 79,529
     - 86,947
     - 89,919
     - 86,947 placed at ``COPY_BYTES`` = 16
   * - ``feed_merger``, the top's own
     - 27,000, at most 54,000
     - 73,699 (73,713 with the 10 macros and 4 partitions)
     - 85,510
     - 101,206
     - 73,699 synthesized, 85,510 placed
   * - Block
     - about 290,000 placed, 50 macros
     - 391,815
     - 433,298
     - 460,882
     - 433,298 placed, 50 macros

The top's 73,713 synthesized cells are over its ceiling of 54,000, by 19,713 cells. The sign-off
command's size check still passes them, because it allows 1.5 times the setting (81,000). The
partition lies 34% over its plan once placed. ``COPY_BYTES`` is already at 16, the bottom of its range, and
a partition of 79,529 cells is below the 110,000 at which the parameter may go lower, so the plan
is corrected to the as-built counts rather than the design cut to fit. Placed and routed counts
leave out taps, fillers, decaps and macros, and the block's are four partitions and the top.

The unit counts come from run units-1 (``make unit-cells``): the flow's own synthesis script and
settings with every module kept, so that each cell belongs to exactly one unit. A module built on
its own shares no logic with its neighbors, so the totals lie a little above the flow's flat
netlists, 79,584 against 79,529 in the partition (+0.07%) and 74,567 against 73,699 at the top
(+1.2%). Macros and the partitions are left out of the counts. Registers are flops, the
synchronizer stages included.

.. list-table:: Units of the partition (run units-1)
   :header-rows: 1

   * - Unit
     - Instance
     - Cells
     - Registers
     - What makes it large
   * - Decode loop
     - ``u_front.u_loop``
     - 16,001
     - 3,445
     - The boundary table is registers: 47 literal/length and 32 distance entries, each with its
       left-aligned start code, symbol base, advance, extra-bit count and length. All 79 are
       compared with the window in parallel every cycle, and none of it shrinks with the copy
       width.
   * - Table builder
     - ``u_front.u_build``
     - 9,342
     - 1,650
     - The 320 code lengths of a block are 1,280 register bits, and the priority encoder that
       picks the next symbol of a length looks at all 288 literal/length lengths each cycle.
   * - Frame unwrapper
     - ``u_front.u_frame``
     - 5,684
     - 1,363
     - The 16-word buffer (1,024 bits) that holds a control frame arriving inside a fragmented
       message, besides the ingress buffer and the unmasking.
   * - Token and item queues
     - ``u_front.u_token_queue``, ``u_front.u_item_queue``
     - 2,344 and 1,175
     - 612 and 303
     -
   * - Code-length decoder, decoder output and control, and the front's own logic
     - ``u_front.u_lengths``, ``u_front.u_output``, ``u_front.u_control``, ``u_front``
     - 1,924, 1,198, 433 and 89
     - 357, 295, 25 and 7
     -
   * - Copy engine
     - ``u_copy``
     - 25,345
     - 5,106
     - The eight slots of 32 bytes (2,048 bits), the output FIFO (840 bits) and the merge, order
       and last-chunk registers of a whole 32-byte word, with the byte-lane muxes that gather a
       chunk and merge it into a word. Only the chunk is ``COPY_BYTES`` wide: the slots and
       words keep the bank's 32 bytes, so going from 32 to 16 saved about a fifth of the copy
       engine and the extractor, not the third that the plan expected (``runs/README.rst``,
       Copy width).
   * - Field extractor
     - ``u_extract``
     - 10,514
     - 1,773
     - Every cycle it matches the three keys at all 16 lanes against the item and the nine bytes
       before it, works out both outcomes of every field, and keeps the digits of U and u as BCD
       (320 bits of digit scan, 256 of name lanes, 384 of partial sums).
   * - Link transmitter
     - ``u_link``
     - 3,699
     - 548
     - The 256-bit link data register and the 248-bit gather register.
   * - Register block
     - ``u_regs``
     - 929
     - 200
     -
   * - Ingress FIFO and the rest of ``inflate``
     - ``inflate``
     - 907
     - 375
     -
   * - Partition
     -
     - 79,584
     - 16,059
     -
   * - Plan of the partition, with no split by unit
     -
     - 65,000 placed
     -
     -

At the top the registers alone hold 29,593 flops, more than the 27,000 cells that the plan gave
the whole level. Two groups carry most of them: the link path from the partitions to the egress
(15,664 flops in the receivers, bay stages and streams) and the merger core (10,771). Of the three
units we looked at first, the displacement registers and the bay stages are large because the
specification itself asks for their storage, and the tag hash is not a cause.

.. list-table:: Units of the top (run units-1)
   :header-rows: 1

   * - Unit
     - Instance
     - Cells
     - Registers
     - What makes it large
   * - Link receivers
     - ``g_connection[0..3].u_receiver``
     - 4 x 4,645 to 4,655 (18,603)
     - 4 x 2,922
     - The 10-beat FIFO of the specification holds 263 bits an entry (the 32-byte beat with its
       kind and side bits), 2,630 bits, beside the 256-bit landing register. The head is an
       AND-OR over the ten entries.
   * - Sequencer pipeline and move engine
     - ``u_merger``, its own logic
     - 22,332
     - 6,136
     - Every stage register carries the whole operation: ``r1_op`` to ``r4_op`` and ``rc_op``
       hold 322 bits each (with the 128-bit tag and both 64-bit identifiers), the event register
       572, and the input register with its spare 592. The tag compare checks the 128-bit tag
       against five forwarding sources, and the park walk keeps a record and the one before it
       (512 bits).
   * - Displacement registers
     - ``u_merger.u_displacement``
     - 5,622
     - 3,072
     - 256 entries of 12 bits, as the specification places them in registers, each behind a
       clock gate of its own, and a 256-way AND-OR read in sixteen parts.
   * - Park buffer control
     - ``u_merger.u_park``
     - 4,801
     - 795
     - The 512-bit record bitmap, the first-free search over it and the deadline scanner.
   * - Merger registers
     - ``u_merger.u_regs``
     - 3,130
     - 768
     - 256 bits of counters, the operation's 128-bit tag and 64-bit identifier, and the read
       mux over them.
   * - Tag hash
     - ``u_merger.u_hash``
     - 1,297
     - 0
     - Not a cause: 48 parities over the 129-bit key (the 8 bits of h1 and four h2 functions
       of 10 bits).
   * - Egress
     - ``u_egress``
     - 6,185
     - 1,996
     - The port register and skid entry of a 512-bit beat with its keep bits (1,105 bits) and
       the two 442-bit descriptor entries.
   * - Bay link stages
     - ``u_link0_stage1`` to ``u_link3_stage2``
     - 8 x 700 (5,600)
     - 8 x 348
     - Each stage registers the 256-bit link beat with its side bits, the CSR request and its
       response. The specification gives every link two stages.
   * - Streams
     - ``g_connection[0..3].u_stream``
     - 4 x 729 to 739 (2,938)
     - 4 x 298
     - The 256-bit low register that pairs two link beats into an egress beat.
   * - Ingress slices
     - ``u_ingress0`` to ``u_ingress3``
     - 4 x 463 (1,852)
     - 4 x 153
     -
   * - Trailer arbiter
     - ``u_trailer_arbiter``
     - 1,222
     - 299
     - One 297-bit trailer register toward the merger.
   * - CSR bridge, AXI4-Lite slave, resets and the top's glue
     - ``u_csr_bridge``, ``u_axil_slave``, ``u_reset``
     - 522, 335 and 128
     - 132, 93 and 26
     -
   * - Top
     -
     - 74,567
     - 29,593
     -
   * - Plan of the top, with no split by unit
     -
     - 27,000, at most 54,000
     -
     -

With the home row of each park record (run latency-2) the flow's synthesis gives the top 75,289
cells with 29,874 registers, against 73,713 cells with 29,593 registers for the same tools on the
frozen RTL. The merger core's home record compare, the two new records that it forwards and the
park port's second reader account for the 1,576 cells. The units were not counted again.

Layers and power grid
---------------------

Partitions start at 60% utilization and route signals on M1 to M6, with their power pins on M6.
The top routes signals on M1 to M7, and only on M7 over the partitions. Plain channels are at most
12 um wide. The top's grid runs on M8 and M9 and reaches the partitions' M6 pins through stacked
vias. The bumps stand on a 40 um square grid, VDD and VSS alternating like a checkerboard. Each
sits on the crossing of its net's M8 and M9 straps nearest to its grid point, and its 16 um pad
lands on that M9 strap: 93 VDD and 92 VSS bumps over the L. Sign-off feeds the top's grid only
along the strap under each pad (``signoff/feed_merger_bumps.toml``, written by
``scripts/bump_sources.py`` from the routed top), so that the top's drop is that of the real feed
and not of straps fed over their whole length.

Static IR drop must stay within 3% per rail. We split it into 1.0% inside a partition and 2.0% in
the top's grid. Sign-off uses these SRAM powers.

.. list-table::
   :header-rows: 1

   * - Macro
     - Power (mW)
     - Count
     - Total (mW)
   * - fakeram7_64x256
     - 2.5
     - 32
     - 80
   * - fakeram7_256x32
     - 1.0
     - 8
     - 8
   * - fakeram_256x128
     - 2.0
     - 8
     - 16
   * - fakeram7_256x256
     - 3.5
     - 2
     - 7

That is 22 mW of macros per partition and 111 mW in the block. The drops of the two levels add,
because a partition's grid hangs from the top's M7 straps over its M6 pins. The partition is
judged fed at its M6 pins with ideal supplies, and the top at its bumps with each partition as a
load of its own run's power, so the sum of the two figures is the drop at a partition's worst
cell.

Change after netlist freeze
---------------------------

The offload engine's next stepping marks resend holes on ingress ``tuser[1]``. The base revision
carries that bit to each partition's pin ``s_axis_tuser[1]`` and ignores it there, and the netlist
lists the pin as an unread input for that reason. The change makes decode stop at the next code
boundary after a marked beat and resume with the window and tables intact. It is about 40 gates
and two flops per partition on the decode loop's enable, which the base RTL keeps as one named
signal. Both revisions ship, because the change waits for the neighbor's approval.

The stop is set on an accepted marked beat (``tvalid`` and ``tready`` with ``tuser[1]``), and it is
cleared when an unmarked beat is offered (``tvalid`` without ``tuser[1]``), whatever ``tready`` is.
``tready`` never waits on the stop. The offload engine marks exactly one beat per hole and never two
consecutive beats. Clearing on an accepted beat instead would deadlock: with one free entry in the
input buffer, the marked beat fills it, decode stops, nothing drains the buffer, and the unmarked
beat that should restart decode can never be accepted. A test with a nearly empty buffer does not
show this.

As built (``eco/10-rtl.patch``), the stop is two registers, both cleared by ``rst_n``.
``hole_marked`` in ``inflate`` is set and cleared by the pins as above, and ``hole_stop`` in
``decode_loop`` is a copy of it one cycle later, beside the loop. ``decode_enable`` is ANDed with
``!hole_stop``, so a stop holds the loop exactly as a full token queue does: the window, the
refill, the boundary tables, ``active`` and ``distance_due`` keep their values, and the header
logic and table builder are not affected. ``tready`` does not depend on either register.

Cycles are counted by the rising edge that ends them, and every cycle with ``decode_enable`` high
decodes one code, so each edge between two such cycles is a code boundary. If the beat accepted in
cycle t has ``tuser[1]`` high, ``hole_marked`` is 1 from cycle t + 1 and ``decode_enable`` is 0
from cycle t + 2. The code decoded in cycle t + 1, if any, is the last one, so the stop lands on
the code boundary at the end of cycle t + 1. If the first unmarked beat offered after it comes in
cycle u (u is at least t + 1, and ``tready`` may be high or low), ``hole_marked`` is 0 from cycle
u + 1, and from cycle u + 2 ``decode_enable`` again follows ``active``, ``room``, ``window_bits``
and ``flush`` as in the base. Decode is therefore stopped in cycles t + 2 to u + 1, which is one
cycle when the beat after the hole is offered at once. A marked beat that is offered but not
accepted, and a cycle without ``tvalid``, change nothing.

The example comes from a trial by hand, not one of the bench's runs: run ``workload_codes`` on
the patched partition, with ``tuser[1]`` set on every 37th beat of a copy of its vectors (cycles
counted from the bench's start).

.. list-table::
   :header-rows: 1

   * - Cycle
     - ``tvalid``
     - ``tready``
     - ``tuser[1]``
     - ``hole_marked``
     - ``hole_stop``
     - ``decode_enable``
   * - 747
     - 1
     - 0
     - 1
     - 0
     - 0
     - 1
   * - 748
     - 1
     - 1
     - 1
     - 0
     - 0
     - 1
   * - 749
     - 1
     - 0
     - 0
     - 1
     - 0
     - 1
   * - 750
     - 1
     - 0
     - 0
     - 0
     - 1
     - 0
   * - 751
     - 1
     - 0
     - 0
     - 0
     - 0
     - 1

In that run the 27 marks take the rate from 1.0000 to 0.9984 codes per cycle, and the link output
is unchanged.

Frozen for the change are the floorplan, pins, macros and clock tree. At most 150 cells may be added
and 2% of cells moved per partition, and the new flops join existing clock leaves and scan chains.
The change is a script on the routed database, proved equivalent to the changed RTL and signed off
again.

Protocol models
---------------

Two Murphi models in ``murphi/`` check the protocols whose ordering is the merger's main job, before
the merger's RTL is final. ``make model`` (``make -f mk/model.mk model`` until the top Makefile
includes ``mk/``) runs both with Rumur (``apt-get install rumur``) and
fails if a model reports an error or does not finish within five minutes. ``make model-faults``
runs each model with a seeded fault and fails unless every fault is caught.

.. list-table::
   :header-rows: 1

   * - Model
     - Scope and size
     - Checks
   * - ``book_messages.m``
     - One book with two connections and one instrument. Four updates of two identifiers each,
       up to two lost, three park records with a snapshot limit of two, a descriptor queue of
       five, one REMOVE and INSERT. The host arms, writes S from a snapshot fetched after its ARM,
       and re-arms after any resync. A partner's copy of a parked update is a duplicate only if
       the model chooses that its twin sits at its home row, and otherwise parks as well.
     - The host applies every identifier at most once and in order, and after a snapshot from
       S+1. The host and the table agree on L and on the parked updates. No record is lost, and
       from every state the book can settle with the host synchronized and nothing parked.
       No state is stuck.
   * - ``sequencer_pipeline.m``
     - The three-stage pipeline cycle by cycle with its single-port tag and state macros (one
       cycle of read latency), the displacement registers and a move engine. Three names, four
       slots in two banks of two rows, two buckets, any five operations from messages and all
       five host operations.
     - Every operation's result equals that of a reference that applies the operations one at a
       time in acceptance order. The tables equal the reference whenever the pipeline is empty.
       No read and write meet on one bank.

Both run in about 20 seconds each with three threads. The message model treats the sequencer as
atomic, times out records in deadline order rather than by a clock, and has one instrument, so the
sharing of a book's park buffer between instruments is left to the bench run
``park_full_timeout``. The pipeline model abstracts L to two bits and the park list to one flag,
reads a move's rows in one step and leaves out the park buffer's port, egress backpressure (which
freezes the whole pipeline and so cannot reorder anything) and the limit of 8 names of a move.
The home row's read in stage 1 and the forwarding of new records are therefore checked by the
benches alone.

What the models found and what we decided:

.. list-table::
   :header-rows: 1

   * - Case
     - Sequence found
     - Decision
   * - M1
     - Instrument synchronized at L = 0. Connection 0 delivers [1,2] (apply, ``tid`` 0) and
       connection 1 delivers [1,2] (stale, ``tid`` 1). With descriptors ordered per ``tid`` only,
       the host reads the stale one first. The same holds for a release on ``tid`` 1 passing the
       apply on ``tid`` 0 that made it possible, which leaves the host with a gap.
     - Descriptor beats keep the sequencer's order across ``tid`` values.
   * - M2
     - Synchronized at L = 0, connection 0's [1,2] is applied but its descriptor waits. The host
       removes, inserts and arms the instrument and writes S = 2. The old apply of [1,2] then
       arrives and would be applied a second time.
     - The driver ignores apply and release ranges that end at or below its position.
   * - M3
     - Back to back, a message of name 1 and a message of name 3, which hashes to the same slot.
       With forwarding by name, the second reads the slot before the first's write and writes
       the stale word back, so L of name 1 is lost. REMOVE of name 1 followed at once by INSERT
       of name 3 gets result 2 (slot taken) instead of 0 in the same way.
     - Stage 3 forwards by slot, with both the tag and the state word.
   * - M4
     - Two messages of name 1, one cycle apart. Stage 1 reads bank 0 in the cycle in which stage
       3 writes it.
     - Stage 1 waits while stage 3 writes its bank.
   * - M5
     - A message of name 1 that parks, then a MOVE of its bucket. A move that does not wait for the
       message to leave reads the slot before the message's write and moves the instrument,
       though it now has park records.
     - A move waits until the pipeline ahead of it is empty and writes the displacement entry
       last.

Each case stays in its model as a seeded fault, so that ``make model-faults`` shows every check
failing once. M1 and M2 are faults 1 and 2 of the message model, and M3 to M5 are faults 1 to 3
of the pipeline model. Faults 3 and 4 of the message model (a snapshot that leaves waiting records
without a deadline, and records dropped without a descriptor) exercise the invariants on records.
Each case is also a bench test, listed in :doc:`design_review`.

Estimates
---------

These figures rest on runs not yet made, and are replaced as the runs come in.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Basis
   * - Placed cells per partition and the copy width
     - 65,000 at ``COPY_BYTES`` = 32
     - Plan, replaced by 86,947 at 16 (Sizes against the plan)
   * - Partition size
     - 118 x 195 um
     - 0.09 um2 per cell, fakeram sizes, 60% utilization
   * - Decode loop delay
     - 650 to 760 ps against 826 ps
     - Gate depth of the loop
   * - History read path
     - about 600 ps
     - Fakeram typical-only view
   * - Descriptor latency
     - 17 of 24 cycles
     - Stage count above, measured at 18 to 19 at every walk depth, compressed or not
       (latency-3)
   * - Merger macros in its region
     - 44%
     - Outline above
   * - IR-drop split
     - 1.0% and 2.0%
     - Before the bump pattern

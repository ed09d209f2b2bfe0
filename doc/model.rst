Reference model and vectors
===========================

The reference model in ``model/`` is a Python package that computes what the partition sends on
its message link and what the top sends on the host DMA egress, for a given set of ingress
streams and host accesses. The testbenches do not run it. They read the vector files that it
writes into ``tb/vectors/``, whose formats and comparison rules are given in ``verification``.

The model follows ``doc/interface.rst`` and the specification's Function section. It is not
cycle-exact: it fixes the contents and order of what leaves on each link and on each ``tid``,
but not when.

Flow
----

``tests/cases/gen_cases.py`` writes one JSON case per run into ``tests/cases/inflate/`` and
``tests/cases/feed_merger/``. A case holds the ingress of each connection as TCP segments (bytes,
``tuser`` marks, idle cycles) and, at the top, the host's steps. ``model/vectors.py`` turns the
cases into vectors. Both use fixed seeds, so the files come out the same on every run.

.. code-block:: sh

   make cases vectors     # write the cases, then the vectors
   make model-test        # pytest of the model, tests/model/
   make displacement-rates

The messages are JSON market data as an exchange sends it, compressed by Python's zlib as raw
deflate with ``Z_SYNC_FLUSH`` and the tail stripped. Where a case needs a given block type, copy
length or distance, ``model/encode.py`` writes the DEFLATE stream itself.

Partition model
---------------

``model/inflate_model.py`` walks the ingress bytes through a WebSocket frame parser (RFC 6455,
masking included), inflates each compressed message against the connection's own 16 KB window
(RFC 7692 with context takeover), extracts the fields and cuts the bytes into 32-byte link beats.
The decoder in ``model/deflate.py`` refuses everything that zlib refuses, and also a copy that
reaches back further than 16,384 bytes or than the bytes written since the connection began.

Where the interface leaves a choice, the model takes the simplest reading:

* An abort trailer carries flag bit 0 and, for an error, bit 7 or 8, and nothing else. Its fields
  are zero.
* An error with no message open sends no trailer. A message is open once the header of its first
  frame is complete.
* Control messages carry flag bit 9, because RSV1 is clear on control frames. Field extraction
  runs on every message, control messages included.
* U and u are zero unless both are valid, and the tag is zero unless the name is valid.
* An uncompressed message does not enter the window, as RFC 7692 has it.
* A held control frame is dropped when its data message aborts.

The model refuses two inputs that the specification leaves open, so that no case can contain
them: a final block (BFINAL) inside a message, and a payload that does not end on a block
boundary after the tail is appended.

The model is not cycle-exact, but it marks two things about each compressed message for the
benches' times. ``tail_header`` is set when the payload ends on the header of a stored block
(BFINAL 0) whose padding ends at its last bit, where the partition ends the message without reading
the tail. ``late_codes_only`` is set when the decoder has late codes of one block to do after the
last beat and nothing else, the first of them inside the message's own bytes. ``model/vectors.py``
times a partition set's trailer from these and the constants of ``model/timing.py``
(:doc:`verification`, Runs of the partition).

In the changed revision a beat with ``tuser[1]`` marks a resend hole and stops decode until the
next beat is offered (:doc:`interface`, Resend holes). A mark changes when codes are decoded,
never which bytes leave, so the model's link beats and ``CODES`` bounds are the same with and
without marks. ``eco/20-model.patch`` adds what the mark does change: ``model/timing.py`` gets the
stop's cycles at the port (``HOLE_STOP_CYCLES``, ``HOLE_RESUME_CYCLES``, ``CODES_READ_CYCLES``) and
the later copy exit of a compressed message whose last beat is marked, and the partition model
refuses two marked beats in a row, which the offload engine never sends. The resend-hole cases
are written by ``tests/cases/gen_hole_cases.py`` into ``tests/cases/eco/`` (``make eco-cases``):
``holes`` and ``holes_workload`` for the partition and ``book_holes`` for the top. ``make
eco-vectors`` and ``make eco-sim-feed_merger`` turn them into vectors with the patched model, in
the patched copy only. The merger model takes ``book_holes`` as any other top case, since a mark
changes no byte. ``tests/model/test_hole_cases.py`` checks that the generator writes the
committed cases again, that no two marked beats are adjacent, that the marked
``holes_workload`` stream is ``workload_codes`` beat for beat with the same link beats (it failed
on a case with one gap changed), and that ``book_holes`` marks connections 0 and 1 only, with at
least two marks on connection 1 two cycles after one on connection 0.

Merger model
------------

``model/merger_model.py`` keeps the 1,024 slots, the displacement table and the two park buffers
of 256 records, and handles every message, host operation and park timeout as one event on the
state left by the event before. This is the order that the update sequencer guarantees with its
forwarding. The rules are the team's (verdicts, parking, walks of parked records, timeouts and
host operations). The choices where the interface is open are these:

* Descriptors of verdicts 5, 6 and 7 carry slot 0 and L 0, also when a lookup found no match.
  The first identifier to apply is 0 except for apply, apply trimmed and release.
* Release, drop and resync descriptors carry the parked message's own fields: connection, book,
  identifiers valid and name valid (both 1), sequence number, length, U and u, and the
  instrument's tag, slot and L after the event.
* A resync from a park timeout names the record that timed out, its connection included, and
  goes out on ``tid`` = 2 x book.
* A deadline is fixed when the record parks or a snapshot processes it. A later write of
  ``PARK_TIMEOUT`` does not move it.
* Sequence numbers count every message of the connection from 0, control and aborted ones too.
* Each record keeps the row that it parked in, its home row if free and otherwise the lowest free
  row, and only the record at a message's home row is compared for a duplicate. Row numbers are
  part of the state that the ordering check compares, so two events that may meet in either
  order must leave every record in the same row.
* A bucket move checks parked records (result 3), then more than eight names (result 4), then
  taken slots (result 2). Two names of the bucket that would share a new slot also give result 2.

Host script
-----------

``model/driver.py`` writes the host script. Before op 4 it finds the displacement entries for all
names of the run, writes the entries of buckets that hold names, and inserts, arms and snapshots
the names. After op 4 each host step waits for its cycle, writes the operation's registers,
polls ``OP_STATUS`` until busy is clear and done set, and reads it once more to check the result
(and the slot when the result is 0). Bulk inserts check the result in the poll itself. Runs end
with reads of the stale, unknown, duplicate and control counters.

The steps ``check`` and ``poll`` read a register that the merger model does not keep, such as a
partition's counters, for a value that the case gives: ``check`` once, ``poll`` until it holds.
The script ends at the last message's window plus 2,000 cycles, unless the case sets
``end_wait`` to false because its own script waits for the partitions. The windows count a copy
at 8 bytes a cycle, so a run of long copies would otherwise wait about twice as long as it lasts.

The displacement search is hash-and-displace. Buckets of more than four names are placed first
fit, largest first, the rest by a bounded depth-first search that takes the most constrained
bucket first, and single names fill the slots left. A failed try starts again with the slots in
another order, up to eight tries. On 100 random sets of 1,024 names in random books every set was
placed, and on 100 sets of 512 names registered in both books 98 were placed
(``make displacement-rates``).

Orderings the testbenches must respect
--------------------------------------

Each vector file has a fixed order only within itself. The link beats of a partition come in
message order. At the top, every ``tid`` has one list of data beats and message descriptors and
one list of events, and nothing is fixed between lists.

The expected output assumes that the merger sees the trailers of different connections in the
order of their last beats' offer times, counted from op 4 with the idle cycles of the vectors and
no backpressure. Since idle cycles count from the previous handshake, a refused beat delays the
rest of its connection. The generator therefore spaces the beats of a compressed message so that
the partition never refuses one: two beats, then ``BLOCK_SETUP`` (400) idle cycles while the
block's code tables are built, then the rest no faster than 1.5 cycles per expected code.

To make sure that no verdict rests on an order the hardware does not fix, ``model/merger_run.py``
gives every event a window of times at which it can really happen and runs both orders of every
pair of events from different sources whose windows come within 300 cycles. A case whose
outcome changes fails to generate. The windows use these bounds:

.. list-table::
   :header-rows: 1

   * - Event
     - Window
   * - Message
     - From the offer of its last beat to the end of its decoding (400 cycles per Huffman block,
       one per code, one per 8 bytes of a copy) plus 120 cycles
   * - Host access
     - 12 to 40 cycles of ``clk`` per AXI4-Lite access, plus up to 64 cycles per operation and
       2,048 per bucket move that the script polls for
   * - Park timeout
     - The window of the event that set the deadline, plus ``PARK_TIMEOUT``, plus 300 cycles for
       the timeout scan

Park deadlines still pending when the run ends must lie at least 20,000 cycles beyond it.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - ``inflate/workload_codes``
     - Four small messages, then one dynamic block of 14,628 literals
   * - ``inflate/workload_copies``
     - A 5 KB fixed block, then 224 copies of 258 bytes at distances from 259 to 16,384
   * - ``inflate/blocks``
     - zlib's dynamic blocks, stored, fixed and dynamic blocks of our own, all three in one
       message, an uncompressed and an empty message, copies at 16,300 to 16,384
   * - ``inflate/copies``
     - Every copy length from 3 to 258 at 36 distances from 1 to 1,200, and 258-byte copies at
       each distance, 288 and 320 among them
   * - ``inflate/control``
     - Ping, empty ping, pong, close, a masked ping inside a fragmented compressed message and a
       pong of 125 bytes inside a fragmented uncompressed one, and two or three control frames
       inside one fragmented message
   * - ``inflate/malformed``
     - Bad block type, over-subscribed code, a copy from before the connection, a copy 16,385
       back, RSV2 on a continuation, a data frame inside a fragmented message, a 126-byte ping,
       RSV1 on a ping and on a continuation
   * - ``inflate/newconn``
     - Bytes before the first ``tuser[0]``, new connections inside a compressed and an
       uncompressed message and between messages, ``tuser[1]`` marks
   * - ``inflate/fragments_masked``
     - Fragmented and masked compressed messages, an empty continuation, 16-bit lengths,
       segments of 1 to 96 bytes, and ten uncompressed frames of 65,536 bytes with 64-bit lengths
   * - ``feed_merger/workload``
     - Six instruments per book with partner copies, trimmed updates, gaps that the partner
       fills, duplicates, trades, unknown names and pings, then directed messages one at a time
       for the latency: walks of 0 to 4 park records, an ARMED resync at a snapshot limit of 4,
       and one instrument filled to 192 records while ARMED and 256 once SYNCED
   * - ``feed_merger/stall``
     - Connection 0 stops for 20,000 cycles inside a message while the others go on
   * - ``feed_merger/names1024``
     - 1,024 names registered, 512 per book, each looked up once (verdict 9)
   * - ``feed_merger/snapshot_race``
     - Updates [1026,1040] and [1041,1055] park on an armed instrument, S = 1030 releases them,
       and three variants of snapshot order in both books
   * - ``feed_merger/hostops``
     - Insert, remove, arm, snapshot and move with every result, merger disabled and enabled,
       a bucket move under traffic, and a move onto the slot that a refused move of nine names
       gave its fifth name
   * - ``feed_merger/control``
     - Control frames, trades, aborted messages without bytes, a ping inside a fragmented message
   * - ``feed_merger/park_full_timeout``
     - Book 0's 256 records filled, releases by the partner, four timeouts, a re-arm, and the
       armed limit (8) in book 1
   * - ``feed_merger/books``
     - The same names in both books with their own slots and identifiers, and names of book 0
       sent on book 1
   * - ``feed_merger/long_message``
     - 2 MiB on connection 0 in eight updates of 65,535 bytes to 341,580 bytes, each one fixed
       block of copies of 258 bytes, and the partitions' ``MESSAGES`` and ``BYTES`` read for the
       counts sent

The inflate runs write ``NAME.in.hex`` and ``NAME.out.hex``. The top's runs write
``NAME.in0.hex`` to ``NAME.in3.hex``, ``NAME.axil.hex``, ``NAME.msg0.hex`` to ``NAME.msg3.hex``
and ``NAME.ev0.hex`` to ``NAME.ev3.hex``, and for the latency figure ``NAME.ends0.hex`` to
``NAME.ends3.hex`` and ``NAME.causes0.hex`` to ``NAME.causes3.hex``.

For the latency the model notes, for each message, the codes that its decode can take only
after its last beat has arrived (those that start less than 28 bits before the end of the bytes
received before that beat), and so the cycles from that beat to its last byte out of the copy
engine (``model/timing.py``). The merger model notes the park records that each verdict reads
and the message whose verdict made each event. The model is not cycle-exact elsewhere.

Tests of the model
------------------

``tests/model/`` checks the model against zlib and against a frame reader of its own: every
message of every inflate run must match what zlib (with a 16 KB window, one output byte per
call, so that it keeps the window exactly) makes of the same bytes, and every abort must be of
the kind the reader finds. The fields are checked against Python's JSON parser. The merger tests
cover each verdict, the walk of parked records, the park and armed limits, timeouts and every
host operation's result on small hand-made examples. The vector tests check every file's format,
the ingress against the cases, and that the generators write the committed files again byte for
byte. Each test file was run once against a copy of the model or the vectors with one deliberate
fault and failed.

Not covered by the model or the cases: partition CSRs other than ``ID`` (``long_message`` reads
``MESSAGES`` and ``BYTES`` for the counts that its generator gives), the counters other than
the four read, reset in the middle of a run, egress backpressure, and 20-digit identifiers and
names of 255 bytes or more at the link level.

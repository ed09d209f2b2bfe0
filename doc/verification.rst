Verification
============

Two self-checking testbenches check the design at its ports. ``inflate_tb`` holds one partition
and ``feed_merger_tb`` the whole top with its four partitions. Both play the reference model's
vectors into the ingress, compare what leaves with the model's expected output, and check the
port rules of :doc:`interface` in every cycle where they fix an output. The benches were written
from the specification and the interface, and look at the design only through its ports, where
it stands once as ``dut``. The one exception is the resend-hole check of the changed revision's top
bench (Bench of the changed revision, Resend holes at the top), which is built only outside
sign-off. A third bench, ``axil_reset_tb``, holds only the top's register path and sets registers
inside it (Resets that fall at any time, below).

Each bench is built once with Verilator (``--binary --timing``) from its file list and run from
the project's root, once per run::

    verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module inflate_tb \
        -f tb/inflate.f --Mdir build/bench/obj_inflate -o inflate_tb
    build/bench/obj_inflate/inflate_tb +test=blocks +period_ns=0.851

``+test=NAME`` selects the run, and its vectors are ``tb/vectors/<level>/NAME.*.hex``.
``+vectors=SET`` makes the run read the vector set ``SET`` instead, and ``+vector_dir=DIR`` reads
the sets from another folder. The partition's ``reset`` and ``backpressure`` runs replay the
``blocks`` set and the top's ``resets`` run the ``control`` set, unless ``+vectors`` names another.
The ``early_copy`` set of each level is no run of its own: the reset runs load its ingress for
the resets around a copy error (below).
At the top, ``+hold_from=N +hold_cycles=M`` holds ``m_axis_dma_tready`` low for M cycles from N
cycles after op 4 of the host script.
A run passes when its last line is ``BENCH PASS``. Every error prints a line that starts with
``BENCH FAIL``, and the run goes on until the end or until ten bench errors, so that one fault does
not hide the next. The file lists name the RTL first, then the memory models in ``models/``, then
the bench files. Which simulator runs each step is listed in ``tools/README.rst``.

Clocks, resets and drive points
-------------------------------

``clk`` takes its period from ``+period_ns`` (0.851 ns), rounded to whole picoseconds with the
high phase the shorter half. ``axil_clk`` is toggled by the same process on every rising edge of
``clk``, so its period is exactly twice that of ``clk`` and its rising edges fall on every other
rising edge of ``clk``.

The stream sources and the link credit are driven from the rising edge of ``clk`` with
nonblocking assignments, as a register would drive them. Every other input changes on a falling
edge of ``clk``, and the AXI4-Lite inputs on the falling edge of ``clk`` in the first half of an
``axil_clk`` cycle. No register of either clock can then sample an AXI4-Lite input while it
moves, whichever clock the design uses to take it. Between beats the ingress payload and the
idle address and data of the CSR and AXI4-Lite ports carry random values, which the design must
ignore.

Every run starts with a reset at its minimum length. ``inflate_tb`` holds ``rst_n`` low for 4
cycles of ``clk``. ``feed_merger_tb`` holds both ``rst_n`` and ``axil_rst_n`` low for 2 cycles of
``axil_clk`` (3.4 ns), the minimum of both pins in the specification's section Resets. Each length
is one constant at the top of its bench. The resets are asserted and released on a falling edge
of ``clk``. No output is judged before a reset has acted, because gate-level runs start from
random or all-ones states.

Vector formats
--------------

All files are hex, one value per line with the most significant digit first, read with
``$readmemh``. Every file ends with a line of F digits only, and a file without it fails the run.

.. list-table::
   :header-rows: 1

   * - File
     - Width
     - Fields
   * - ``inflate/NAME.in.hex``, ``feed_merger/NAME.in0.hex`` to ``in3``
     - 96
     - [63:0] tdata, [71:64] tkeep, [72] tlast, [74:73] tuser, [95:80] idle cycles before the
       beat is offered
   * - ``inflate/NAME.out.hex``
     - 288
     - [255:0] data, [261:256] bytes, [262] kind (1 trailer), [278:263] flags, [287] skip
   * - ``inflate/NAME.codes.hex``
     - 64
     - [31:0] lowest and [63:32] highest ``CODES`` count at the end of the run
   * - ``inflate/NAME.ends.hex``
     - 48
     - One word per trailer, in link order: [19:0] index of the message's last ingress beat,
       [31:20] cycles from that beat's acceptance to the trailer at the link port, [32] the run
       checks that time
   * - ``feed_merger/NAME.msg0.hex`` to ``msg3``
     - 584
     - Data beats and message descriptors (type 1) of tid k: [511:0] tdata, [575:512] tkeep,
       [576] tlast, [577] tuser
   * - ``feed_merger/NAME.ev0.hex`` to ``ev3``
     - 584
     - Release, drop and resync descriptors (types 2 to 4) of tid k, same fields
   * - ``feed_merger/NAME.ends0.hex`` to ``ends3``
     - 48
     - One word per message of connection k, in the order of its descriptors: [19:0] index of
       the message's last ingress beat, [31:20] cycles from that beat at our pin to the last byte
       out of the copy engine, [32] compressed, [33] that exit is exact, [34] the instrument was
       ARMED, [47:36] park records that the instrument held (the walk depth)
   * - ``feed_merger/NAME.causes0.hex`` to ``causes3``
     - 48
     - One word per event descriptor of tid k: [19:0] number of the message whose verdict made
       it, on connection [21:20], [22] made by a message (0 for a host operation or a park
       timeout), [35:24] its place among that verdict's events, from 1
   * - ``feed_merger/NAME.axil.hex``
     - 96
     - [15:0] address, [47:16] data, [79:48] mask, [83:80] op

The host script's ops are: 0 write (answered OKAY), 1 read and check ``(rdata & mask) ==
(data & mask)``, 2 poll until that holds (at most 10,000 reads), 3 wait ``data`` cycles of
``clk``, and 4 start the ingress streams. The script runs after the bench's own register checks,
and goes on alongside the streams after op 4. A script without op 4 starts the streams when it
ends.

A source offers each beat after its idle cycles, counted from the previous handshake, and holds
``tvalid`` until the beat is taken. The expected order across connections rests on these offer
times, so ``feed_merger_tb`` prints the worst lag of every connection behind that schedule, as
backpressure adds it. A lag of more than about 300 cycles voids the vectors' ordering
assumption, and verdicts that depend on the order may then differ for that reason alone.

Comparison rules
----------------

Link beats are compared in order. A data beat must match in kind and byte count, carry flags 0,
and match in the bytes below its count. Lanes above the count are not compared. A
trailer must carry byte count 0 and match in flags and in all 256 data bits. Before a trailer
with skip set, the data beats are taken without comparison, since the specification does not fix
how many bytes leave before an abort.

Egress beats are sorted by ``tid`` and by kind. Data beats and message descriptors go to the
message list of their tid, the other descriptors to its event list, and each list is compared in
order. ``tuser``, ``tlast`` and ``tkeep`` are compared in full, and ``tdata`` in the bytes that
``tkeep`` marks, which is all 512 bits of a descriptor. A descriptor that differs is printed
field by field, for example ``verdict 1 (expected 2); first to apply 7b0c2 (expected 0)``.

Since the lists fix no order between tids, the top's bench checks the order across tids per
instrument. It keeps the L that each instrument's latest descriptor left, and the next descriptor
of that instrument must go on from it. A host operation that sets L (insert, remove, arm or
snapshot, seen in the script's write of ``OP_START``) starts the chain again. For 1,000 cycles
with ``tready`` high after such a write, the instrument's descriptors only set the new start,
because descriptors made before the operation may still be on their way. Verdicts 5 to 7 name no
instrument and are left out. Each run prints how many descriptors it checked this way.

A run ends when every expected beat has been seen, the ingress is taken and the script is done.
The bench then waits another 400 cycles (partition) or 600 cycles (top) for any extra beat,
which fails the run.

At the end of every run the bench reads the counters and compares them with what it saw at the
ports since the last reset:

.. list-table::
   :header-rows: 1

   * - Bench
     - Register
     - Expected
   * - ``inflate_tb``
     - ``MESSAGES``, ``BYTES``, ``ABORTS``, ``CONTROLS``
     - Trailers, data bytes, trailers with flag 0, trailers with flag 1
   * - ``inflate_tb``
     - ``CODES``
     - Between the bounds of ``NAME.codes.hex``
   * - ``inflate_tb``
     - ``STATUS`` bits 1:0
     - Bit 0 set exactly when a trailer carried flag 7. Bit 1 set after a trailer with flag 8,
       and clear without one in runs other than ``malformed`` and ``newconn``, because a stream
       error between messages leaves no trailer. Both read 0 after writing 1 to them.
   * - ``feed_merger_tb``
     - Stale, unknown, duplicate and control counters (0x0024, 0x0034, 0x0038, 0x003C)
     - Message descriptors with verdict 2, 6, 8 and 7
   * - ``feed_merger_tb``
     - ``PART<k>`` ``MESSAGES`` and ``ABORTS``
     - Message descriptors of tid k, and those of them with bit 13 set
   * - ``feed_merger_tb``
     - ``PART<k>`` ``BYTES`` and ``CONTROLS``
     - Data bytes of tid k, and message descriptors of tid k with verdict 7

The partition counts a code in ``CODES`` for every code that its decode loop takes from a table
entry other than an invalid one. That is every literal, every end-of-block, and the length code
and the distance code of a copy as two codes. A code that hits no entry, a literal/length symbol
286 or 287 and a distance symbol 30 or 31 are not counted. Header codes (the code-length code)
are not counted. The model applies this rule to each message and gives a lowest and a highest
count. They are equal unless a compressed message is cut short. When an abort or a new
connection cuts a message, the partition may have decoded any part of its codes received so far.
After a copy from beyond the window or before the connection began, the loop may go on through the
rest of the message's bits before the copy engine's error stops it, so the highest count adds one
code per remaining bit. The check was seen to fail on a ``control`` set whose bounds were raised
by one, and on mutants of the RTL that count invalid codes or decode on after a copy error.

Checks in every cycle
---------------------

.. list-table::
   :header-rows: 1

   * - Rule
     - Bench
   * - A link beat is sent only with a credit in hand: at most 8 beats beyond the credits that
       the partition sampled on earlier edges
     - ``inflate_tb``
   * - A data beat carries 1 to 32 bytes, and only the last data beat of a message fewer than 32
     - ``inflate_tb``
   * - ``link_valid``, ``csr_rsp_valid`` and ``s_axis_tready`` low from the third edge in reset
     - ``inflate_tb``
   * - ``csr_rsp_valid`` high exactly one cycle after each request and never otherwise, with
       its tag, and ``rdata`` 0 for a write
     - ``inflate_tb``
   * - ``s_axis_in<k>_tready`` low from the fourth edge of ``clk`` in ``rst_n``
     - ``feed_merger_tb``
   * - ``m_axis_dma_tvalid`` low from the third edge in ``rst_n``
     - ``feed_merger_tb``
   * - A beat on offer stays unchanged until it is taken
     - ``feed_merger_tb``
   * - ``tkeep`` contiguous from lane 0. A descriptor has ``tkeep`` all ones and ``tlast`` 1,
       a data beat before a message's end has ``tkeep`` all ones, and descriptor types are 1 to 4
     - ``feed_merger_tb``
   * - After a data beat with ``tlast`` no data beat of that tid leaves before the message
       descriptor. Event descriptors may go between them.
     - ``feed_merger_tb``
   * - Descriptors of one instrument (book and name tag) leave in the sequencer's order, whatever
       their tid: an apply, apply trimmed or release applies from the L that the instrument's
       previous descriptor left plus one, and every other descriptor of it leaves that L as it was
     - ``feed_merger_tb``
   * - ``awready`` equals ``wready``, and outside ``axil_rst_n`` neither is high unless both
       ``awvalid`` and ``wvalid`` are
     - ``feed_merger_tb``
   * - ``awready``, ``wready`` and ``arready`` low from the third ``axil_clk`` edge in either
       reset, and ``bvalid`` and ``rvalid`` low from the third edge in ``axil_rst_n``
     - ``feed_merger_tb``
   * - A response only to an open access, with ``bresp`` or ``rresp`` OKAY or SLVERR
     - ``feed_merger_tb``

Runs of the partition
---------------------

Every run checks its whole link output against the vectors. The table gives what a run adds.

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus and added checks
     - Covers
   * - ``workload_codes``
     - One long block. ``CODES`` is read every 16 cycles, must never fall, and gives
       ``codes_per_cycle``.
     - One code per cycle
   * - ``workload_copies``
     - A stream of long copies, credits returned at once. Gives ``copy_bytes_per_cycle`` and
       ``copy_width_bytes``.
     - R9, copy width
   * - ``blocks``
     - Stored, fixed and dynamic blocks, and final blocks (BFINAL) of each type that end a
       connection's last compressed message, one with bytes behind it. After a new connection,
       dynamic blocks with shaped tables: a skewed distance alphabet with 15-bit codes (two
       shapes), a single one-bit distance code, no distance code, and HCLEN 5 to 8 and from the
       least the lengths need up to 19. Dynamic headers that arrive a byte or two a beat. Last,
       one connection for each decode error inside a block: literal/length symbol 286, distance
       symbol 30, a distance code outside a single one-bit code and in a block without one, two
       incomplete distance codes, and a stored block whose NLEN is not the complement of LEN.
       Then two connections of messages that end on the header of the stored block that the
       restored tail completes, at each padding of 0 to 7 bits, and of messages that end
       elsewhere: a stored block of 1 to 20 bytes just before the end, empty stored blocks in the
       middle and at the start, a stored block whose last four bytes are the tail, an empty
       message, a final fixed block and a final empty stored block whose header ends on the
       tail, among uncompressed and ping frames. The last bytes of each frame wait
       ``PARTITION_HOLD_CYCLES``, and the run checks those trailers' times (below). ``CODES``
       has exact bounds in this run, so an invalid code that is counted fails it.
     - Inflate
   * - ``copies``
     - Long copies, among them distances 288 and 320. Prints the busiest 256-cycle window as
       well, without a bar. Last, a copy from before the connection began, queued behind long
       copies and followed by literals, and then more compressed messages on the same
       connection, which must be discarded and so must not raise ``CODES``.
     - R9
   * - ``control``
     - Ping and close frames mid-stream, byte for byte, and held control frames of 0 and 16
       bytes inside fragmented messages. Then several control frames inside one fragmented
       message, in a row and with a fragment between them: two pings, a ping, a pong and a ping,
       and a pong, a close and a ping.
     - R5
   * - ``malformed``
     - Errors, the abort trailer, and the ingress discarded until ``tuser[0]``, a reserved
       opcode between messages, RSV1 on a ping between messages and on the continuation of a
       compressed message. Sticky ``STATUS`` bits.
     - R1, S2
   * - ``newconn``
     - ``tuser[0]`` in the middle of a message
     - R1, S2
   * - ``fragments_masked``
     - Fragmented and masked frames. Names of 254, 255 and 300 bytes and identifiers of 19 and
       20 digits, and messages that start with the rest of a key after one that ends in a quote.
       Last, frames of 65,536 bytes, whose 64-bit lengths make headers of 10 and 14 bytes that
       end in a third beat: unmasked from byte 7 of a beat, masked from bytes 3 to 7, and masked
       in segments of 1 byte, then 1 to 4 bytes, then the rest.
     - Framing, fields
   * - ``reset``
     - An access in the first cycle after the initial reset (``ID``).
       Then the resets around a copy error (below).
       Half-way through the stream ``rst_n`` falls for its minimum length while the ingress is
       offered. The rest of the stream, with ``tuser[0]`` cleared, must be taken and leave no
       link beat, ``STATUS`` bit 2 stays set, and the whole stream is then played again and
       compared. Replays the ``blocks`` set.
     - R7, S2
   * - ``backpressure``
     - Credits held back for 20 to 200 cycles and then returned in a burst, ingress ``tvalid``
       random. Half-way through, ``CONTROL`` is written 0 and ``tready`` must stay low for 300
       cycles. Replays the ``blocks`` set.
     - Credits, enable

Every other run starts with ``ID``, ``CONTROL`` = 1, ``STATUS`` = 0x4 (discarding after reset),
``MESSAGES`` = 0 and a ``COPY_WIDTH`` of 1 to 32.

Resets around a copy error. The copy engine reports a copy that reaches too far for one cycle,
and the decode error bit of ``STATUS`` is set from that report. A reset must clear both in
whichever cycle it falls. The ``early_copy`` set opens a connection with a fixed block whose first
token copies 3 bytes at distance 1, before the connection's first byte, with a copy of 258 bytes
behind it. Every play of it starts 16 cycles after a reset, so that it meets the same cycles each
time. The run first plays it with no reset and reads ``STATUS`` back to back until bit 0 shows: the
bit was set after the last read that found it clear was issued and before the first that found it
set answered (between 368 and 372 cycles after the start on the RTL). For every count of cycles
over that span, from 4 before it, the set plays again, ``rst_n`` falls that many cycles after its
start, and ``STATUS`` bits 1:0 must read 0 in the first and in the third cycle after the release.
The first read samples the register before the release's edge has acted on it, so only the second
shows a report that the reset kept. The check fails on a copy of the RTL whose copy engine does not
reset its report (``make bench-faults``, Faults that the benches must catch, below).

Trailer times. A run that plays its own set takes the cycle of every accepted ingress beat and of
every trailer at the link port, and checks each trailer that ``NAME.ends.hex`` marks against the
cycles given there. The model marks a trailer when its message's last beat waited
``PARTITION_HOLD_CYCLES`` (2,000) in the vectors, so that the partition has drained, when the
message has bytes and is neither aborted nor fragmented, and when no other message ends in that
beat. A compressed message must also end on its restored tail's header, and the decoder must have
only late codes of the last block to do after the last beat, the first of them inside the
message's own bytes. The cycles are ``PARTITION_COPY_EXIT_CYCLES`` plus the late codes before end
of block, and ``TRAILER_CYCLES``. Only ``blocks`` has such trailers, 25 of them, all 16 of its
messages that end at the tail's header among them. On the RTL before the partition ended
compressed messages at that header (commit 6718c58), every compressed one of them left 6 cycles
late and the run failed.

Coverage and mutants of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's coverage check runs all ten runs on the RTL and needs 90% of its lines and of its
branches. The last run, ``signoff run signoff/inflate.toml --only
lock,design,bench,coverage,mutants`` at commit 6006855, reached 99.1% of the lines (1,843 of 1,860)
and 97.8% of the branches (797 of 815). Five of the points that no run reaches cannot be reached by any input: the default
arms of the state cases in ``decode_control`` and ``header_lengths``, of ``length_base`` in
``header_build`` (called only for symbols 257 to 285) and of the token kinds in ``inflate_copy``
(kind 7 is never sent), and the invalid arm for a distance with no table hit in ``decode_loop``,
because distance entry 0 is always written before the loop starts.

The rest stays open:

* ``decode_control`` in ``IDLE`` with a DATA or TAIL item. We found no input that brings one
  there, because the message states and ``DROP`` take every item of a compressed message.
* A message whose tail arrives inside a stored block's LEN, a dynamic header or a Huffman block,
  or with bits left over. The model refuses such payloads, so no case has one. A stored block
  whose last bytes are the tail is in ``blocks``, and it is now the only payload that ends right
  after a stored block with no bits left. That end waiting for room in the token queue is not
  reached.
* ``decode_control`` in its tail state without the TAIL item at the head of the queue. The
  unwrapper sends that item right behind the tail's DATA item, so it is always there.
* ``decode_control`` waiting for room in the token queue while it ends a message after a final
  block, after an error, at a new connection in ``DROP`` and on an abort from the unwrapper.
  These need a full queue at that moment, which the ``backpressure`` run's random credits did
  not give.
* A COPY in ``inflate_copy`` that waits for a busy slot. Long and short copies at many distances
  behind long copies were tried without reaching it.

The mutant check draws 30 mutants over the whole partition and 20 in its control logic, and the
run above caught 28 of 30 and 18 of 20. The same four as before survived:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run catches it
   * - Bit 14 of ``distance_start[22]`` stuck at 1 (``decode_loop``)
     - A complete code of at most 30 symbols puts every symbol after the first fifteen in the upper
       half of the code space, and entry 22 starts at symbol 22 or later, so its start always has
       bit 14 set.
   * - The condition of the invalid tail entry inverted, for ``table_length`` only
       (``header_build``)
     - Only the tail entry's length changes, and the loop stops on an invalid code whatever its
       length.
   * - ``item_kind == ITEM_TAIL`` stuck at 0 in ``IDLE`` (``decode_control``)
     - The same unreached arm as above.
   * - A loop constant of the ``tail`` clear (``extract_fields``)
     - It changes the load enable of one byte of the key window while a message starts. No run
       showed a difference, and we have not shown that none exists.

The runs that caught the mutants that survived before: ``copies`` a front that decodes on after
a copy error (``CODES`` above its bound), ``blocks`` a ``CODES`` count of invalid codes, a final
block that never leaves ``SKIP`` and an incomplete distance code taken as valid.

Runs of the top
---------------

Before its script, every run reads the reset values of ``ID``, ``CONTROL``, ``PARK_TIMEOUT``,
``PARK_SNAPSHOT_LIMIT``, ``STATUS`` bit 0, and the partitions' ``ID`` and ``STATUS`` bits 1:0 (no
decode or stream error). It checks that an unlisted address reads 0 after a write, and that a
write to ``CONTROL`` with a strobe other than 4'hF is answered OKAY and ignored. ``OP_TAG0`` to
``OP_TAG3`` must read 0, then read back four values written to them (each bit 0 in one word and 1
in another), and are written back to 0. It then writes 0 to ``PART0`` ``CONTROL`` and reads 1
from the ``CONTROL`` of the other three partitions, and the same with ``PART1`` against ``PART0``,
so that a request that reaches a partition it was not sent to shows. Both are written back to 1
before the streams start.

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus and added checks
     - Covers
   * - ``workload``
     - Four busy connections, then directed traffic without contention, uncompressed and
       compressed: the specification's three records parked from connection 0 with a duplicate
       of the third and a new gap from connection 1, walks of 0 to 4 records on two SYNCED
       instruments (parking, duplicates and applies that release every record), a record whose
       home row is taken, so that both of the partner's copies park and the apply's walk drops
       them, an ARMED
       instrument that parks four records and resynchronizes under a snapshot limit of 4, and
       one instrument taken to the most records it can hold: 192 while ARMED, then 256 once
       SYNCED, with a duplicate of the last record and an apply that releases all 256. Gives
       ``descriptor_latency_cycles``.
     - R1, M1
   * - ``stall``
     - Connection 0 stalls mid-message for thousands of cycles while the others stream and the
       partner's copy is applied. A corrupt stream and ``tuser[0]`` mid-message give a discard
       descriptor.
     - R1
   * - ``names1024``
     - 1,024 names registered by the host and each looked up
     - R2, S1
   * - ``snapshot_race``
     - A snapshot that arrives after the spanning update
     - R3, S3
   * - ``hostops``
     - Writing S and moving a bucket under traffic to the same instruments, and a move onto the
       slot that a refused move had proposed for its fifth name
     - R4
   * - ``control``
     - Ping and close byte for byte at the egress. ``m_axis_dma_tready``, ``bready`` and
       ``rready`` are random in this run.
     - R5
   * - ``resets``
     - The reset sequence below on the ``control`` set, then a reset and the whole run
       compared
     - R7
   * - ``park_full_timeout``
     - A full park buffer and park timeouts in both books. Two of book 0's timed-out records
       came from connection 1 and book 1's from connection 3, so their resyncs name a connection
       other than the ``tid`` (0 or 2) that they leave on.
     - R3, S3
   * - ``books``
     - Equal names in both books
     - S5
   * - ``races``
     - The protocol models' cases at the top, each as close in time as the vectors' ordering
       rule lets two events of different sources come. Needs ``+hold_from=20000
       +hold_cycles=3100``. Also a parked update shorter than 128 bytes, a read of a
       displacement entry that must leave it unchanged, and a successful move of a bucket of
       seven names.
     - M1 to M5
   * - ``streams``
     - The partition's own streams at the top, each up to its first abort that leaves bytes on
       the egress: stored, fixed and dynamic blocks, final blocks, long copies, shaped tables,
       masked and fragmented frames and control frames, without the last parts of ``control``
       and ``fragments_masked`` (several control frames in a message, 65,536-byte frames). Also
       identifiers of 16 to 19 digits that end on every lane of a copy-width word, on connection
       0 a U whose last digits come as one copy that ends on each lane of the field extractor's
       item, and errors that a partition finds before a message's first byte, the last of them
       a copy that reaches before the connection's first byte with a copy of 258 bytes behind
       it. On connection 2 also three copies at a distance of 40 bytes in a row, so that the copy
       engine takes the first bytes of the second and third into the last chunk of the copy
       before.
     - Inflate at the top
   * - ``long_message``
     - Connection 0 sends exactly 2 MiB (2,097,152 bytes) in eight updates of one armed
       instrument: 65,535 and 65,536 bytes, the longest message whose descriptor length is exact
       and the shortest whose length saturates, and six of 306,499 to 341,580 bytes. Each is one
       fixed block, the head and a block of 1 to 23 levels as literals and then copies of 258
       bytes at that block's distance, so the ingress is 2,793 beats (22,281 bytes). Connections 1
       to 3 send one short message each. The script waits 131,072 cycles, the least time for 2 MiB
       at one copy width (16 bytes) a cycle, polls ``PART0`` ``MESSAGES`` until it reads 8, and
       then reads ``MESSAGES`` and ``BYTES`` of every partition against the counts that the
       generator writes into the script. All 32,790 egress beats are compared as in the other
       runs, for which each tid's list of data beats and message descriptors holds up to 65,536
       beats.
     - Counters at the top (bit 21 of ``BYTES``), messages longer than 65,535 bytes

The ``resets`` run first plays its streams while it cuts register accesses with resets, and
checks only the port rules there. Streams start again from their first beat at every
``rst_n``, so that traffic meets each reset, and the egress ``tready`` is random. Every reset
holds its minimum length. A read of a partition register is timed first, and each case below is
then repeated for every delay from 0 to that round trip, counted in cycles of ``clk`` after the
access's address handshake, so that the reset meets each cycle of the transfer between the
clocks.

After the cases comes the same sweep as the partition's resets around a copy error (Runs of the
partition, above), on ``PART0``: ``s_axis_in0`` plays the ``early_copy`` set 16 cycles after both
resets, ``PART0`` ``STATUS`` is read back to back to bound the cycle of the error (between 350 and
378 cycles after the start on the RTL, since a read of a partition register takes 26 cycles), and
for every count of cycles over that span, from 8 before it, both resets fall that many cycles
after the start and ``STATUS`` bits 1:0 must read 0 eight cycles after the release. The other
streams are stopped, and the egress is not compared there. ``s_axis_in0`` then reloads the run's
own set.

After that, with the streams stopped, the run pulses ``rst_n`` once in mission mode and
once with ``test_mode`` high, and counts the cycles until ``s_axis_in0_tready`` rises (7 and 4 on
the RTL). Test mode must be exactly three cycles sooner, the synchronizer stages and output
register that it bypasses. The check was seen to fail on a copy of the RTL whose core reset
synchronizer ignores ``test_mode``, the top's surviving mutant in mut-2. Each pulse also falls
while the slave holds ``arready`` for a read of 0x2000 (unlisted). Every ingress ``tready`` must
be low at the first ``clk`` edge after the fall in both modes, since the ingress slices are reset
with their partitions. The read, taken at the next ``axil_clk`` edge, must be answered SLVERR in
test mode and OKAY in mission mode. This fails when the output register of the ``rst_n``
synchronizer on ``axil_clk`` still drives its output in test mode.

.. list-table::
   :header-rows: 1

   * - Reset
     - Cut access
     - Expected
   * - ``rst_n`` alone
     - Read of ``PART1`` ``ID``
     - SLVERR, or OKAY with the right data if the answer left before the reset. At least one
       SLVERR over the delays.
   * - ``rst_n`` alone
     - Write of 0 to ``PART2`` ``CONTROL``
     - SLVERR or OKAY, at least one SLVERR. ``CONTROL`` reads 1 afterwards.
   * - ``axil_rst_n`` alone
     - Read of ``PART3`` ``ID``
     - No response, unless it left before the reset. At least one access dropped.
   * - ``axil_rst_n`` alone
     - Write of 1 to ``PART0`` ``CONTROL``
     - The same
   * - Both
     - Read of ``PART0`` ``ID``
     - Dropped or answered as above

After each reset the bench reads a register in the first cycle after the release. After an ``rst_n``
this read may be answered SLVERR, as the readings below explain, and a second read must then return
the right value with OKAY. After ``axil_rst_n`` alone the first read must already succeed. A
response of a dropped access that arrives later shows up as a response with no access open, or as
wrong data in the next read.

Mutants of the top
~~~~~~~~~~~~~~~~~~

Five mutants survived the last mutant check of the top, all inside one partition instance. We
built them in a copy of the RTL, in that instance only, and ran the bench on them. The list does
not say which lane or bank was drawn, so we tried each that can take a byte. The mutated netlist
that signoff-top-3 wrote shows the cell of each: the identifier mutant is on input A of lane 7's
OR, and the slot mutant is on byte lane 21 (``to_next[21]``).

.. list-table::
   :header-rows: 1

   * - Mutant
     - What we found
   * - Bit 63 of the identifier shift for U stuck at 0 on one lane of the item
       (``extract_fields``, ``u_inflate0``)
     - On lanes 6, 8 and 13 the ``streams`` run passed. The run now sends a U whose last digits
       come as one copy ending on each lane, and fails on every lane with a wrong U in a
       descriptor when the OR's output bit is stuck. The mutant that sign-off drew sits on the OR's
       input A, the shift gathered from lanes 0 to 6, which the OR passes on only when lane 7
       ends a run too. A run of digits is one unbroken group of lanes (lanes after the key, up to
       the first non-digit, within a prefix of valid lanes), so ``run_end`` has at most one bit
       set and input A is zero whenever lane 7 ends the run. That mutant changes nothing.
       ``tests/unit/equivalent_mutants/run.sh`` proves that ``run_end`` never has two bits set.
   * - The slot write of a chunk's bytes that run into the next word stuck at 0 for one bank and
       byte lane (``inflate_copy``, ``u_inflate0``)
     - The ``streams`` run fails on every bank for byte lanes 0 to 14. No byte of lanes 15 to 31
       ever goes to the next word: a chunk holds at most ``COPY_BYTES`` (16) bytes, so one that
       runs over starts on lane 17 or later and reaches lanes 0 to 14 only. The mutant on lanes
       15 to 31 changes nothing, and sign-off drew lane 21. ``tests/unit/equivalent_mutants``
       proves that no write of the copy engine sets ``to_next`` on lanes 15 to 31.
   * - Bit 21 of ``PART0`` ``BYTES`` stuck at 0
     - The ``long_message`` run sends 2,097,152 bytes through partition 0. The copy engine takes
       137,048 cycles for them from the start of the streams to the last descriptor, against the
       131,072 of one copy width a cycle; the rest is each message's block tables and literals.
       The run takes 138,526 cycles in all and 14 to 19 s under Verilator on one thread on the
       loaded machine. It fails on the mutant with ``PART0 BYTES`` reading 0 instead of 0x200000,
       in the script's read against the generator's count and again in the counter check at the
       end.
   * - A symbol table enable held at 1 (``inflate_front``, ``u_inflate3``)
     - Changes nothing. With the write enable unchanged the memory only reads more often, and the
       lookup takes a table's data only in the cycle after its own read of that table.
       ``tests/unit/equivalent_mutants`` runs the lookup twice on the same inputs, beside a table
       as built and beside one enabled in every cycle, and proves that the outputs agree.
   * - The test ``stored_remaining == 16'd0`` stuck at 0 where it sets the stored block's count
       (``decode_control``, ``u_inflate3``)
     - Changes nothing. With the count at zero the byte count of a step is zero as well, so the
       count stays zero either way, which ``tests/unit/equivalent_mutants`` proves. Stuck at 0 as
       the whole condition of ``STORED_COPY``, it stops every compressed message on connection 3
       and the ``streams`` run fails.

The top's mutant checks of route-9, route-10 and route-13 (signoff-top-8, top-checks-10,
signoff-top-9 and signoff-top-10) drew the four mutants above again and caught 26 of 30 and 16 of
20 in control logic. The reset synchronizer's ``'!test_mode'`` stuck at 1 is now caught by the
``resets`` run (above). Four control-logic mutants inside partition instances survived all four
checks, which ran on the bench before run topmut-1. We built each in a copy of the RTL, in the
instance that the check names, and each passed the bench as it then stood (run topmut-1).

.. list-table::
   :header-rows: 1

   * - Mutant
     - What we found
   * - ``reduce_or`` stuck at 0 as the condition of ``OUT_END``, in the logic of ``abort_flags``
       (``link_transmitter``, ``u_inflate0``)
     - Changes nothing. The ``reduce_or`` is the case match of the three named item kinds, so
       ``abort_flags`` takes ``in_flags`` of every accepted item and not of aborts only. Only an
       abort trailer reads the flags, and nothing is accepted between the abort item, which
       loads them either way, and that trailer, because ``in_ready`` stays low while ``closing``
       is set. ``tests/unit/abort_flags/run.sh`` proves by induction that the transmitter and
       such a copy give the same outputs from reset on the same inputs, and that a copy which
       never loads the flags differs.
   * - ``window[2:0] == 3'b000`` stuck at 0 in ``tail_header`` (``decode_control``,
       ``u_inflate2``)
     - The message reads its restored tail as the empty stored block that it is, so its bytes
       are unchanged and its descriptor comes six cycles later. Connection 2's compressed
       messages in ``workload`` take 24 and 25 cycles instead of 18 and 19, and the run fails
       on both of its latency checks (above).
   * - The value after ``if (distance_bad)`` stuck at 0, in the logic of ``issue_error``
       (``inflate_copy``, ``u_inflate2``)
     - The bad copy still sends its abort, but the engine no longer drops the tokens already
       behind it. Literals that make less than a link beat are cleared by the next message's
       start, so ``streams`` has a copy of 258 bytes behind the copy that begins a connection.
       On the mutant the run fails with beats past the end of tid 2 and ``PART2`` ``BYTES`` 64
       too high.
   * - ``issue_copy`` stuck at 0 in ``issue_copy && merge``, in the logic of ``fifo_take``
       (``inflate_copy``, ``u_inflate2``)
     - A copy whose first bytes were merged into the chunk before stays in the token FIFO and is
       copied again. This needs two copies of one distance of 16 bytes or more in a row, which
       ``streams`` sends on connection 2. On the mutant the message runs on past its last beat,
       and the run fails there and at the watchdog.

With the bench of topmut-1, sign-off's function checks alone (run topmut-2, ``--only
lock,design,bench,coverage,mutants``) caught 26 of 30 mutants and 19 of 20 in control logic at the
top. The survivors are the four of the first table, all of which change nothing, and the
``abort_flags`` mutant, proved above. On the bench with the resets around a copy error and the
``OP_TAG`` read-back (run topmut-3) the counts and survivors are the same; the draw holds neither
fault that those checks aim at (Faults that the benches must catch, below).

``tests/unit/equivalent_mutants/run.sh`` holds the proofs for all four. For three it puts the
claim as an assertion into a copy of the module (``extract_fields``, ``decode_control`` or
``inflate_copy`` at ``COPY_BYTES`` 16), reads the memory macros as black boxes with free outputs,
and proves the assertion by Yosys's temporal induction (``sat -tempinduct``) over free inputs. For
the symbol table it builds ``decode_output`` twice in ``symbol_table_check.sv``, with a free word a
table and cycle standing for the memory, and proves equal outputs the same way. Each claim must
also fail on a copy with one line of the RTL broken, and a log without the assertion counts as a
failure. The proofs take 16 to 18 minutes on one thread, most of it for the copy engine (runs
equiv-mutants-1 and -2), and run outside ``make ci``.

Resets that fall at any time
----------------------------

The level benches assert every reset on a falling edge of ``clk``, and in a simulation without
delays every register sees a reset that falls before an edge. In silicon a reset reaches the
registers of one block over paths of different lengths, so a fall within that spread before an
edge reaches some of them and misses others. ``axil_reset_tb`` checks the top's register path for
this. It holds ``fm_reset``, the AXI4-Lite slave, the bridge and the merger's registers
(``tb/tb_axil_path.sv``) twice, as ``dut`` and a twin with the same inputs, under the host of
``tb_axil_master``. A reset falls 150 ps before a chosen edge of ``clk`` in ``dut`` and 1 ps after
it in the twin. Wherever a reset input of the slave, or the core reset of the bridge and the
registers, moved less than 200 ps before that block's edge, each register bit of ``dut`` is set
just after the edge to its own value or to the twin's by a random mask, that is to its value with
the reset or without it. The merger's registers are split only in ``read_data`` and the
displacement parts that the bridge reads. A reset that moves only on edges of its reader's clock
is never split, so on the RTL of today the bench finds no late edge.

Each case cuts one access with one reset at its minimum length:

* a read of ``STATUS`` (0x0008) or ``ID``, or a write of 1 to ``CONTROL`` or of a random value to
  ``PARK_TIMEOUT``,
* by ``rst_n`` alone or ``axil_rst_n`` alone,
* 0 to 19 cycles of ``clk`` after the access's address is first valid,
* falling 150 ps before or 1 ps after an edge of ``axil_clk`` or the ``clk`` edge between two,
* with up to four masks when the case split any register.

That makes 640 cases when no register is split. The cut access must end: under ``rst_n`` with
SLVERR, or with OKAY and the right data if it was answered before the reset, and under
``axil_rst_n`` dropped or answered OKAY. An access that is still open after 100 cycles of
``axil_clk`` fails and is ended with ``axil_rst_n``. A write answered SLVERR must not reach the
merger's registers after their reset, and every write that they take out of reset must be the
host's own address and data. After each case ``CONTROL`` must read 1, and ``PARK_TIMEOUT`` must
take a write and read it back.

``make sim-axil_reset`` runs the bench in about a second, and continuous integration runs it in
its function step. ``+cut=rst_n`` or ``+cut=axil_rst_n`` keeps the cases of one reset.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Measurement
   * - ``codes_per_cycle``
     - ``inflate_tb`` ``workload_codes``
     - ``CODES`` samples, one every 16 cycles. Over the longest series of samples that rise
       each time, the codes between its second and its second-to-last sample, divided by the
       cycles between their requests. Both instants lie inside the block while the decoder is
       busy.
   * - ``copy_bytes_per_cycle``
     - ``inflate_tb`` ``workload_copies``
     - The most link data bytes in any 256 consecutive cycles, divided by 256. The longest
       message's own rate is printed as well.
   * - ``copy_width_bytes``
     - ``inflate_tb`` ``workload_copies``
     - ``COPY_WIDTH``
   * - ``descriptor_latency_cycles``
     - ``feed_merger_tb`` ``workload``
     - The largest over every message without contention, of every verdict and compressed or
       not, of the cycles from the last byte leaving the copy engine to the message's
       descriptor on the egress

The bench cannot see the copy engine. Before the run it walks the WebSocket frames of each
connection's vectors and finds the beat that ends each message: the last payload byte of a final
data frame or of a control frame, and a control frame between fragments counts at the end of its
data message. That beat is held back by ``DRAIN_HOLD_CYCLES`` (64) and the beat after it moved
forward by as much, so the rest of the stream keeps its schedule and the partition has drained
when the last beat arrives. A message is measured only where the next beat's gap leaves room for
this and no other message ends in the same beat.

The model writes, for every message, the cycles from the acceptance of its last beat at our pin to
its last byte out of the copy engine (``NAME.endsK.hex``). That is ``COPY_EXIT_CYCLES`` (17) of
``model/timing.py`` for an uncompressed or control message. A compressed message adds one cycle for
each code before end of block that the decode loop can take only after the last beat. The loop
decodes a code only with 28 valid bits in its window and the restored ``00 00 FF FF`` tail comes
after the last beat, so these are the codes that start less than 28 bits before the end of the bytes
received before that beat. ``tests/unit/latency`` checks the exit of every held message of the
``workload`` set and two more against the partition's RTL. The bench fails the run when the model's
message ends are not the beats that its own walk finds, and otherwise subtracts the model's exit
from the descriptor's cycle. The model gives no exact exit for a message of several frames or a
control frame held inside one, for a Huffman block header in the last beat, or for a copy longer
than the copy width among the late codes. Such messages are counted and left out, and the
``workload`` set has none. A short copy among the late codes whose distance is less than its length
also takes one to three cycles more (run copy-exit-1), and the model does not leave such messages
out, so a measured message with one would read up to three cycles too long.

The n-th message descriptor of a tid is paired with the n-th message end of its connection. A
message has contention when anything other than its own data beats and its descriptor left the
egress between those two instants, or ``tready`` was low with a beat waiting. A descriptor held up
by another message, an event or a walk is therefore left out.

The run prints one line for each verdict, ARMED instrument or not, compressed or not, and walk
depth, with the number of messages and their least and greatest latency. The walk depth is the
model's count of park records that the message's instrument held when the verdict was given, and
0 without an instrument. ``descriptor_latency_cycles`` is the greatest over all of these lines. The run also
prints how many messages had contention, were not held or had no exact exit. It fails when the
figure exceeds the specification's 24 cycles, and when a compressed message took longer than every
uncompressed one. A compressed message ends on the header before its restored tail, so its trailer
takes as long as an uncompressed message's (``COMPRESSED_TRAILER_CYCLES`` in ``model/timing.py``).

Release, drop and resync descriptors (types 2 to 4) that a message's verdict makes are counted from
that message's last byte leaving the copy engine, the instant from which its own descriptor is
counted. The model names the message and the event's place among its events
(``NAME.causesK.hex``). An event is measured when only that message's data and descriptor and the
walk's earlier events left the egress in between. These events are printed on lines of their own,
by type and by the records of the walk, and are not part of ``descriptor_latency_cycles``. Events
of host operations and park timeouts are counted but not measured. The figure is printed even when
the run fails, because a few missing descriptors at the end do not change it.

Open readings of the interface
------------------------------

The benches take these readings where the interface leaves room:

* The slave holds its ready signals low from the second ``axil_clk`` edge of a reset, and also
  answers SLVERR to accesses while ``rst_n`` is asserted. An access raised during a reset waits
  for its address handshake, and may then be answered SLVERR or OKAY with the right data. The
  access after it must succeed.
* ``awready`` and ``wready`` rise together once both address and data are valid. The bench
  fails either one high without both valid signals, except in ``axil_rst_n``, where the host
  drops its valid signals while the slave's readies fall only at the second edge.
* The rule on the partition's ``tready`` during reset is taken from the specification's section
  Resets, which states it for the top.
* Release, drop and resync descriptors are compared in all 512 bits, with the fields that the
  model's page lists for them.

What is not checked
-------------------

* The order across tids of descriptors of different instruments. The order check follows one
  instrument at a time, and only from the descriptors' own fields.
* Host operations in the cycle after the message they race with (cases M2, M3 and M5). The
  vectors' ordering rule refuses two events of different sources whose outcome depends on their
  order and whose windows come within 300 cycles, so in ``races`` the bucket move follows the
  parked message by about 600 cycles and the other host operations come later still.
* ``tuser[1]`` and the resend-hole stop (R6, S4), which belong to the changed revision and are
  checked by its own bench (below).
* Scan, ``test_mode`` and ``scan_out``. Both are held at 0.
* The data bytes of a message that ends in an abort at the partition, and the link lanes above a
  beat's byte count.
* The applied, parked, resync and park-full counters and ``OP_STATUS`` beyond what the host
  script checks, and the partitions' ``CODES`` at the top. The
  specification names the counters without defining them, so the bench counts only those whose
  verdict is plain.
* Strobes other than 4'hF on registers other than ``CONTROL``.
* Unknown values: Verilator simulates two states. Registers start at 0 there, so a register
  that reset leaves alone is seen only where a reset falls while it holds another value, as in
  the resets around a copy error. The partitions' ``STATUS`` read before every run's script
  would also show the copy engine's unreset report from a random start state, which no run
  uses: a trial of the top bench with Verilator's random start state (``--x-initial unique``,
  ``+verilator+rand+reset+2``) stopped at time 0 on the AXI4-Lite slave's own assertion, which
  only the synchronized reset disables, and that reset starts random there too.
* A reset that reaches the registers of a partition at different edges. ``axil_reset_tb`` splits
  only the top's register path.
* The split of the descriptor latency over its stages. The bench sees only the ports, and gives
  the total from the last byte out of the copy engine.
* The latency of events that a host operation or a park timeout makes (releases after a
  snapshot, resyncs), and of aborted messages and messages of several frames, which have no
  exact copy-engine exit in the model.
* The rate of the copies at distances 288 and 320 on their own. The ``copies`` run prints the
  busiest window of the run, which need not hold those copies.

Seeded faults
-------------

The checks were tried on faults seeded one at a time into behavioural stand-ins of the two
levels, which serve to develop the benches and are not part of the project. Each fault below
made its run fail on the check named.

.. list-table::
   :header-rows: 1

   * - Seeded fault
     - Run
     - Failing check
   * - A ninth link credit
     - ``backpressure``
     - Credit in hand
   * - ``s_axis_tready`` or ``link_valid`` high in reset
     - ``reset``
     - Outputs in reset
   * - A wrong CSR response tag, a missing write response
     - ``blocks``
     - CSR response
   * - Flags on a data beat, link beats of 24 bytes
     - ``blocks``
     - Link comparison, short beats
   * - No discarding after reset
     - ``reset``
     - ``STATUS`` after reset
   * - ``BYTES`` or ``MESSAGES`` miscounted
     - ``blocks``, ``control``
     - Counters
   * - ``CONTROL`` enable ignored
     - ``backpressure``
     - ``tready`` while disabled
   * - A descriptor without all ``tkeep`` bits, a hole in ``tkeep``
     - ``books``, ``control``
     - ``tkeep`` rules
   * - ``tlast`` on every egress data beat, a skipped sequence number
     - ``control``
     - Data after ``tlast``, egress comparison
   * - A beat changed while stalled
     - ``control``
     - Stability
   * - Egress ``tvalid`` held through reset
     - ``resets``
     - Outputs in reset
   * - ``awready`` without ``wready``
     - ``books``
     - Ready rules, response to an open access
   * - Ready signals high in reset
     - ``resets``
     - Ready rules, quiet-port watchdog
   * - No SLVERR for a cut read
     - ``resets``
     - Cut access
   * - A response kept through ``axil_rst_n``
     - ``resets``
     - Responses in reset
   * - A partial-strobe write taken, an unlisted address that reads 1
     - ``books``
     - Reset values
   * - An unknown counter that misses messages
     - ``books``
     - Counters

The first-cycle access after reset and the time-out failed on an early revision of the RTL, and
the ``codes_per_cycle`` measurement fails on the stand-in, whose ``CODES`` does not rise. The
latency's checks of the model's files failed the ``workload`` run on copies of its vectors with one
message end moved by a beat, with a causes file missing, and with an event's cause pointing past
the messages that had ended. ``tests/unit/latency`` rejects vectors whose copy exits are one
cycle too long.

These checks have not been seen to fail yet: the descriptor type, response codes other than OKAY
and SLVERR, ``ABORTS`` and ``CONTROLS`` of the partition, ``CODES``
never falling, the byte count range of a data beat, the SLVERR-before-reset and
drop-with-``axil_rst_n``-high rules and the at-least-one-drop rule of the ``resets`` run, the
partitions' counters at the top, and ingress ``tready`` in reset at the top. The fault seeded for
the last one was masked by the partition's own reset gating.

The partition's ``STATUS`` checks (set after reset, decode bit without a decode error, clear
after writing 1) failed on a mutant of the RTL that inverts the copy error where it sets the
decode error bit.

Faults that the benches must catch
----------------------------------

``tests/cases/faults.json`` lists one-line faults of the RTL that once passed every test of
``make ci``, each with the bench runs that must now fail on it and a text of the failure line.
``make bench-faults`` (``scripts/bench_faults.py``) copies ``rtl``, ``tb`` and ``models``
once for each fault, changes that one line after checking that it stands as listed, builds the
benches that its runs need in Verilator, and plays them. A fault counts as caught only if the run
fails with a ``BENCH FAIL`` line holding the listed text. The same runs must pass on an unchanged
copy. The target runs in ``make ci``. It builds the benches in Verilator, as sign-off's bench check
does, since that check is where the faults had passed.

.. list-table::
   :header-rows: 1

   * - Fault
     - Runs
     - Failing check
   * - ``copy_error <= 1'b0`` removed from the reset branch of ``inflate_copy`` (line 158): a
       copy error that a reset meets is reported once more at the release
     - top ``resets``, partition ``reset``
     - Resets around a copy error (``STATUS`` reads 0x5 after a reset 370 cycles into the
       stream at the top, in ``PART0``, and 369 cycles into it at the partition)
   * - The read decode of ``OP_TAG`` in ``merger_regs`` on ``word_addr[11:5]`` in place of
       ``word_addr[11:4]`` (line 169): the tags read 0, and 0x0200 to 0x021C read them
     - top ``control`` (and every other run of the top)
     - ``OP_TAG`` read-back before the script

In run faults-1 all three plays of the damaged copies were caught and the unchanged copy passed
its three runs. The same script on the benches before these checks (run faults-0) reported all
three plays as missed and exited 1.

Bench of the changed revision
-----------------------------

The changed revision adds the resend-hole stop (:doc:`interface`, Resend holes). It is built from
the frozen RTL, bench and model by the patches in ``eco/``, applied in name order to a copy in
``build/eco/src``. ``eco/30-bench.patch`` gives ``inflate_tb`` two more runs, 12 in all, and
``eco/20-model.patch`` gives the model the stop's cycles. ``make eco-sim-inflate`` writes the
vectors of the two runs with the patched model from the cases in ``tests/cases/eco/``
(``make eco-cases`` writes those with ``tests/cases/gen_hole_cases.py``), builds the patched
bench in Verilator as above and plays all 12 runs, each judged as in ``make sim``.

A mark changes no byte on the link, so the marked runs compare the link output with the model's
vectors like every other run. The stop itself is checked at the ports. ``CODES`` is read every 16
cycles, and the bench keeps each stop as the cycles from t + 2 to u + 1, from the acceptance of
the marked beat in cycle t and the offer of the next beat in cycle u.

.. list-table::
   :header-rows: 1

   * - Check
     - Fails on
   * - Two ``CODES`` reads whose codes all fall in one stop (reads in cycles t + 3 to u + 3) return
       the same count
     - Decode that goes on during a stop
   * - The beat after a mark that found the partition drained (1,000 idle cycles before the
       marked beat) finds ``tready`` high
     - A ``tready`` that waits on the stop
   * - No two marked beats in a row
     - Vectors that break the offload engine's rule (the patched model refuses them as well)
   * - The run's time-outs, as in every run
     - A stop that is never cleared, which leaves the ingress stuck
   * - At least one pair of reads inside a stop, in both marked runs
     - A run whose marks the check cannot see

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus and added checks
     - Covers
   * - ``holes``
     - A connection of our own messages with 14 marks and holes of 120 or 300 cycles after them,
       then a second connection that starts, marked, inside an open message and carries three
       more (the table below). In the first stop after half of the stream, once it has lasted
       20 cycles, ``rst_n`` falls for its minimum length. The rest of the stream is discarded as
       in the ``reset`` run, and the whole stream is then played again and compared.
     - R6, resets
   * - ``holes_workload``
     - The ``workload_codes`` stream beat for beat, with a mark on its first beat (with
       ``tuser[0]``) and 13 in the long block, where the ingress waits on the decoder. Every other
       one has the next beat offered at once, the rest holes of 60 to 250 cycles. At least one
       marked beat must take the input buffer's last entry: it waited for ``tready`` and the next
       beat finds ``tready`` low. Gives ``codes_per_cycle_marked``, which must be at least 0.99.
     - R6, S4, one code per cycle

``codes_per_cycle_marked`` is measured as ``codes_per_cycle`` is, over the cycles when decode is
not stopped by a mark. The series of samples may run through a stop, and the stopped cycles
between its second and its second-to-last sample are taken out of the count.

Where the marks of ``holes`` land was seen in a trace of the decoder's state on the patched RTL
(by hand, not a check of the bench):

.. list-table::
   :header-rows: 1

   * - Marked beat
     - Decoder when the stop starts
   * - The connection's first beat, with ``tuser[0]``
     - Building the fixed tables of the first message
   * - 300 bytes into a stored block of 700
     - Copying the stored block
   * - 600 bytes into a fixed block of 900 literals
     - Decoding literals
   * - 100 bytes into 60 copies of 258 bytes
     - Decoding copies, with the copy engine busy
   * - After a drain, a dynamic block's header and three beats at once, and the marked beat 200
       cycles later
     - Building the block's tables
   * - After a drain, the beat that leaves the end-of-block code as the loop's next code
     - At the end of the block, waiting for the marked beat's bits
   * - The last beat of a compressed message, after a drain
     - Waiting for the message's last codes. ``rst_n`` falls in this stop.
   * - The last beat of an uncompressed message
     - Passing raw bytes, which the stop does not hold
   * - 40 bytes into each of six messages from zlib
     - Reading the code lengths of the first one's header, then decoding
   * - A new connection's first beat (``tuser[0]`` and ``tuser[1]``) inside an open message
     - Decoding the open message, which the new connection aborts
   * - 16 bytes into each of the new connection's three messages
     - Decoding, and reading code lengths

Marks on both connections of a book are played at the top by ``book_holes`` (Resend holes at the
top, below).

Run eco-bench-1 is ``make eco-sim-inflate`` at commit ba5e516, with ``eco/10-rtl.patch`` of
commit 1506e43 and ``mk/eco.mk`` of commit e4fe9ca, on the loaded machine (wall time of each run
on one thread):

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Seconds
     - Figures and counts
   * - The ten runs of the frozen bench
     - pass
     - 3.9 together
     - ``codes_per_cycle`` 1.0000, ``copy_bytes_per_cycle`` 16.0000
   * - ``holes``
     - pass
     - 0.57
     - 36 stops, 258 pairs of reads inside them, 8 marks into a full buffer, ``rst_n`` in the
       stop from cycle 8958
   * - ``holes_workload``
     - pass
     - 0.31
     - ``codes_per_cycle_marked`` 1.0000 (14,608 codes over 15,568 cycles, 960 of them stopped
       and left out), 14 stops, 62 pairs, 13 marks into a full buffer

The 12 runs took 4.8 s together. The same 12 runs also pass in the simulator, run by hand on
the same copy, with the same figures.

``make eco-bench-selftest`` builds four damaged copies of the patched RTL and fails unless each
fails a marked run:

.. list-table::
   :header-rows: 1

   * - Copy
     - ``holes``
     - ``holes_workload``
   * - The frozen RTL, which ignores ``tuser[1]``
     - ``CODES`` rose from 780 to 796 in a stop
     - ``CODES`` rose from 3789 to 3805 in a stop
   * - The stop set by a marked beat on offer, accepted or not, so that it follows the level of
       ``tuser[1]`` (R6)
     - No transfer on any port for 20,000 cycles
     - No transfer on any port for 20,000 cycles
   * - The stop cleared by an accepted unmarked beat instead of an offered one (S4)
     - No transfer on any port for 20,000 cycles
     - No transfer on any port for 20,000 cycles
   * - ``tready`` held low while the stop is set
     - ``tready`` low for the beat after a mark on a drained partition
     - passes

By hand, a copy whose stop takes effect one cycle late (decode stopped from t + 3) failed both
marked runs on the ``CODES`` check (in ``holes_workload`` the count rose from 11485 to 11486 in a
stop).

The run-level checks were also seen to fail on other vectors: ``holes_workload`` on the
``copies`` set (0.3500 codes per cycle, no pair of reads in a stop, no mark into a full buffer),
and ``holes`` on the ``blocks`` set (no stop to reset in). ``scripts/eco_bench_constants.py``,
which ``make eco-sim-inflate`` runs first, fails on a bench whose ``HOLE_RESUME_CYCLES`` is 3, and
``scripts/eco_model_check.py`` fails on the frozen model, which takes two marked beats in a row.
``make eco-model-check`` also writes the vectors of every frozen run of both levels with the
patched model and compares them with ``tb/vectors``. They were the same byte for byte, and the
comparison fails on a copy with one line added to a file.

Run eco-mut-1 is the sign-off command's bench and mutant checks on the changed revision,
``signoff run signoff/inflate-eco.toml --only bench,mutants -j 4``, on RTL, bench and vectors
equal to those of eco-bench-1. For this run the two marked runs were added by
hand to the design file that ``mk/eco.mk`` writes (``build/eco/designs/inflate.json``), each with
``+vector_dir=build/eco/src/tb/vectors`` because sign-off runs the bench from the project's root.
``mk/eco.mk`` now adds them itself, and ``signoff run signoff/inflate-eco.toml --only
lock,design,bench`` then passed its 12 runs at commit 1152915.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - pass, 12 runs, 4.9 s of simulation in sign-off's count (40.9 s with the build),
       ``bench_codes_per_cycle_marked`` 1
   * - mutants
     - pass, 28 of 30 over all modules and 18 of 20 in control logic (13 drawn mutants set aside
       by rule and drawn again)
   * - coverage (run eco-cov-1, ``--only coverage`` on the same design file)
     - pass, 99.1% of lines (1,815 of 1,832) and 98.0% of branches (788 of 804). The 12 lines and
       6 branches that the change adds are all reached, and the points not reached are the
       frozen partition's.

The four survivors are the frozen partition's four (above). No mutant of this draw fell in the
stop's two registers or their logic, so the draw says nothing about the stop itself. The damaged
copies above stand for that. The mutant step's two proof processes took about 4 GB each for
about five minutes.

Resend holes at the top
~~~~~~~~~~~~~~~~~~~~~~~

``eco/30-bench.patch`` also gives ``feed_merger_tb`` a check of the stop on every connection and
one more run, ``book_holes``. ``make eco-sim-feed_merger`` writes that run's vectors with the
patched model from ``tests/cases/eco/feed_merger/`` (also written by
``tests/cases/gen_hole_cases.py``), builds the patched top bench in Verilator and plays the 12
runs of the changed revision's design file (``build/eco/designs/feed_merger.json``) and then
``book_holes``, each judged as in ``make sim``. A mark changes no byte, so every run compares the
egress with the model's vectors as before.

The partition bench sees a stop in ``CODES`` reads at its own CSR port. At the top those reads
cross the AXI4-Lite bridge, and each beat passes the skid register of ``fm_ingress_slice`` before
the partition's port, so neither the read nor the stop can be placed to the cycle from our pins.
The top bench therefore reads each partition's port inside the top (``in_tvalid``, ``in_tready``
and ``in_tuser`` of connection k, and ``partition_rst_n``) and the decode enable of its loop
(``u_inflate<k>.u_front.decode_enable``). It keeps each stop as the partition bench does, from
t + 2 to u + 1 with t and u counted at the partition's port, and a partition reset ends it.
Sign-off's bench must not reach inside ``dut``, and it also runs on netlists where these names are
gone. The probes are therefore built only with the define ``HOLE_STOP_PROBES``, which ``make
eco-sim-feed_merger`` gives Verilator. Without it the bench reads nothing inside ``dut`` and
``book_holes`` fails with a line that names the define.

.. list-table::
   :header-rows: 1

   * - Check
     - Fails on
   * - No decode enable in any cycle of a stop, on every connection and in every run
     - Decode that goes on during a stop, or a stop that starts late
   * - No two marked beats in a row at a partition's port
     - Vectors that break the offload engine's rule
   * - In ``book_holes``, at least one stop on connection 0 and one on connection 1 after which
       decode runs in the first cycle allowed (u + 2)
     - Marks that find the decoder with no code to hold, where the first check proves nothing
   * - In ``book_holes``, at least one cycle in which connections 0 and 1 are both stopped
     - Vectors that have lost the close pairs of marks

Connections 0 and 1 of ``book_holes`` carry updates of two instruments of book 0 (A and B), each
sent on both connections 1,200 cycles apart (``PARTNER_DELAY`` of the top's cases) and compressed
as one fixed block: literal price levels, then copies of them. Before most marks three beats come
back to back, so that the decoder still has codes of earlier beats in hand when the stop starts.
Connections 2 and 3 carry 26 unmarked updates of three instruments of book 1 over the whole run.
Cycles are offer cycles at our pins from the start of the streams.

.. list-table::
   :header-rows: 1

   * - Connection
     - Cycle
     - Marked beat
     - Idle cycles after it
   * - 0
     - 1,341
     - 300 literals into A's first update
     - 150
   * - 1
     - 3,005
     - The partner copy of that update, at its fourth copy of 258 bytes
     - 200
   * - 0
     - 6,117
     - 12 copies of one level into A's second update
     - 120
   * - 1
     - 6,119
     - 400 literals into B's first update
     - 100
   * - 0
     - 9,344
     - The partner copy of B's update, 490 literals in, with the beats paced so that the decoder
       waits for the marked beat's bits
     - 120
   * - 0
     - 11,942
     - 200 literals into an update of A that leaves a gap and parks
     - 120
   * - 1
     - 13,064
     - 150 literals into the update that fills the gap and releases the parked one
     - 120
   * - 0
     - 20,038
     - The last beat of A's fourth update
     - 60, then a ping
   * - 1
     - 20,040
     - The last beat of B's second update
     - 60, then a ping

The model gives 42 message descriptors (18 applied, 19 stale, 2 parked, 1 duplicate and 2 pings)
and 2 releases. Its ordering windows come from the offer times, which hold the idle cycles after
each mark, but not the decode that a stop holds back. The holes are at most 200 cycles, against
the 1,200 between the two copies of an update, and the model's order check passed 31 pairs.

Run eco-bench-top-1 is ``make eco-sim-feed_merger`` at commit 51dda99, from an empty
``build/eco``, beside a sign-off run on the same machine (record ``runs/eco-bench-top-1.rst``).
The bench took 133 s to build on 4 threads, and the whole target 283 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Seconds
     - Figures and counts
   * - The 12 runs of the top's design file
     - pass
     - 114.6 together
     - ``descriptor_latency_cycles`` 19, as on the frozen RTL
   * - ``book_holes``
     - pass
     - 5.91
     - 1,489 ingress and 458 egress beats. 5 stops on connection 0 and 4 on connection 1, after
       every one of which decode ran at u + 2. Connections 0 and 1 stopped together for 160
       cycles. No ingress lag, 37 descriptors checked for order across tids.

``make eco-bench-selftest-feed_merger`` builds four damaged copies and fails unless
``book_holes`` fails on each. The first three passed at the same commit in 384 s, and all four at
commit 276c781 in 508 s (run selftest-top-2), where each copy first failed in cycle 2566. The
table's cycle 2564 comes from the first run.

.. list-table::
   :header-rows: 1

   * - Copy
     - ``book_holes``
   * - The frozen RTL, which ignores ``tuser[1]``
     - ``connection 0: decode in cycle 2564, inside the resend-hole stop from cycle 2564``, and
       nine more cycles of that stop, which end the run
   * - The patched RTL with ``decode_enable`` no longer gated by ``hole_stop``
     - The same
   * - The patched RTL with ``hole_stop`` taken through one more register, so that the stop
       starts and ends a cycle late
     - Decode in the first cycle of 8 of the 9 stops. The ninth is the one where the decoder
       waits for the marked beat's bits. No stop is followed by decode at u + 2, so the run-level
       check fails as well.
   * - The patched RTL with ``rst_n`` inverted in the reset of ``hole_stop`` (run
       selftest-top-2, at commit 276c781)
     - ``connection 0: decode in cycle 2566, inside the resend-hole stop from cycle 2566``

By hand, the patched top bench built without ``HOLE_STOP_PROBES``, as sign-off builds it, passed
``control`` and failed ``book_holes`` on the missing define. Its preprocessed text has no
reference inside ``dut``, and with the define it has five.

Sign-off's mutant check of the changed top (signoff-top-eco-1, and topmut-eco-2 on the bench of
topmut-1) keeps one control mutant alive that only ``book_holes`` reaches: ``rst_n`` inverted in
the reset of ``hole_stop`` in ``decode_loop`` (``u_inflate2``). The stop is then cleared in every
cycle out of reset, so decode goes on through every hole, as in the copy whose decode enable
ignores the stop. ``make eco-bench-selftest-feed_merger`` builds this mutant as a fourth copy,
``reset_inverted``, and ``book_holes`` fails on it (run selftest-top-2). Sign-off does not play
``book_holes`` (below), so its count keeps the mutant as a survivor.

Not checked in the changed revision:

* ``book_holes`` in sign-off. The changed top's design file keeps its 12 runs, the most that
  sign-off's bench takes, and sign-off would refuse the probes.
* ``book_holes`` on a netlist, where the probes' names are gone.
* At the top, a reset inside a stop and marks while the egress holds ``tready`` low.
* Where each stop lands inside the partition, beyond the trace above.
* A stop that ends later than cycle u + 1. It costs a cycle or so a stop, which shows only in
  ``codes_per_cycle_marked`` and does not take it below 0.99.
* ``rst_n`` clearing the stop. A stop that a reset left set is ended by the next beat on offer, so
  at the ports it looks the same.
* The copy exit of a marked last beat (:doc:`interface`, Resend holes) was compared by hand with
  the unmarked run on one message, 298 cycles later for u - t = 301. ``tests/unit/latency`` does
  not measure it.
* Unknown values, other than in the simulator's four-state runs by hand, which passed.

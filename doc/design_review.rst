Design review findings
======================

Every fault found in the plan before design work, with its fix and the run that covers it. Bench
runs are named as ``bench:run``. A run marked planned has not passed yet. A run marked
passing passed in Verilator at commit 8bc670b (``signoff run --only lock,design,bench``). The fixes are described
in :doc:`specification`.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 36 10 28 22

   * - #
     - Finding and failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The egress served one message at a time. A TCP loss mid-message on connection 0 (about
       117,000 cycles until the resend) held all four connections, the partner included. A
       message left without an end by ``tuser[0]`` or a decode error locked the egress, and only
       32 of the 64 bytes per cycle could be used.
     - serious
     - Beat-by-beat interleaving on ``tid``, each descriptor after its message on the same
       ``tid``. A message that cannot finish is closed by an abort trailer and gets verdict 5.
     - passing: ``feed_merger_tb:stall``, ``feed_merger_tb:workload``,
       ``inflate_tb:newconn``, ``inflate_tb:malformed``
   * - R2
     - A four-way cuckoo table with one entry per slot leaves about 18.6 of 1,024 slots
       unreachable, and placed only 993 to 1,014 of 1,024 random names.
     - serious
     - Perfect hash with a displacement table written by the host.
     - passing: ``feed_merger_tb:names1024``
   * - R3
     - The snapshot arrives after the spanning update (updates [1026,1040] at 200 ms, S = 1030
       taken at 150 ms and seen at 240 ms). [1041,1055] parks as a gap, times out, and the
       instrument never synchronizes.
     - serious
     - An armed instrument parks without a deadline. Writing S discards, trims and releases
       the parked updates. A full park buffer resynchronizes.
     - ``make model`` (book_messages), passing; ``feed_merger_tb:snapshot_race`` and
       ``feed_merger_tb:park_full_timeout`` passing
   * - R4
     - Host table writes race the sequencer's read-modify-write. A write of S = 5000 between the
       read of L = 1040 and the write of L = 1050 is lost. A move copies a stale L, and park
       records keep the old slot.
     - serious
     - Host operations run in the sequencer's pipeline with the same forwarding. A move is
       refused while its bucket has park records.
     - ``make model`` (sequencer_pipeline), passing; ``feed_merger_tb:hostops`` passing
   * - R5
     - Ping, pong and close frames were skipped, so no pong went back and the venue closed
       every connection.
     - serious
     - Control frames reach the egress as control messages with verdict 7.
     - passing: ``inflate_tb:control``, ``feed_merger_tb:control``
   * - R6
     - The resend-hole stop followed the level of ``tuser[1]``. A marked beat waiting with
       ``tready`` low stops decode, and ``tready`` never rises.
     - serious
     - The mark counts only on an accepted beat, and ``tready`` never waits on the stop.
     - passing on the changed revision (eco-bench-1): ``inflate_tb:holes_workload``, whose
       marked beats wait with ``tready`` low while the ingress waits on the decoder. The run
       fails on a stop that follows the level of ``tuser[1]`` (``make eco-bench-selftest``)
   * - R7
     - No rule between ``axil_rst_n`` and ``rst_n``. ``rst_n`` alone mid-read hangs the host bus,
       the slave accepts while the logic behind it is in reset, and ``axil_rst_n`` alone lets a
       stale response reach the next read.
     - serious
     - Ready signals low while either reset is asserted, SLVERR for a transfer cut by
       ``rst_n``, CSR tags that drop a response to a cleared request.
     - passing: ``feed_merger_tb:resets``, ``inflate_tb:reset``
   * - R8
     - The west-arm partitions sat flush against the notch, where the top has only M7 over them,
       so the 231 ingress ports of ``u_inflate0`` to ``u_inflate2`` had no room for port buffers.
     - serious
     - Plain channels of at most 12 um along both inner edges of the notch and east of
       ``u_inflate3``.
     - passing: the floorplan check script (``make check-floorplan``, route-3) finds the cell
       that each of the 304 ingress ports drives in the channel beside its partition, and fails
       when one is moved to the bay (its self-test). The top's sign-off ``electrical`` check,
       which judges the port buffers, was not reached in signoff-top-1
   * - R9
     - A long copy at a word distance of 1 or 2 modulo 8 (288 bytes, say) meets the write's bank
       every cycle and runs at half rate.
     - minor
     - Completed words wait in slots for a bank that no read needs.
     - passing: ``inflate_tb:copies``, ``inflate_tb:workload_copies`` (31.1 bytes a cycle at
       a width of 32)
   * - R10
     - The sizes are placed cells. The 10,420 fakeram inputs need hold buffers, so a netlist of
       65,000 cells places 11 to 18% larger.
     - minor
     - ``COPY_BYTES`` is set against the placed count.
     - first synthesis and placement counts in runs/ (place-1, place-2)
   * - R11
     - The L's third ignored the channels. With 12 um channels the notch was 34.5% of the box.
     - minor
     - Outline derived with every channel as a term, south arm solved for exactly a third.
     - the floorplan check script, passing at place-3 (notch 0.3333 of the box)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 10 28 22

   * - #
     - Finding and failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Two names with equal ``h1`` and equal 10-bit ``h2`` share a slot under any displacement.
       A set of 1,024 names has about 2.0 such pairs, so about 86% of full sets cannot be placed,
       while sets of 100 names nearly always pass.
     - serious
     - A 2-bit ``h2`` function select in each displacement entry (12-bit entries, four
       functions). The driver's search is run on many random sets of 1,024 names.
     - passing: ``feed_merger_tb:names1024``; the driver's search placed 100 of 100 random
       sets of 1,024 names (model/driver.py), and the unit bench's search 90 of 100
   * - S2
     - After a decode error at byte 100 of 400, the next message was inflated against a history
       missing 300 bytes, applied with wrong values, and the partner's correct copy discarded as
       stale. A mid-traffic ``rst_n`` parsed the middle of a frame as a header.
     - serious
     - After an error or ``rst_n`` the partition discards ingress (``tready`` high) until a beat
       with ``tuser[0]``, shown in STATUS bit 2 and in the abort trailer.
     - passing: ``inflate_tb:malformed``, ``inflate_tb:reset``, ``inflate_tb:newconn``
   * - S3
     - Waiting instruments fill the park buffer after start (128 distinct updates on two
       connections fill 256 records). Instrument A's updates then resync, its snapshot leaves a
       gap that no connection fills, and a synchronized instrument with a short gap is also
       resynchronized.
     - serious
     - Only armed instruments park for a snapshot, at most ``PARK_SNAPSHOT_LIMIT`` records per
       book. The partner's duplicate of a parked update is discarded (verdict 8).
     - ``make model`` (book_messages), passing; ``feed_merger_tb:park_full_timeout`` and
       ``feed_merger_tb:snapshot_race`` passing
   * - S4
     - With the stop cleared by an accepted unmarked beat, a marked beat that takes the input
       buffer's last entry stops decode, the buffer never drains, and the unmarked beat is
       never accepted.
     - serious
     - The stop is cleared when an unmarked beat is offered, whatever ``tready`` is. The offload
       engine marks one beat per hole and never two consecutive beats. This belongs to the
       change after netlist freeze.
     - passing on the changed revision (eco-bench-1): ``inflate_tb:holes_workload``, in which 13
       marked beats take the input buffer's last entry, and ``inflate_tb:holes``. Both runs fail
       on a stop cleared by an accepted beat (``make eco-bench-selftest``)
   * - S5
     - The key ignored the book. ``btcusdt@depth`` on both books shared one entry, so book 1's
       update 5001 to 5010 was discarded as stale against book 0's L = 9000.
     - serious
     - The book is in both hashes, the state word and the tag compare, and the driver checks
       duplicates per book.
     - passing: ``feed_merger_tb:books``

Protocol model cases
--------------------

Each counterexample of the protocol models is a test for the benches. The sequences use the
models' small identifiers, and a bench may scale them.

.. list-table::
   :header-rows: 1
   :widths: 4 50 24 22

   * - #
     - Sequence
     - Expected outcome
     - Covered by
   * - M1
     - Instrument of book 0 synchronized with the snapshot S = 0. Connection 0 delivers [1,2],
       then connection 1 delivers [1,2]. In a second case connection 1 delivers [3,4] first
       (parked), then connection 0 delivers [1,2].
     - Descriptors leave in sequencer order across ``tid``: apply before stale, apply before
       release.
     - ``make model``, passing; the shell's unit bench (tb_egress) checks the order across
       ``tid``. Every run of ``feed_merger_tb`` checks the order per instrument at the egress
       (``feed_merger_tb:workload`` and the rest), and ``feed_merger_tb:races`` plays both cases on
       book 1, passing
   * - M2
     - Synchronized with S = 0, [1,2] applied on connection 0 while the egress is held. The host
       removes, inserts and arms the instrument, then writes S = 2, and the egress is released.
     - The host receives the old apply of [1,2] after its snapshot and must ignore it.
     - ``make model``, passing; ``feed_merger_tb:races``, passing, with ``m_axis_dma_tready``
       held low over the host's four operations
   * - M3
     - Name A synchronized at L = 0 in slot s. A message [1,1] of A and, in the next cycle, a
       message of an unregistered name whose slot is also s. Then REMOVE of A and, in the next
       cycle, INSERT of a name whose slot is s.
     - A's L becomes 1 and stays 1. The INSERT succeeds (result 0).
     - ``make model``, passing; ``feed_merger_tb:races``, passing. The two messages leave
       their partitions in the same cycle. The INSERT follows the REMOVE as soon as the host's
       poll of ``OP_STATUS`` allows, not in the next cycle.
   * - M4
     - Two messages of one instrument exactly one cycle apart, then two on different slots of one
       bank one cycle apart.
     - Both verdicts as if run one at a time. The second is taken one cycle later.
     - ``make model``, passing; ``feed_merger_tb:races``, passing. The instrument's pair is a
       gapped and a stale update, because two gapped ones would leave park records in an order
       that the vectors cannot fix.
   * - M5
     - A message of instrument A that parks (a gap), and in the next cycle a MOVE of A's bucket.
     - The move returns result 3 and nothing moves.
     - ``make model``, passing; ``feed_merger_tb:races``, passing, with the move about 600
       cycles after the park, the closest that the vectors' ordering rule allows

Closure review
--------------

A read of the routed design at commit b9398bf (documents, constraints, flow and sign-off
configuration, with no flow run for the read) found the following, each with the run that
answers it.

.. list-table::
   :header-rows: 1
   :widths: 4 36 10 28 22

   * - #
     - Finding and failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The descriptor latency was taken over uncompressed and control messages only. Book 0,
       instrument X SYNCED at L = 1000 with [1011,1020], [1021,1030] and [1031,1040] parked from
       connection 0; connection 1 delivers a compressed [1031,1040] and a compressed [1041,1050].
       Each park record that a verdict reads costs four cycles, so these take 37 to 38 and 41
       cycles, a gap that walks 255 records takes 1,049, and a compressed message that reads no
       record takes 24 to 26.
     - serious
     - The figure is now exact for compressed messages and taken over every verdict and walk depth.
       Both changes are built after netlist freeze (:doc:`specification`, Descriptor latency). The
       partition ends a compressed message at the header of the stored block that its restored
       tail completes, and each park record has a home row, read beside the table words, so that
       no verdict reads more than one record. Every message now takes 18 to 19 cycles at every
       walk depth, compressed or not.
     - ``feed_merger_tb:workload``, run latency-3 (19 cycles against 24; 1,049 in latency-1,
       25 in latency-2 with the top's change alone)
   * - C2
     - One ``make signoff`` does not end within a session: the top's whole run took 3 h 23 min and
       the partition's 63 minutes, and with the second revision the four runs take about 9.5 hours
       one after another.
     - serious
     - Each step of ``make signoff`` now records its duration and its process tree's peak memory
       (``scripts/memory_trace.py``). The fill list is an input of detailed routing alone. The
       measured peaks allow no two whole runs side by side but in the top's last hour (see the
       runs' record signoff-top-6), so the 6 hours are not met. The bench's time follows C1.
     - not met: signoff-top-6 and signoff-inflate-3
   * - C3
     - The sizes stood against the plan without a reason per unit: 86,947 placed cells per
       partition against about 65,000, and 73,713 synthesized top cells against about 27,000.
     - minor
     - A table of synthesized cells per unit at both levels, with the reason for each unit that
       is over, and the block's row in the README (:doc:`specification`, Sizes against the plan).
     - run units-1
   * - C4
     - The sign-off run counts 11 exceptions over 10,972 of 186,447 endpoints, and the documents
       gave neither the count of each nor its proof.
     - minor
     - Each exception's endpoints per mode and its reason (``doc/constraints.rst``, Exceptions).
       The false paths to ``scan_out`` and the flow mode's multicycle paths on the test pins have
       neither a proof nor an assertion, and are listed.
     - run exc-1; the scan inputs' proof seen to fail on a damaged copy, run scan-selftest-1
   * - C5
     - Make targets outside ``tools/`` carried a tool's name, and the equivalence self-test's
       ``first`` case ended undecided.
     - minor
     - Neutral target names defined in ``tools/``. The ``first`` case is decided since the reset
       change, and a case two registers from an output was added.
     - run equiv-1, 3 of 3 cases found not equivalent
   * - C6
     - The runs' records had grown to 1,230 lines in one file.
     - minor
     - One file a record, with the table in ``runs/README.rst``.
     - checked line for line when the file was split

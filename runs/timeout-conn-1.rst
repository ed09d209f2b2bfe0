timeout-conn-1: a park timeout's resync names its record's own connection
=========================================================================

A park timeout sends one resync descriptor (type 4) on ``tid`` = 2 x book with the timed-out
record's fields (``doc/specification.rst``, Verdicts). The egress took every descriptor's ``tid``
from its bits 9:8, so the sequencer's timeout check wrote ``{book, 0}`` into the connection field
to steer the resync. A record parked from connection 1 then gave a resync with connection 0 and
the record's sequence number. That names connection 0's message of that number, or connection 0's
copy of the same range while that copy is still parked. The reference model made the same
substitution, so the vectors expected it and the top's bench passed.

The sequencer's event now carries a ``tid`` of its own (``dsc_tid`` beside the beat), and the
descriptor buffer keeps it with each of its two entries and requests the egress with it. A
timeout's resync gets ``tid`` ``{book, 0}`` and keeps the record's connection. No other descriptor
used its connection field to steer: message descriptors (the park-full resync among them),
releases and drops, and the walks after a timeout, REMOVE and SNAPSHOT all name their own
connection, which is their ``tid``. The model now gives the resync the record's fields unchanged
on ``tid`` 2 x book. The merger's unit bench had the old field among its expectations and now
also checks ``dsc_tid`` of every descriptor.

With the model mended, ``park_full_timeout`` already timed out two records from connection 1
(sequence numbers 17 and 19). We added book 1's tfusdt, snapshotted at L = 100, with [103,104]
and [106,109] from connection 3, which park and time out, so that the book bit of the ``tid``
is exercised as well. The new traffic lies inside the run's old span, and the other streams are
unchanged. On the RTL before the mend (commit 49d3b2f) the simulator gives::

   BENCH FAIL egress: tid 0 events: descriptor 139: connection 0 (expected 1);
   BENCH FAIL egress: tid 0 events: descriptor 143: connection 0 (expected 1);
   BENCH FAIL egress: tid 2 events: descriptor 11: connection 2 (expected 3);
   BENCH FAIL 3 errors in run park_full_timeout

and after it (commit 6b46876)::

   run park_full_timeout on park_full_timeout: 5796 ingress beats, 1395 egress beats, 748 script lines
   descriptors checked for sequencer order across tids: 430
   BENCH PASS

.. list-table::
   :header-rows: 1

   * - Check
     - Before the mend
     - After the mend
   * - ``+test=park_full_timeout``, the simulator
     - FAIL, 3 errors (49d3b2f)
     - PASS
   * - ``make sim-feed_merger``
     - not run
     - 12 of 12, ``descriptor_latency_cycles`` 19
   * - ``signoff run signoff/feed_merger.toml --only bench -j 2``
     - not run
     - PASS, 16 of 16, the runs 60 s in all (``park_full_timeout`` 5.9 s)
   * - ``make eco-src``, ``make eco-sim-feed_merger``
     - not run
     - patches apply; 13 of 13, 92.1 s of runs in Verilator
   * - ``make model-test``
     - ``test_timeout`` fails on the old model with (4, 0, 0, 105)
     - 121 passed
   * - ``tests/unit/merger/run.sh merger_core placement``
     - expected the old field
     - PASS, PASS
   * - Synthesis of the top: registers, cells, slack by its estimate
     - 29,874, 75,289, 3 ps
     - 29,880, 75,542, 3 ps
   * - ``park_full_timeout``: simulated time, and wall time of sign-off's bench binary (four
       runs each, old and new vectors in turn)
     - 55.29 us, 5.3 to 9.0 s
     - 55.17 us, 5.6 to 8.9 s

The six registers are ``r5_ev.tid``, ``head_tid`` and ``spare_tid``. Each stands beside a register
of the same path, and the egress request still decodes a 2-bit register, so no path is longer. The
other 247 of the 253 added cells carry no unit's name in the netlist. The change adds only two
2-bit selects, and synthesis gives the same netlist again on a second run, so we take most of them
to be the unchanged logic mapped differently. We timed the old vectors on the mended RTL, where
they fail with 2 errors (the resyncs of connection 1) and end at the same point. Other jobs shared
the machine, so the wall times spread by 3 s, and no added time shows in them. The new traffic adds
no simulated time because it ends before the run's last host steps.

What went unchecked: the routed layouts (route-8 and the changed revision's top on it) and their
sign-off figures are of the RTL before the mend, so the routed top is no longer equal to the RTL,
and slack, scan chains, gate-level runs and the mutant and coverage checks have not seen the new
registers. The unit table of ``doc/specification.rst`` (run units-1) still gives the event register
as 572 bits, now 574.

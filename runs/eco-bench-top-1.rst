eco-bench-top-1: the changed top's bench with resend holes on both connections of book 0
=========================================================================================

At commit 51dda99, from an empty ``build/eco`` and one after another, we ran ``make
eco-sim-feed_merger``, ``make eco-bench-selftest-feed_merger``, ``make eco-sim-inflate`` and
``make eco-bench-selftest``, each with 4 jobs, while a sign-off run of the main build used the
rest of the machine. All four passed. The new run, ``book_holes``, plays nine marks on
connections 0 and 1 of book 0 (in literals, in long and short copies, on last beats, and twice a
mark on each connection two cycles apart) while book 1 carries unmarked traffic. The bench checks
the stop at each partition's own port and decode enable, through probes that only this make
target builds (``doc/verification.rst``, Resend holes at the top).

The top's summary, every run on the patched RTL and bench::

    pass +test=workload                            19.38 s FIGURE descriptor_latency_cycles 19
    pass +test=long_message                        22.25 s
    pass +test=book_holes                           5.91 s
    total 120.512073456 s

and from the log of ``book_holes``::

    connection 0: 5 resend-hole stops, 5 of them with decode resuming in their first cycle after
    connection 1: 4 resend-hole stops, 4 of them with decode resuming in their first cycle after
    connections 0 and 1 stopped together for 160 cycles
    ingress lag behind the gaps' schedule, worst per connection: 0 0 0 0 cycles
    BENCH PASS

The other ten runs of the top passed as well, in 1.98 to 16.04 s each. The partition's 12 runs
passed with ``codes_per_cycle`` 1.0000 and ``codes_per_cycle_marked`` 1.0000, and its four damaged
copies failed on the same checks as in eco-bench-1. On the frozen copy the counts now read
``CODES rose from 786 to 802`` (``holes``) and ``from 3785 to 3801`` (``holes_workload``), against
780 to 796 and 3789 to 3805 in eco-bench-1, which ran on the RTL before the latency changes.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Wall time
   * - ``make eco-sim-feed_merger``
     - pass, 13 of 13 runs (bench built in 133 s, runs 120.5 s, ``book_holes`` 5.91 s)
     - 283 s
   * - ``make eco-bench-selftest-feed_merger``
     - pass, ``book_holes`` fails on each of the three copies
     - 384 s
   * - ``make eco-sim-inflate``
     - pass, 12 of 12 runs (13.3 s of runs)
     - 69 s
   * - ``make eco-bench-selftest``
     - pass, the marked runs fail on each of the four copies
     - 138 s

``book_holes`` on the patched RTL and on the damaged copies of the self-test:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``book_holes``
   * - Patched
     - pass, decode at u + 2 after all 9 stops
   * - Frozen
     - ``BENCH FAIL connection 0: decode in cycle 2564, inside the resend-hole stop from cycle
       2564``, then nine more cycles of that stop
   * - Patched, ``decode_enable`` not gated by ``hole_stop``
     - the same
   * - Patched, ``hole_stop`` one cycle late
     - decode in the first cycle of 8 of the 9 stops, and ``no stop on connection 0 or 1 held
       codes ready to decode``

By hand, the same bench built without ``HOLE_STOP_PROBES`` passed ``control`` and failed
``book_holes`` with ``the resend-hole run needs the bench built with HOLE_STOP_PROBES``.

Left unchecked: ``book_holes`` is not in the changed top's design file, which keeps the 12 runs
that sign-off's bench allows, and its probes reach inside ``dut``, which sign-off refuses, so no
sign-off run and no gate-level run covers it. The merger model's windows do not count the decode
that a stop holds back, which is safe here only because the holes (at most 200 cycles) are short
beside the 1,200 cycles between the two copies of an update. No reset falls inside a stop at the
top, and the egress never holds ``tready`` low in this run.

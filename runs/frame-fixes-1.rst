frame-fixes-1: three framing faults of the frame unwrapper
===========================================================

Three faults of ``rtl/inflate/frame_unwrap.sv`` were mended at commits c07cab6, 8fcf460 and
b4f1abe, the first two in the model as well. Each commit adds its cases to a run the partition's
bench already has (``malformed``, ``control``, ``fragments_masked``), so the bench keeps its ten
runs. Every test below was run first on the RTL of the commit before, with the new vectors, and
then on the mended RTL, in the simulator with the command of ``make sim-inflate``.

RSV1 on a control frame or a continuation (c07cab6). The header check tested RSV2, RSV3 and the
opcodes, and RSV1 only as the compressed bit of a first data frame, so a ping with RSV1 was
delivered and a continuation with RSV1 completed its message. RFC 7692 (section 6.1) makes both
a failure of the connection. ``header_error`` now holds ``header_rsv1 && !header_data``, which
covers continuations because ``header_data`` is opcodes 1 and 2 only.

A second control frame inside a fragmented message (8fcf460). ``header_error`` held
``header_control && message_open && hold_active``, because the hold buffer keeps one frame, so a
legal second ping aborted the message with flags 0x101 and discarded the connection. Now a later
ping or close replaces a held ping or pong and any other later frame is dropped, which gives the
host the close if one came, else the latest ping, else the first pong. The decision is taken at
the header, and one new register, ``hold_write``, keeps a dropped frame out of the words.

A 10- or 14-byte header that ends in a third beat (b4f1abe). A header is parsed only once it is
all in the buffer, and ``tready`` needed at most 8 bytes held in a 16-byte buffer, so with 9 to 13
bytes of a short header neither side moved, for good. Between payloads a beat is now taken with
up to 13 bytes held, and the buffer has 21 bytes. ``tready`` still comes from ``buffer_count`` and
``in_payload`` alone. Only 64-bit lengths make such headers, so the cases need frames of 65,536
bytes.

.. list-table::
   :header-rows: 1

   * - Test
     - RTL of the commit before
     - Mended RTL
   * - ``malformed``
     - ``BENCH FAIL link: trailer 630 flags 0202, expected 0101`` (the ping with RSV1 delivered)
     - pass
   * - ``control``
     - ``BENCH FAIL link: beat 80 kind 1, expected 0`` (abort trailer at the second ping)
     - pass
   * - The three control messages alone, vectors of their own
     - each ``BENCH FAIL link: beat 0 kind 1, expected 0``
     - each pass
   * - ``fragments_masked``
     - ``BENCH FAIL no transfer on any port for 20000 cycles`` (first 65,536-byte frame)
     - pass
   * - ``make sim-inflate``
     - 
     - 10 of 10 pass
   * - ``make model-test``
     - 
     - 121 passed in 127 s
   * - ``make eco-sim-inflate`` (after ``make eco-src``)
     - 
     - 12 of 12 pass, 8.39 s of runs (8.13 s on the RTL before)
   * - ``make sim-feed_merger``, ``make eco-sim-feed_merger``
     - 
     - 12 of 12 and 13 of 13 pass

A bench run stops its comparison at the first fault, so the ten long frames were also played one
at a time through ``frame_unwrap`` alone, in a small Verilator harness kept outside the
repository, against an item reader of our own. On the RTL before, all ten hang, holding 9 to 13
bytes. The same harness swept 13,460 cases: headers of 2, 4, 6, 8, 10 and 14 bytes after frames
that start them at each byte of a beat, the first two segments cut at every pair of sizes from 1
to 16 bytes, random segments of 1 to 24 bytes with idle cycles and an item queue that refuses 30
or 70% of cycles, the control bursts and RSV1 cases::

    RTL before:  cases 13460: {'pass': 11455, 'hang': 1889, 'mismatch': 116}; largest buffer count 16
    mended RTL:  cases 13460: {'pass': 13460}; largest buffer count 21

Every hang was a 10- or 14-byte header and every mismatch a control burst or an RSV1 case.

Simulated length of the partition's bench, in cycles of 0.851 ns:

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``fragments_masked``
     - 12,946
     - 95,021 (+69.8 us)
   * - ``control``
     - 2,115
     - 2,550
   * - ``malformed``
     - 7,543
     - 7,953
   * - All ten runs
     - 575,543 (489.8 us)
     - 658,458 (560.3 us)

The other runs move by one or two cycles, as a beat between payloads may now come a cycle
earlier. The blocks run still times its 25 trailers, ``codes_per_cycle`` is 1.0000 and
``copy_bytes_per_cycle`` 16.0000. In Verilator ``fragments_masked`` takes 1.38 s against 0.19 s.

Size, from the flow's synthesis script (with two path reports added) on the RTL of b4f1abe and
of 92a78dc, the commit before the three, once flat and once with every module kept as ``make
unit-cells`` does:

.. list-table::
   :header-rows: 1

   * - Figure
     - 92a78dc
     - b4f1abe
   * - Partition, flat: cells, registers
     - 79,597, 16,060
     - 80,004, 16,101
   * - ``u_front.u_frame``, modules kept: cells, registers
     - 5,395, 1,363
     - 6,017, 1,404
   * - ``u_front.u_frame``, modules kept: area
     - 841.3 um2
     - 885.9 um2
   * - Synthesis estimate of the clock
     - met with 3 ps to spare
     - met with 4 ps to spare

The 41 registers are the buffer's 40 bits and ``hold_write``. No frame unwrapper path is among
the 12 latest of the estimate after the change; before it, ``rst_n`` to the buffer was one, with
6.0 ps to spare.

Left unchecked: no layout was run, so the partition's routed timing, the changed revision's ECO
(eco-3 was proven equal to the RTL before these changes) and the sign-off's coverage and mutant
checks are open until the partition is laid out again. The sweep harness is not part of the
project, and the top's vectors keep the partition's sets without the new cases, so the top's bench
plays the new RTL only on its old streams.

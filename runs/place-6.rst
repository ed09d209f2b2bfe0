place-6: both levels within the placed target
=============================================

Three changes brought the top within the target of -43 ps. The merger core compares a park
record with L in four registered 16-bit pieces and builds the displacement read from two decoded
halves of h1 in 16 registered parts (commit cee12db, -422.1 to -98.8 ps in a build of its own).
Each partition's reset crosses the bay in three registers, each held to a small region on the
line from the reset pin to the partition's ``rst_n`` pin by ``flow/feed_merger/stages.tcl``
(commit f54777e): the four reset paths now meet with +82 ps at worst. The park scanner's 48-bit
deadline compare is registered in two 24-bit halves (commit 8acffbf). The trailer-to-descriptor path
of the merger core stays at 6 cycles. What is left at the top::

    unit (start -> end)                                             paths   worst ps
    u_merger -> u_merger.g_bank[0]                                     18      -36.6
    u_merger -> u_merger                                              255      -27.1
    u_merger.u_park -> u_merger.u_park                                  2      -12.3

The TNS grew from -1,422 to -3,726 ps, mostly on the trailer input buffer (``r0_data``, about
-23 ps on 30 endpoints), which is the next thing to look at. The same make flow run gave the
same figures twice.

The paths from the ``rst_n`` port through the synchronizers' test-mode bypass (-108.6 ps to
``u_merger.u_regs``) exist only in the flow, which leaves ``test_mode`` free; in mission mode
sign-off holds it at 0 and the bypass is not timed.

exc-1: endpoints of each timing exception
=========================================

``make exception-endpoints -j2`` at commit 3f0ab67, with ``EXCEPTION_BUILD`` naming the route-7
build, on the routed netlists of both levels in every mode. Each OpenSTA session took about 30 s
and 0.7 GB. The top's three sign-off modes hold 11 exceptions, and their path exceptions
cover 10,972 endpoints when each one's count is added up over the modes. The partition's hold 4,
covering no path. All four figures equal those in ``runs/signoff.csv`` (for the top, those of
signoff-top-5). The top's whole sign-off that ran beside it (logged as signoff-top-6) ended its
exceptions check after 9,265 s with the same count for each of lines 107, 108, 114 and 115 in
each mode: 21, 21, 88 and 88 in func, 0 and 0 in shift, 5,289, 5,289, 88 and 88 in capture. The counts by line and mode are in ``doc/constraints.rst`` (Exceptions).

A first version listed the paths of each exception with ``find_timing_paths``. In the capture
mode it returned 7,938 of the 29,571 endpoints behind ``scan_en`` and 69 and 71 of the 88 scan
ports, although ``report_checks`` to one of the missing pins showed its path, so the script now
follows the timing graph from the start pins instead.

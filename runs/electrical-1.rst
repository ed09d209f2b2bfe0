electrical-1: the top's electrical check after the pending row's removal
========================================================================

``signoff run signoff/feed_merger.toml --only electrical -j 3 --out build/signoff/top-electrical``
at commit 608fb32 (the row removed) on route-7, 07:56 to 08:31, beside signoff-top-5's last
checks: **PASS electrical, 19 of 19** (SIGNOFF PARTIAL, since the other checks were left out).
``port_buffers``: 0 ports meet logic with no buffer between. Worst slew 0.2314 ns at SS (at most
0.32), worst load 14.02 fF at FF (at most 23.04), in each of func, shift and capture. With
signoff-top-5, every check of the top has passed on route-7, but not within one whole run.

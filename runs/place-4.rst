place-4 and place-5: reset distribution at the top
==================================================

place-3 also showed the single reset copy for the four ingress tready registers reaching
``u_ingress0`` across the die (-101 ps). Each ingress port now has its own reset synchronizer
(commit 0b6933e), and place-4 reached -302.0 ps, with the merger core's paths left and the
partition reset register's path to ``u_inflate0`` at the arm's tip at -175.5 ps.

place-5 tried three register stages for each partition's reset. It made that path worse, -529.2
ps: the placer kept the last register beside the merger and buffered about 700 um of wire to the
partition's pin. The change was not kept until the flow placed the stages (place-6).

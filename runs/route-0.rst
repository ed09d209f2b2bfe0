route-0: both levels routed
===========================

The first pass through the new stages (clock tree, global and detailed routing, final views) at
commit fa87977. The partition routed in 39 s of detailed routing with no marker, +30.0 ps at the
slow corner and +12.2 ps of hold at the fast corner on extracted parasitics.

Three attempts at the top came before it, none of them kept:

* The top's tree was first built on the abstract of the placed partition, whose clock pin carries
  the partition's whole ideal clock net. The tree reported
  ``Latency 3397.5 - 3952.5 ps, skew 555.0 ps, largest slew at a register 9461.7 ps``, and hold
  repair stopped at its buffer limit. The top is now built on the routed partition's abstract,
  whose clock pin is 2.3 fF.
* With that abstract, the tree of ``clk`` sat about 400 ps after the small tree of ``axil_clk``,
  and the register bridge missed setup by 115 ps after global routing. ``flow/clock.tcl`` now
  balances ``axil_clk`` at its root.
* The notch's ingress pins were centred on the notch edge, half outside the die: 2,373 router
  markers, all on those pins.

route-0 itself met the slow corner at the top (+2.3 ps) with no marker left by the router, but at
a price: 33,736 hold cells, and the routed top grew to 123,126 cells from 87,440 placed. Tracing
each hold cell to the pin it feeds showed that 27,000 of them sat on the scan inputs (``SI``) of
flops whose neighbours on the chain hang on another clock leaf. Delay cells at the root of
``axil_clk`` (``HB4xp67``) had also left it 47 ps early at the fast corner after global routing
(983 hold endpoints, 18,354 hold cells at that stage), because they scale between corners unlike
the tree.

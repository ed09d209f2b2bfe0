eco-4: the resend-hole ECO on the route-9 partition
===================================================

``make eco-inflate``, ``make equiv-layout-inflate-eco`` and ``make eco-feed_merger checks-eco`` on
route-9. The patches of ``eco/`` apply to today's RTL unchanged (the model's patch was written again
with new line numbers, run frame-fixes-1).

The first try, at 056ab5f, used the stage's rule of eco-3: move every gate that takes the loop's
``active`` straight from its QN to ``active``'s QN OR ``hole_stop``, and keep the loads behind the
inverter on ``active``. The stage found two such gates, ``_113525_`` (OR3x1) and ``_101674_``
(OR3x4), added 11 cells and 7 of hold repair and moved none. Its netlist failed the equivalence
check with the patched RTL: INCONCLUSIVE (exit 2) after 1,305 s, with the write enable of the first
symbol table and the gates in front of it (``_114181_``, an OR3 of the table builder's state)
among the points that differed (``tools/README.rst`` names the tool).

Walking the logic behind each load of ``active``'s QN on the routed base showed why. This
synthesis takes decode_control's check for a stream that ends inside a code straight from QN, so
the first try stopped that check too:

.. list-table::
   :header-rows: 1

   * - Load of ``active``'s QN
     - Registers its logic reaches
     - Serves
   * - ``_101674_/A`` (OR3x4)
     - 157 of ``u_front.u_loop`` (``active`` among them)
     - the decode enable
   * - ``_113525_/C`` (OR3x1)
     - 3 of ``u_front.u_control`` (its state and ``decode_error_pulse``)
     - the end check
   * - ``_086716_/A`` (inverter)
     - ``active`` itself
     - the hold

The stage now judges each load by the registers that its logic reaches (commit 102df78): a load
that reaches only decode_control's registers and ``active`` keeps ``active``, one that reaches any
other register moves, and one that reaches decode_control and other registers stops the stage::

    eco: decode enable pins on active's QN: _101674_/A (OR3x4_ASAP7_75t_SL), 156 registers
    eco: loads that keep active: _113525_/C (OR3x1_ASAP7_75t_R), 3 registers; _086716_/A (INVxp33_ASAP7_75t_R), 1 registers
    eco: cells added 18, moved 0, removed 0; 0 unrouted nets, 0 router markers

and the equivalence check of its routed netlist against the patched RTL gave EQUIVALENT (exit 0)
in 49.8 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-3 (route-8)
     - eco-4 (route-9)
   * - Cells added, moved
     - 11, 0
     - 18 (11 and 7 of hold repair), 0
   * - Slow setup, fast hold (flow's timing)
     - +38.2 ps, +12.3 ps
     - +22.8 ps, +10.3 ps
   * - Routed ECO netlist against the patched RTL
     - EQUIVALENT, 45.8 s
     - EQUIVALENT, 49.8 s
   * - Changed top: scan shift, four-state reset (``make checks-eco``)
     - 16 and 88 chains, 3 and 14 outputs
     - PASS: 16 and 88 chains; 3 and 14 outputs known
   * - Changed top: flat timing, func (slow setup, fast hold)
     - +2.6 ps, +7.2 ps
     - +2.2 ps, +7.8 ps

The rule still reads the netlist: a synthesis that forms the decode enable and the end check in
one gate would stop the stage, and only the equivalence check and the marked gate-level runs show
that a reading holds. The changed partition's whole sign-off (signoff-inflate-eco-2) then passed,
its gate-level marked runs among its checks.

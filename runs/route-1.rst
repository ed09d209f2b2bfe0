route-1: chains by clock leaf, the tree's own buffers for the balance
=====================================================================

Commit 6bd7b82 orders every chain by clock leaf after the tree is built, evens the tree out again
after global routing (``repair_clock_tree``: skew of ``clk`` from 100 to 66 ps on the first try),
and balances ``axil_clk`` with ``BUFx4_ASAP7_75t_L``. At the top the clock tree stage needed
3,802 hold cells in place of 12,384, and the routed top has 99,633 cells, +1.1 ps at the slow
corner. ``axil_clk`` still ends about 30 ps before ``clk`` at the fast corner, because the tree of
``clk`` holds 100 mm of wire, whose delay does not scale with the cells'. Hold repair covers that
on the bridge's paths.

The router's own checker (``drt::check_drc``) still found 616 faults, a short and an end-of-line
fault at each of the 308 notch pins, which ended flush with the notch. Pins two M4 pitches inside
the notch edge (route-2) leave none.

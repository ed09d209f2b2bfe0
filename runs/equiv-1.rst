equiv-1: the equivalence self-test on the frozen top
====================================================

``make synth-feed_merger`` at commit 806d402 and then ``make equiv-selftest`` at commit 4092443
(the same RTL and synthesis files), in a build folder of their own, beside a whole sign-off run.
Synthesis took 16.9 s and 0.7 GB at 4 threads, and its netlist is byte for byte the one in the
main build folder. The self-test swaps one ``AND2`` of that netlist for an ``OR2`` in each case,
and a case passes only when the check finds the two netlists not equivalent (exit 1). The check
ran at 3 threads with a budget of 900 s:

.. list-table::
   :header-rows: 1

   * - Case
     - Swapped cell
     - Result
     - Time
     - Memory
   * - ``near-output``
     - ``_077398_``, the bypass gate of the ``axil_rst_n`` synchronizer
     - not equivalent (exit 1), at ``s_axil_arready``
     - 208 s
     - 2.6 GB
   * - ``first``
     - the same cell
     - not equivalent (exit 1)
     - 206 s
     - 2.7 GB
   * - ``two-registers``
     - ``_080029_``, in the egress datapath, two registers from ``m_axis_dma_tdata``
     - not equivalent (exit 1), at ``m_axis_dma_tdata[0]``
     - 181 s
     - 2.4 GB

The self-test passed, in 639 s in all. It had failed before on its ``first`` case, which ended
with no answer (exit 2) after 746 s. That result came from the netlist before the reset change of
commit af852a9, whose bypass gate is now the first ``AND2`` in the file, so ``first`` and
``near-output`` swap the same cell. An earlier run of the two old cases at commit 98724aa gave
exit 1 on both as well (154 s and 173 s). The ``two-registers`` case was added at commit 4092443 so
that the self-test again needs a difference carried through registers.

Three trials ran the same job by hand on other cells:

.. list-table::
   :header-rows: 1

   * - Swapped cell
     - Registers to the nearest output
     - Threads
     - Result
     - Time
   * - ``_077458_``, the next ``AND2`` in the file
     - 4
     - 3
     - no answer (exit 2), budget used up, no relation between the registers found
     - 837 s
   * - ``_080029_``
     - 2
     - 2
     - not equivalent (exit 1), at ``m_axis_dma_tdata[0]``
     - 214 s
   * - ``_080888_``
     - 2
     - 2
     - not equivalent (exit 1), at ``s_axil_rvalid``
     - 208 s

In the ``_077458_`` trial the check saw the swapped cell's output differ in its simulation runs, but
no register took the difference, so that swap may change no output at all. It is therefore not a
case of the self-test. Whether it does change an output was not settled.

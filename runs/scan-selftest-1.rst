scan-selftest-1: the scan inputs' proof on a damaged copy
=========================================================

``make equiv-scan-selftest`` at commit e236bc7, with ``DB`` naming route-7's routed top. SE of
``u_egress.u_slice.m_axis_tkeep[0]``, the first flop of chain 75, was tied high in a copy of the
netlist, so that the flop takes ``scan_in[75]`` in every mode. With ``scan_en`` held at 0 the
check found the copy not equivalent to the RTL at ``m_axis_dma_tkeep[0]`` (exit 1, 209 s,
2.4 GB), and the target passed. The same damage was not tried on the partition.

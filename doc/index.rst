Saaremaa-FH feed merger
=======================

The feed merger inflates four WebSocket feeds with permessage-deflate compression and merges the
two instrument books that they carry, for the host DMA of a market-data NIC. It is built in ASAP7
at 1.175 GHz as a partition placed four times and a top.

.. toctree::
   :maxdepth: 2

   specification
   interface
   design_review
   verification
   model

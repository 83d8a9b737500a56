r06: soft blockages in the SRAM channels
========================================

Commit 3e57a6b put a soft placement blockage over each 70 um channel between the SRAMs of a pair, with the rest of the flow as in r05. The aim was to keep logic out of the channels, because in r05 nets from cells inside them detoured round the channel mouth (``Metal4`` cannot cross an SRAM). The run was stopped in the clock tree step, once the placement report had been read.

.. image:: r06_place.png
   :width: 600

The channels are empty, but global placement lost most of its filler area and ended congested, and the loop was spread along the east edge::

   r05  GPL-0076 Removing fillers, count: Before: 5474 ...   GPL-1005 Routability final weighted congestion: 1.1000
   r06  GPL-0076 Removing fillers, count: Before: 1832 ...   GPL-1005 Routability final weighted congestion: 1.8361
   r06  loop: 4530 cells, 50088 um2, bounding box (1204.8 37.8) to (1621.0 797.6) um, 416 x 760 um

.. list-table::
   :header-rows: 1

   * - Placement at slow, ideal clocks
     - r05
     - r06
   * - WNS, TNS
     - -0.321 ns, -4.178 ns
     - -4.749 ns, -1028.6 ns
   * - Loop slack
     - -0.007 ns
     - -4.163 ns
   * - Loop bounding box
     - 355 x 427 um
     - 416 x 760 um

The blockages were taken out again (commit 6c1a61d). The channel detours are now left to the repair on global routes, which sees them, and to the routed ECO. Not tried: a partial blockage with a density limit, or a blockage over the deep end of each channel only.

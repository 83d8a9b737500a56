Integration
===========

``xpic`` is a flat hard macro placed between the two per-polarization equalizers, which abut its west edge, and the demappers across the die to the east. It is configured over AXI4-Lite from the north.

Clocks
------

``clk`` (140 MHz) enters on the west edge and ``aclk`` (70 MHz) on the north edge. They need no phase or frequency relation to each other, and every crossing between them is inside the macro. The macro's timing assumes a setup uncertainty of 0.21 ns on ``clk`` and 0.43 ns on ``aclk`` and a hold uncertainty of 0.05 ns on both. In scan shift both clocks run at 25 MHz and in phase, because paths between them are timed at that period in shift.

Resets
------

``rst_n`` and ``aresetn`` are active low and asserted asynchronously, and each is released inside the macro through a synchronizer of its own clock. They can be asserted in any order and each can be asserted alone while the other domain runs. Hold each low for at least two cycles of its own clock with that clock running. The behaviour after each reset and the first accepting cycle of each port are given in :doc:`interface`, "Resets". ``test_mode`` must be 0 in functional operation, because it passes the reset ports straight to the registers.

Port timing
-----------

The budgets below are the requirements' Targets. The minimum external delay is 0 on every port.

.. list-table::
   :header-rows: 1
   :widths: 28 10 22 18 22

   * - Ports
     - Clock
     - External delay
     - Driver or load
     - Left inside the macro
   * - ``in_x_*``, ``in_y_*``
     - ``clk``
     - 2.9 ns input
     - ``sg13g2_buf_4``
     - 3.67 ns to the input register
   * - ``out_x_*``, ``out_y_*``
     - ``clk``
     - 3.6 ns output
     - 30 fF
     - 3.33 ns from the clock pin
   * - ``s_axi_*``, ``irq``
     - ``aclk``
     - 6.4 ns input and output
     - ``sg13g2_buf_4``, 10 fF
     - 7.45 ns
   * - ``rst_n``, ``aresetn``, ``scan_*``, ``test_mode``
     - own clock
     - 2.9 ns input, 3.6 ns output
     - ``sg13g2_buf_4``, 10 fF
     - as for the symbol ports
   * - every port in scan shift
     - 40 ns
     - 10 ns input and output
     - ``sg13g2_buf_4``, 10 fF
     -

Every output comes from a flip-flop, and the symbol inputs go to a flip-flop at the west edge with no logic in front of it. The symbol outputs carry one pair per cycle at most. ``out_x_valid`` and ``out_y_valid`` are equal and high for one cycle per pair, so a demapper needs no other qualifier.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - Pins
   * - West
     - ``clk``, ``rst_n``, ``in_x_*``, ``in_y_*``, at the deskew channel in the south-west
   * - East
     - ``out_x_*``, ``out_y_*``
   * - North
     - ``aclk``, ``aresetn``, ``s_axi_*``, ``irq``
   * - South
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``

Signal pins are on Metal5 or below. Chip routes may cross the macro only on TopMetal2.

Power
-----

The supply pins are the vertical TopMetal1 straps of VDD and VSS, which the chip grid contacts from TopMetal2. TopMetal2 stays with the chip. The macro's static IR drop is held within 3% of the supply on each rail, measured from these pins. The drop of the chip grid up to the pins adds to it, so the chip must budget its own share on top.

Scan
----

The macro has eight scan chains, 0 to 6 on ``clk`` and 7 on ``aclk``, between ``scan_in`` and ``scan_out``. Shift needs ``scan_en`` = 1 and ``test_mode`` = 1, and ``test_mode`` stays 1 through capture. The SRAMs are not in the chains and their BIST ports are tied inactive inside the macro.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content
   * - GDS
     - Layout of the macro, including the four SRAM macros by reference
   * - LEF
     - Outline, pins, TopMetal1 supply pins and obstructions of Metal1 to Metal5
   * - Netlist
     - Verilog netlist with scan chains and clock tree
   * - Liberty
     - Timing models at the slow (1.08 V, 125 C) and fast corners
   * - SPEF
     - Extracted parasitics of the routed macro
   * - SDC
     - Constraints of the modes ``func`` and ``shift``
   * - Loop report
     - Worst slack from the decision registers back to themselves, and the bounding box of the loop's cells

The views are built by the Makefile from the routed database.

Integration
===========

``xpic`` is a flat hard macro of 1652.64 x 1183.14 um on IHP SG13G2 with one supply domain (VDD and VSS). It is placed between the two per-polarization equalizers, which abut its west edge, and the demappers across the die to the east, and it is configured over AXI4-Lite from the north. The core sits 30.24 um inside the die on every side. The four SRAMs lie in the corners of the core, ``u_deskew_y`` and ``u_capture_y`` against the north edge in R0 and ``u_deskew_x`` and ``u_capture_x`` against the south edge in MX, each with its pin edge toward the logic band between the rows. The band is 848.72 um high and the gap between the two SRAMs of a row is 186.50 um wide. The specification's "Floorplan" section derives these sizes.

Pins
----

Every signal pin lies on the die edge and is 0.72 um deep and 0.2 um wide. Pins on the west and east edges are on Metal3 with a spacing of 0.84 um, and pins on the north and south edges are on Metal2 with a spacing of 0.96 um, which is two routing tracks in both cases. Coordinates are given from the lower left corner of the die, as y on the west and east edges and as x on the north and south edges.

The pin placement confines each group to a region of the fixed floorplan. The band runs from y = 167.21 to 1015.93 um with its centre line at 591.57 um, and the SRAM gaps run from x = 733.07 to 919.57 um. The regions keep 15 um from the SRAMs in the gaps and 20 um from the SRAM rows on the west and east edges.

.. list-table::
   :header-rows: 1
   :widths: 36 10 10 20 24

   * - Ports
     - Edge
     - Layer
     - Region (um)
     - Place
   * - ``in_y_*``
     - West
     - Metal3
     - y 611.57 to 995.93
     - upper half of the band
   * - ``clk``, ``rst_n``
     - West
     - Metal3
     - y 583.57 to 599.57
     - centre line
   * - ``in_x_*``
     - West
     - Metal3
     - y 187.21 to 571.57
     - lower half of the band
   * - ``out_y_*``
     - East
     - Metal3
     - y 601.57 to 995.93
     - upper half of the band
   * - ``out_x_*``
     - East
     - Metal3
     - y 187.21 to 581.57
     - lower half of the band
   * - ``aclk``, ``aresetn``, ``s_axi_*``, ``irq``
     - North
     - Metal2
     - x 748.07 to 904.57
     - gap between ``u_deskew_y`` and ``u_capture_y``
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - South
     - Metal2
     - x 748.07 to 904.57
     - gap between ``u_deskew_x`` and ``u_capture_x``

Within its region the pin placer orders the pins by the placed cells that they connect to. The order follows neither the bit index nor the bus, and it can change whenever the block is placed again, so the LEF of the hand-off is the reference for every pin position. The positions of run r14, the build of release 1.1, are listed under `Pin positions`_; they are those of run r11 (release 1.0).

Layers and obstructions
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 46 24

   * - Layer
     - Direction
     - Use in the block
     - Use by the chip
   * - Metal1
     - horizontal
     - Cell pins and supply rails
     - none
   * - Metal2, Metal4
     - vertical
     - Signals, pins on the north and south edges (Metal2)
     - none
   * - Metal3
     - horizontal
     - Signals, pins on the west and east edges
     - none
   * - Metal5
     - horizontal
     - Signals and supply straps. It is the only signal layer over the SRAMs, which block Metal1 to Metal4.
     - none
   * - TopMetal1
     - vertical
     - Supply straps, which are the supply pins
     - contacts to the supply pins
   * - TopMetal2
     - horizontal
     - not used
     - free over the whole block

The LEF obstructs every routing layer from Metal1 to TopMetal1 over the whole outline, less a spacing around each pin. Chip signals and supply straps can cross the block on TopMetal2 only.

Power
-----

The grid has Metal1 rails along the cell rows, horizontal Metal5 straps and vertical TopMetal1 straps. The TopMetal1 straps are the block's supply pins, and there is no ring and no supply pin on any other layer.

.. list-table::
   :header-rows: 1
   :widths: 22 10 30 38

   * - Straps
     - Width (um)
     - Pitch
     - Position
   * - Metal1 rails
     - 0.44
     - every cell row
     - along the rows of the band and the gaps
   * - Metal5
     - 1.0
     - 75.6 um per net, VDD and VSS 37.8 um apart
     - first strap 39.19 um above the core's south edge, across the band and in the gaps
   * - Metal5 over each SRAM
     - 2.2
     - 20 um per net, VDD and VSS 10 um apart
     - two straps per net on the half away from the pin edge, one VDD strap 44 um from the pin edge
   * - TopMetal1, supply pins
     - 2.2
     - 75.6 um per net, VDD and VSS 37.8 um apart
     - first strap (VSS) 13.6 um east of the core's west edge, over the whole core height

The straps over each SRAM cross its Metal4 supply pins, and the 42 um next to its pin edge is kept free of straps for signals. The chip grid must contact every TopMetal1 strap from TopMetal2, because the drop inside the block is counted from these pins.

The specification's limit for the block's own static drop is 3% of the supply on each rail, 36 mV at 1.2 V. The sign-off of run r14, the build of release 1.1, measured 1.30 mV on VDD and 1.63 mV on VSS (0.14%) at a total power of 62.7 mW (release 1.0, run r11: 1.27 and 1.31 mV). The drop of the chip grid up to the TopMetal1 pins adds to the drop inside the block, so the chip grid must keep its own drop to these pins within the chip's limit less the block's figure.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 24 14 16 16 16

   * - Clock
     - Pin
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Domain
   * - ``clk``
     - west edge, centre line
     - 7.14 ns
     - 0.21 ns
     - 0.05 ns
     - core
   * - ``aclk``
     - north gap
     - 14.28 ns
     - 0.43 ns
     - 0.05 ns
     - AXI4-Lite
   * - ``clk`` and ``aclk`` in scan shift
     - as above
     - 40 ns
     - as above
     - as above
     - both, in phase

The two clocks need no phase or frequency relation to each other, and every crossing between them is inside the block. ``aclk`` can be derived from the source of ``clk`` (for example divided by two), and the block still treats the two as asynchronous. The block is timed with 5% on-chip variation on cell and net delays.

Each clock has its own tree inside the block, from its pin to the registers. The clock report of run r14 gives a mean insertion delay of 1.594 ns on ``clk`` (latest register 1.734 ns) and 1.387 ns on ``aclk`` at the slow corner, and 0.582 ns and 0.508 ns at the fast corner, with extracted parasitics (run r11: 1.590, 1.384, 0.582 and 0.508 ns). The SRAM clock pins are reached earlier than the registers, by design: on ``clk`` at 1.017 to 1.063 ns at slow (0.53 to 0.58 ns ahead of the register mean) and 0.354 to 0.368 ns at fast, and the capture SRAMs' read clocks on ``aclk`` at 0.652 and 0.658 ns at slow and 0.222 and 0.224 ns at fast.

Port timing
-----------

The external delays below are the specification's port budgets, and the functional constraints (``flow/xpic_func.sdc``) apply them in sign-off. They are referenced to the clock as it arrives at the registers inside the block (at the register nearest the mean arrival of its tree), not to the clock pin. The chip's clock tree must therefore reach these registers together with the chip registers that drive and take the ports, so it must reach ``clk`` and ``aclk`` earlier than those chip registers by the insertion delay above. The minimum external delay is 0 on every port.

.. list-table::
   :header-rows: 1
   :widths: 34 12 24 30

   * - Ports
     - Clock
     - External delay
     - Driver or load
   * - ``in_x_*``, ``in_y_*``
     - ``clk``
     - 2.9 ns input
     - ``sg13g2_buf_4``
   * - ``out_x_*``, ``out_y_*``
     - ``clk``
     - 3.6 ns output
     - 30 fF
   * - ``s_axi_*``, ``irq``
     - ``aclk``
     - 6.4 ns input and output
     - ``sg13g2_buf_4``, 10 fF
   * - ``rst_n``, ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 2.9 ns input, 3.6 ns output
     - ``sg13g2_buf_4``, 10 fF
   * - ``aresetn``, ``scan_in[7]``, ``scan_out[7]``
     - ``aclk``
     - 2.9 ns input, 3.6 ns output
     - ``sg13g2_buf_4``, 10 fF
   * - ``scan_en``, ``test_mode``
     - both
     - 2.9 ns input
     - ``sg13g2_buf_4``
   * - every port, in scan shift
     - its own
     - 10 ns input and output
     - as above

The margins that these budgets leave inside the block are derived in the specification's "Sizes and margins" section. Every output comes from a flip-flop, and the symbol inputs go to a flip-flop at the west edge with no logic in front of it. ``out_x_valid`` and ``out_y_valid`` are equal and high for one cycle per output pair, so a demapper needs no other qualifier.

Resets
------

``rst_n`` resets the core and ``aresetn`` the AXI side. Both are active low. Each is asserted asynchronously at every register it resets, so assertion needs no running clock, and each is released through a two-stage synchronizer of its own clock, so release needs that clock running. The resets can be asserted in any order, and each can be asserted alone while the other domain runs. ``test_mode`` and ``scan_en`` must be 0 in functional operation, because ``test_mode`` passes both reset ports straight to the registers and ``scan_en`` opens every clock gate and selects the scan path. What every port shows after each reset is given in :doc:`interface`, "Resets".

A reset of the core alone runs as follows, with ``aresetn`` high and ``aclk`` running throughout:

#. ``rst_n`` is asserted. The data path, the deskew buffers, the coefficients, the capture unit and the sticky flags return to reset, and the output registers go to 0. Symbols presented from now on are dropped.
#. While the core is in reset, a coefficient access, a FRAME_OFFSET read, an IRQ_STATUS write or a capture start completes with SLVERR. A write to CTRL, MU, QAM, DESKEW_X or DESKEW_Y completes with OKAY and reaches the core with the reload.
#. ``rst_n`` is released. After its synchronizer the AXI side reloads CTRL, MU, QAM, DESKEW_X and DESKEW_Y into the core, and AWREADY, WREADY and ARREADY stay low while the reload runs.
#. The symbol ports accept symbols from the 256th ``clk`` cycle after the core reset synchronizer releases, or from the cycle after the reload completes if that is later. STATUS[0] then reads 1.

A reset of the AXI side alone runs as follows, with the core running on and symbols flowing:

#. ``aresetn`` is asserted. The register file returns to its reset values, the request to the core is lowered, every AXI output goes idle and ``irq`` goes low. The core keeps the configuration it holds.
#. ``aresetn`` is released. After its synchronizer the AXI side waits until the core's acknowledge has been low for 8 ``aclk`` cycles.
#. With the core loaded, an access presented from the release on completes its address handshake at the 13th rising edge of ``aclk`` after ``aresetn`` rises. A few ``aclk`` cycles after the reset, IRQ_STATUS and ``irq`` follow the flags held in the core again.
#. Software writes the configuration again, because the registers now read their reset values while the core still works with the configuration that it held.

At power-up both resets are asserted and released in any order. The first access is accepted once the reload has completed.

Scan
----

Every register is a scan flip-flop, except the first stage of each synchronizer. The flow stitches eight chains between ``scan_in`` and ``scan_out`` after placement, chains 0 to 6 on ``clk`` and chain 7 on ``aclk``, so that no chain changes clock. The ``clk`` registers are cut into seven stripes across the block and each stripe is walked from south to north. The chain order is written to the flow's report ``scan_chains.txt``. The lengths below are from the placement of run r14 (the same as in runs r11 and r09).

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Chains
     - Clock
     - Flip-flops in each
   * - 0 to 5
     - ``clk``
     - 496
   * - 6
     - ``clk``
     - 490
   * - 7
     - ``aclk``
     - 280

The tester shifts with ``scan_en`` = 1 and ``test_mode`` = 1, with ``clk`` and ``aclk`` both at 25 MHz and in phase, and with ``rst_n`` and ``aresetn`` held high. ``scan_en`` is also the test enable of every clock gate, so every register clocks during shift. For capture ``scan_en`` goes to 0 and ``test_mode`` stays 1, so that the reset ports remain under the tester's control. Capture is timed by the functional mode, because ``test_mode`` only selects the reset source. In functional operation each ``scan_out`` follows the last flip-flop of its chain and toggles.

The constraints of the shift mode (``flow/xpic_shift.sdc``) hold ``scan_en`` and ``test_mode`` at 1, run both clocks at 40 ns, time the paths between them at that period and put 10 ns of external delay on every port. The functional constraints hold both ports at 0.

SRAM test and delay pins
------------------------

The SRAMs are not in the scan chains and have no test access from the ports. Each is instantiated with port A as the write port on ``clk`` and port B as the read port (``clk`` for the deskew SRAMs, ``aclk`` for the capture SRAMs), with these pins tied inside the block:

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Pins
     - Tied to
     - Effect
   * - ``A_DLY``, ``B_DLY``
     - 1
     - the setting of the internal timing that the kit's datasheet requires
   * - ``A_BIST_EN``, ``B_BIST_EN``
     - 0
     - BIST inactive, functional ports selected
   * - ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``, ``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM`` and the same of port B
     - 0
     - unused
   * - ``A_BM``, ``B_BM``
     - all 1
     - every bit of a word written
   * - ``A_REN``, ``B_WEN``, ``B_DIN``
     - 0
     - port A never reads, port B never writes

Hand-off views
--------------

The views are built from a clean checkout by ``make signoff``, which builds the block to GDS and runs the sign-off, and then ``make handoff``, which writes them from the final database into ``build/handoff/``. ``make handoff`` reads every view back with the checks under ``tests/handoff/``. Since release 1.2 ``make handoff`` writes the views of the patched database (variant ``capture_done``); those of release 1.1 come from ``make -f flow/Makefile handoff VARIANT=base``.

Release 1.2 changes registers only. It adds the flag CAPTURE_DONE with its bits in IRQ_STATUS and IRQ_ENABLE and the revision in VERSION (see the interface's "Capture-done interrupt (release 1.2)"), and it adds no pin and changes no view format. The ECO keeps the outline, every pin shape, the pin order and the supply grid, so the LEF of release 1.2 equals that of release 1.1 byte for byte (``make capture-done-lef``). The GDS, the netlists, the SPEF and the Liberty models change with the new cells and wires, and ``irq`` can now also rise at the end of a capture.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - View
     - Content
   * - GDS
     - Layout of the block with its filler cells, as signed off, including the four SRAM layouts. No metal density fill is added
   * - LEF abstract
     - Outline, signal pins, TopMetal1 supply pins and the obstructions of Metal1 to TopMetal1
   * - Liberty
     - Timing models at slow (1.08 V, 125 C), typ (1.20 V, 25 C) and fast (1.32 V, -40 C), from the functional mode, with the block's on-chip variation
   * - Netlist
     - Verilog netlist with the scan chains and the clock trees, without supply pins
   * - Netlist with supply pins
     - The same netlist with VDD and VSS connected
   * - SPEF
     - Parasitics of the routed block at slow, typ and fast (RC x1.12, x1.0 and x0.88 of the kit's nominal rules)
   * - SDC
     - Constraints of the modes ``func`` and ``shift``
   * - Loop report
     - Worst slack from the decision registers back to themselves at slow and at fast, and the bounding box of the loop's cells

The fast corner combines the standard cells at -40 C with the SRAM model at -55 C, because the kit has no SRAM model at -40 C.

Liberty models
~~~~~~~~~~~~~~

The models must be timed with propagated clocks, because their arcs include the block's clock tree, and the port budgets then count from the mean clock arrival inside the block. The chip must apply its own clock uncertainty and a 5% early and late derate to the cell delays of the models, as the block's sign-off does, because the clock-to-output arcs carry no derate of their own. The models leave out the paths between ``clk`` and ``aclk``. The two clocks are asynchronous and every crossing is synchronized inside the block, which bounds each crossing by a maximum delay that ignores clock latency.

Each model is written by OpenSTA's ``write_timing_model`` in a session with only its own corner loaded, from the functional constraints without their driving cells. ``write_timing_model`` ignores ``set_timing_derate``. On the final database of run r14 at slow it wrote the same file with the 5% derate of the sign-off, with no derate, and with 50% early and late on cell, net and check delays. Because its constraints have no driving cells, its arcs also see an ideal edge at every pin. The hand-off therefore margins each model against the block's own timing at the same corner. The model is placed in a chip that is constrained by the hand-off's functional SDC, whose reference pins lie inside the block, so each budget counts from the mean clock arrival instead. At every port the model's setup and hold slack for a rising and for a falling data edge is compared with the block's, and the arcs are moved as follows:

- A setup or hold constraint arc that gives more slack than the block is raised by the difference. The chip does not derate constraint arcs, so these arcs now carry the early and late difference of the block's clock and data paths. They also carry the transitions of the sign-off's drivers at the pins and the derate of the arrival at the reference register from which the block counts its budgets.
- A clock-to-output arc is left as written where the chip's derate on it covers the block's. Where it still gives more setup slack than the block, the arc is raised by the difference divided by the chip's late derate of 1.05. The margin step stops if that raises the hold slack above the block's.
- An arc that gives less slack than the block is left as written.
- An arc from a port to the other clock is removed. ``write_timing_model`` writes setup and hold arcs from ``rst_n`` to ``aclk``, because ``rst_n`` resets the synchronizer ``u_regs/u_core_alive_sync`` asynchronously.

The typ model is margined in the same way against the block's timing at typ, with the kit's typical Liberty and the typ SPEF, although the sign-off times only slow and fast. The shifts of each corner are written to ``build/handoff/check/xpic_<corner>.margins``.

``make handoff`` then times each model again in a chip with the specification's clocks, budgets, drivers, loads and 5% derate (``tests/handoff/check_model.tcl``). A port fails if the model's slack, worst or for either data edge, is more than 1 ps above the block's, which leaves room for the rounding of both tables. It also fails if the slack has a different sign from the block's, if the model is more pessimistic than a fifth of the mean clock arrival plus 0.1 ns, or if the model times a path between ``clk`` and ``aclk``. The table compares the models of release 1.1, which had no margins, with the margined models. Both come from the final database of run r14, and the differences are the model's slack less the block's.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - Largest optimism, release 1.1 models
     - Largest optimism, margined models
     - Largest pessimism, margined models
   * - slow
     - 0.273 ns (input hold)
     - 0.000 ns
     - 0.145 ns (output hold)
   * - typ
     - 0.154 ns (input hold)
     - 0.000 ns
     - 0.088 ns (output hold)
   * - fast
     - 0.094 ns (input hold)
     - 0.000 ns
     - 0.053 ns (output hold)

The margined models of release 1.2, written from the patched database of run r15, give the same figures: no optimism at any corner, and at most 0.145, 0.088 and 0.053 ns of pessimism at slow, typ and fast. In the margined models, input setup and hold equal the block's within 1 ps at every corner, and output setup does at slow. Output setup is up to 0.003 ns pessimistic at typ and 0.015 ns at fast. Output hold keeps the pessimism of two terms that the chip cannot see. The block counts the output budget from the early arrival at its reference register, and the model's clock-to-output arcs, written with an ideal edge at the clock pin, are shorter than the block's.

The margins hold for the drivers of the sign-off, an ``sg13g2_buf_4`` on every input including ``clk`` and ``aclk``. The constraint arcs have no table over the transition at the pins. With ``sg13g2_buf_16`` on both clock pins, in the block and in the chip, the margined models of run r14 gave up to 0.064 ns more input setup slack than the block at slow and 0.017 ns at fast. A chip that drives the clock pins with a faster edge must leave that much setup margin at the inputs, or time the block flat.

Not checked
-----------

- No chip-level timing was run. The port budgets, drivers and loads above are assumptions of the block's sign-off, and the chip's clock tree, wires and neighbours are not known here.
- No chip-level IR drop, dynamic IR drop or electromigration analysis was run. The static drop inside the block is the only supply figure.
- No LVS or DRC of the views was run against a chip. The views are checked only by reading them back under ``tests/handoff/``.
- No test patterns were generated and no fault coverage was measured. A scan shift through every chain is simulated on the final netlist by ``make signoff``.
- Hold between ``clk`` and ``aclk`` is not timed in any mode. A capture that pulses both clocks together can therefore race on the crossings, and test patterns should capture one clock domain at a time.
- The SRAMs are not tested by scan, and their BIST cannot be reached from the ports.

Pin positions
-------------

The tables below are generated by ``flow/scripts/pin_table.tcl`` from a database of the flow, here the final database of run r14. The pins do not move after placement. To write them again from another database::

   XPIC_PIN_DATABASE=build/flow/results/ihp-sg13g2/xpic/base/6_final.odb XPIC_PIN_RUN=r14 \
       openroad -no_init -exit flow/scripts/pin_table.tcl

.. include:: integration_pins.inc

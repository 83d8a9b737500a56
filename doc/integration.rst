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

The pin order within each region follows neither the bit index nor the bus. In releases 1.0 to 1.2 the pin placer ordered the pins by the placed cells that they connect to, and the positions of runs r11 and r14 are equal. From release 2.0 on the flow places every signal pin from the list ``flow/pins.txt``, written from the placement of release 1.2's commit, so a new layout keeps each pin's position, layer and shape. The positions are listed under `Pin positions`_.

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

The two clocks need no phase relation to each other, and every crossing between them is inside the block. Either clock may run below its rated frequency, as long as ``clk`` is not slower than ``aclk``. ``aclk`` can be derived from the source of ``clk`` (for example divided by two), and the block still treats the two as asynchronous. The block is timed with 5% on-chip variation on cell and net delays.

Each clock has its own tree inside the block, from its pin to the registers. In release 2.1 the clock report of run r26 gives a mean insertion delay of 1.646 ns on ``clk`` (latest register 1.764 ns) and 1.354 ns on ``aclk`` at the slow corner, and 0.623 ns and 0.499 ns at the fast corner, with extracted parasitics (release 2.0, run r24: 1.562, 1.327, 0.590 and 0.475 ns; releases 1.1 and 1.2, runs r14 and r17: 1.594, 1.387, 0.582 and 0.508 ns). The SRAM clock pins are reached earlier than the registers, by design: on ``clk`` at 0.968 to 1.089 ns at slow (0.56 to 0.68 ns ahead of the register mean) and 0.365 to 0.414 ns at fast, and the capture SRAMs' read clocks on ``aclk`` at 0.615 and 0.606 ns at slow and 0.213 and 0.209 ns at fast. From release 2.0 on, the ``clk`` pin drives one ``sg13g2_buf_16`` a few microns inside the die, which drives the tree's root; in releases 1.0 to 1.2 it drove the wire to the root, 886 um away, itself.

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
   * - ``clk``, ``aclk``
     - its own
     - none
     - ``sg13g2_buf_4`` to ``sg13g2_buf_16``
   * - ``in_x_*``, ``in_y_*``
     - ``clk``
     - 2.9 ns input
     - ``sg13g2_buf_1`` to ``sg13g2_buf_16``
   * - ``out_x_*``, ``out_y_*``
     - ``clk``
     - 3.6 ns output
     - 30 fF
   * - ``s_axi_*``, ``irq``
     - ``aclk``
     - 6.4 ns input and output
     - ``sg13g2_buf_1`` to ``sg13g2_buf_16``, 10 fF
   * - ``rst_n``, ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 2.9 ns input, 3.6 ns output
     - ``sg13g2_buf_1`` to ``sg13g2_buf_16``, 10 fF
   * - ``aresetn``, ``scan_in[7]``, ``scan_out[7]``
     - ``aclk``
     - 2.9 ns input, 3.6 ns output
     - ``sg13g2_buf_1`` to ``sg13g2_buf_16``, 10 fF
   * - ``scan_en``, ``test_mode``
     - both
     - 2.9 ns input
     - ``sg13g2_buf_1`` to ``sg13g2_buf_16``
   * - every port, in scan shift
     - its own
     - 10 ns input and output
     - as above

The sign-off drives every input, ``clk`` and ``aclk`` included, with ``sg13g2_buf_4``. The drivers in the table are the range for which the Liberty models hold, and the transitions at the pins that its ends give are listed under `Liberty models`_. The margins that these budgets leave inside the block are derived in the specification's "Sizes and margins" section. Every output comes from a flip-flop, and the symbol inputs go to a flip-flop at the west edge with no logic in front of it. ``out_x_valid`` and ``out_y_valid`` are equal and high for one cycle per output pair, so a demapper needs no other qualifier.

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
#. With the core loaded, an access presented from the release on completes its address handshake at the ``aclk`` edge that the interface's "Resets" section gives for its kind. A few ``aclk`` cycles after the reset, IRQ_STATUS and ``irq`` follow the flags held in the core again.
#. Software writes the configuration again, because the registers now read their reset values while the core still works with the configuration that it held.

At power-up both resets are asserted and released in any order. The first access is accepted once the reload has completed.

Scan
----

Every register is a scan flip-flop, except the first stage of each synchronizer. The flow stitches eight chains between ``scan_in`` and ``scan_out`` after placement, chains 0 to 6 on ``clk`` and chain 7 on ``aclk``, so that no chain changes clock. The ``clk`` registers are cut into seven stripes across the block and each stripe is walked from south to north. The chain order is written to the flow's report ``scan_chains.txt``. The lengths below are from the placement of run r26 (release 2.1).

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
     - 491
   * - 7
     - ``aclk``
     - 283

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

The views are built from a clean checkout by ``make signoff``, which builds the block to GDS and runs the sign-off, and then ``make handoff``, which writes them from the final database into ``build/handoff/``. ``make handoff`` reads every view back with the checks under ``tests/handoff/``.

Release 2.1 is the layout built from commit 55df8b0 in run r26, and its views are those that ``make handoff`` wrote in that run. It has release 2.0's ports and view formats, and it is a new layout built from RTL with the register block's two mends (see the interface's "AXI behaviour" and the specification's "Clocks, resets and modes"), so every view differs from release 2.0's. Its pins come from the same pin table, and its LEF was not compared with release 2.0's. Its power is 55.30 mW on the locked workload. The figures of the Liberty models below come from the hand-off of release 1.2 (run r16) unless a later release is named.

Release 2.0 is the layout built from commit 8928089 in run r24, and its views are those that ``make handoff`` wrote in that run. It has release 1.2's function, ports and view formats, and it is a new layout built from RTL, so every view but the LEF differs from release 1.2's. Its LEF has release 1.2's pins, their layers and shapes, its outline and its obstructions; the antenna areas of 85 pins differ and two pins gain a diffusion area, since they follow the port buffers and diodes inside (run r22). Its power is 54.95 mW on the locked workload, against 62.75 mW for release 1.2.

Release 1.2 is the layout built from commit 65846ab in run r17, and its views are those that ``make handoff`` wrote in that run. It differs from release 1.1 in registers only. It adds the flag CAPTURE_DONE with its bits in IRQ_STATUS and IRQ_ENABLE and the revision in VERSION (see the interface's "Capture-done interrupt"), which the RTL of this design holds, and it adds no pin and changes no view format. Release 1.2 was made on the routed layout of release 1.1, which kept the outline, every pin shape, the pin order and the supply grid, so its LEF equals that of release 1.1 byte for byte. Its GDS, netlists, SPEF and Liberty models differ from release 1.1's by the new cells and wires, and ``irq`` can also rise at the end of a capture.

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

The models hold for the drivers in the table below, each a buffer of the kit that drives the pin directly from an ideal edge at its input. The sign-off's own driver, ``sg13g2_buf_4`` on every input, lies inside every range. Another driver, or a wire in front of the pin, is inside the range where the transition at each pin lies between the transitions that the two end drivers give at that same pin, at every corner. The table gives the spread of those transitions over the timed pins of each class and both edges, from the block with its extracted parasitics in the hand-off of run r16, and ``build/handoff/check/xpic_<corner>.transitions`` lists them for each pin and driver point. The highest figure of the data inputs is that of ``rst_n``, whose pin carries 91 fF. ``scan_en`` and ``test_mode`` are held by case analysis in the functional mode and have no timed path.

.. list-table::
   :header-rows: 1
   :widths: 28 24 10 19 19

   * - Pins
     - Drivers
     - Corner
     - Transition at the weakest driver (ns)
     - Transition at the strongest driver (ns)
   * - Data inputs: ``in_*``, ``rst_n``, ``aresetn``, ``scan_in[7:0]``, ``scan_en``, ``test_mode``
     - ``sg13g2_buf_1`` to ``sg13g2_buf_16``
     - slow
     - 0.043 to 0.577
     - 0.023 to 0.050
   * -
     -
     - typ
     - 0.024 to 0.303
     - 0.014 to 0.028
   * -
     -
     - fast
     - 0.016 to 0.193
     - 0.010 to 0.018
   * - AXI inputs: ``s_axi_*``
     - ``sg13g2_buf_1`` to ``sg13g2_buf_16``
     - slow
     - 0.042 to 0.107
     - 0.023 to 0.029
   * -
     -
     - typ
     - 0.023 to 0.058
     - 0.014 to 0.018
   * -
     -
     - fast
     - 0.016 to 0.037
     - 0.010 to 0.012
   * - ``clk``
     - ``sg13g2_buf_4`` to ``sg13g2_buf_16``
     - slow
     - 0.231 to 0.280
     - 0.070 to 0.077
   * -
     -
     - typ
     - 0.120 to 0.155
     - 0.036 to 0.041
   * -
     -
     - fast
     - 0.081 to 0.099
     - 0.021 to 0.023
   * - ``aclk``
     - ``sg13g2_buf_4`` to ``sg13g2_buf_16``
     - slow
     - 0.239 to 0.290
     - 0.073 to 0.080
   * -
     -
     - typ
     - 0.124 to 0.160
     - 0.036 to 0.042
   * -
     -
     - fast
     - 0.083 to 0.102
     - 0.021 to 0.023

The clock pins need a driver of at least ``sg13g2_buf_4``. In release 1.2 ``clk`` carried 0.170 pF and ``aclk`` 0.176 pF, most of it the wire to the two ``sg13g2_buf_16`` at the root of each tree, so a weaker driver gave a slow edge. In release 2.1 (the slow model of run r26) ``clk`` carries 0.020 pF, the input of the buffer at its pin and a few microns of wire, and ``aclk`` 0.136 pF (release 2.0: 0.020 and 0.146 pF). The hand-offs of releases 2.0 and 2.1 margin their models over the same range of drivers, from ``sg13g2_buf_4`` up on the clocks, and no weaker clock driver was probed on them. The figures of release 1.2 follow. At slow, ``clk`` sees 0.44 to 0.54 ns with an ``sg13g2_buf_2`` and 0.87 to 1.07 ns with an ``sg13g2_buf_1``. Such an edge delays the first tree buffers, and with them every clock-to-output path, by more than one value of a clock-to-output arc can cover. In a probe on the hand-off of run r16 at slow, the margin step was given clock drivers from ``sg13g2_buf_2`` to ``sg13g2_buf_16`` and found no margin for 82 output arcs. The rising arc of ``irq``, for example, needed a raise of at least 0.093 ns for output setup with ``sg13g2_buf_2`` on the clocks and allowed at most 0.081 ns for output hold with ``sg13g2_buf_16``. The margin step stops on such an arc.

The port budgets count from the mean clock arrival at the registers, which moves with the driver of the clock pin. Counted from the edge at the driver's input, it is as follows in the same hand-off.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - ``clk``, ``sg13g2_buf_4``
     - ``clk``, ``sg13g2_buf_16``
     - ``aclk``, ``sg13g2_buf_4``
     - ``aclk``, ``sg13g2_buf_16``
   * - slow
     - 1.518 ns
     - 1.300 ns
     - 1.343 ns
     - 1.113 ns
   * - typ
     - 0.925 ns
     - 0.807 ns
     - 0.815 ns
     - 0.691 ns
   * - fast
     - 0.638 ns
     - 0.568 ns
     - 0.556 ns
     - 0.483 ns

Margins
^^^^^^^

Each model is written by OpenSTA's ``write_timing_model`` in a session with only its own corner loaded, from the functional constraints without their driving cells. ``write_timing_model`` ignores ``set_timing_derate``. On the final database of run r14 at slow it wrote the same file with the 5% derate of the sign-off, with no derate, and with 50% early and late on cell, net and check delays. Because its constraints have no driving cells, its arcs also see an ideal edge at every pin. Its constraint arcs are single values and its clock-to-output arcs have tables over the load only, so no arc follows the transition at a pin. The hand-off therefore margins each model against the block's own timing at the same corner over the whole range of drivers.

The block is timed at five driver points: the sign-off's drivers, and each end of the range of the input drivers with each end of that of the clock drivers. The data and AXI inputs take the same end at one point, and so do ``clk`` and ``aclk``. Every port is timed against one clock only, so the five points cover every pairing of its own driver's ends with its clock driver's ends. At the sign-off's drivers the block's slack at each port comes from a path search. At the other points it is the slack at the port's timing node, which must equal the path search's within 0.5 ps at the sign-off's drivers. The model is placed in a chip that is constrained by the hand-off's functional SDC, whose reference pins lie inside the block, so each budget counts from the block's mean clock arrival at the same driver point instead. At every point and port the model's setup and hold slack for a rising and for a falling data edge is compared with the block's, and the arcs are moved as follows:

- A setup or hold constraint arc that gives more slack than the block at any point is raised by the largest difference. The chip does not derate constraint arcs, so these arcs now carry the early and late difference of the block's clock and data paths. They also carry the effect of the transitions at the pins and the derate of the arrival at the reference register from which the block counts its budgets.
- A clock-to-output arc is left as written where the chip's derate on it covers the block's at every point. Where it still gives more setup slack than the block at some point, the arc is raised by the largest difference divided by the chip's late derate of 1.05. The margin step stops if that raises the hold slack above the block's at any point.
- An arc that gives less slack than the block at every point is left as written.
- An arc from a port to the other clock is removed. ``write_timing_model`` writes setup and hold arcs from ``rst_n`` to ``aclk``, because ``rst_n`` resets the synchronizer ``u_regs/u_core_alive_sync`` asynchronously.

The typ model is margined in the same way against the block's timing at typ, with the kit's typical Liberty and the typ SPEF, although the sign-off times only slow and fast. For each port and data edge, ``build/handoff/check/xpic_<corner>.margins`` gives the largest difference with its driver point, and the shifts over the range and at the sign-off's drivers alone. The model margined at the sign-off's drivers alone is kept as ``check/xpic_<corner>_signoff.lib``. In the hand-off of run r16 it equals byte for byte, at every corner, the model that the margin step of commit 5bc990d, which margined at the sign-off's drivers only, writes from the same database.

Model check
^^^^^^^^^^^

``make handoff`` then times each model again at the same five driver points in a chip with the specification's clocks, budgets, loads and 5% derate (``tests/handoff/check_model.tcl``), which keeps its own copy of the range. A port fails if at any point the model's slack, worst or for either data edge, is more than 1 ps above the block's, which leaves room for the rounding of both tables. It also fails if the slack has a different sign from the block's, if the model is more pessimistic than a fifth of the mean clock arrival at that point plus 0.1 ns, or if the model times a path between ``clk`` and ``aclk``. The check fails as well if the block's table lacks a driver point or a port. It prints the largest optimism and pessimism at each driver point. ``make handoff-selftest`` gives it the slow model margined at ``sg13g2_buf_4`` alone, and passes only if the check then fails on optimism at a driver point with ``sg13g2_buf_1`` or ``sg13g2_buf_16``.

The tables give the results in the hand-off of release 1.2's final database in run r16. The release run r17 wrote the same three models byte for byte, and its model check passed as well. A difference is the model's slack less the block's, and a driver point is named by its input drivers and its clock drivers. The models of release 1.1 (run r14) had no margins at all and were up to 0.273 ns optimistic for input hold at slow at the sign-off's drivers.

.. list-table:: Largest optimism of the models margined at ``sg13g2_buf_4`` alone
   :header-rows: 1
   :widths: 10 14 19 19 19 19

   * - Corner
     - ``buf_4``, ``buf_4``
     - ``buf_1``, ``buf_4``
     - ``buf_1``, ``buf_16``
     - ``buf_16``, ``buf_4``
     - ``buf_16``, ``buf_16``
   * - slow
     - 0.000 ns
     - 0.107 ns (``rst_n`` setup)
     - 0.171 ns (``rst_n`` setup)
     - 0.038 ns (``rst_n`` hold)
     - 0.062 ns (``in_y_valid`` setup)
   * - typ
     - 0.000 ns
     - 0.052 ns (``rst_n`` setup)
     - 0.078 ns (``rst_n`` setup)
     - 0.020 ns (``rst_n`` hold)
     - 0.029 ns (``s_axi_awaddr[11]`` setup)
   * - fast
     - 0.000 ns
     - 0.032 ns (``rst_n`` setup)
     - 0.049 ns (``rst_n`` setup)
     - 0.007 ns (``rst_n`` hold)
     - 0.016 ns (``in_y_valid`` setup)

A model margined at ``sg13g2_buf_4`` alone is optimistic for input setup with a weak input driver or a strong clock driver, and for input hold with a strong input driver and a weak clock driver, because the block's first clock buffers and the cells behind each input follow the transitions while the arcs do not. The check reports 1,300 problems on it at slow, 1,293 at typ and 1,169 at fast. Margined over the range, every model is at most 0.000 ns optimistic at every driver point, and its pessimism is as follows.

.. list-table:: Largest pessimism of the models margined over the range
   :header-rows: 1
   :widths: 10 18 18 18 18 18

   * - Corner
     - ``buf_4``, ``buf_4``
     - ``buf_1``, ``buf_4``
     - ``buf_1``, ``buf_16``
     - ``buf_16``, ``buf_4``
     - ``buf_16``, ``buf_16``
   * - slow
     - 0.171 ns (``rst_n`` setup)
     - 0.145 ns (``out_y_dec[6]`` hold)
     - 0.228 ns (``rst_n`` hold)
     - 0.213 ns (``rst_n`` setup)
     - 0.149 ns (``rst_n`` setup)
   * - typ
     - 0.088 ns (``out_y_valid`` hold)
     - 0.088 ns (``out_y_valid`` hold)
     - 0.109 ns (``rst_n`` hold)
     - 0.100 ns (``rst_n`` setup)
     - 0.074 ns (``rst_n`` setup)
   * - fast
     - 0.053 ns (``out_x_valid`` hold)
     - 0.053 ns (``out_x_valid`` hold)
     - 0.062 ns (``rst_n`` hold)
     - 0.057 ns (``rst_n`` setup)
     - 0.040 ns (``rst_n`` setup)

The range costs slack at the sign-off's drivers, where a margin at ``sg13g2_buf_4`` alone leaves every input arc within the rounding of the block. The cost is the raise of each arc over its margin at ``sg13g2_buf_4`` alone, and it falls on the inputs only. The clock-to-output arcs needed no raise beyond that margin.

.. list-table:: Cost of the range in the hand-off of run r16
   :header-rows: 1
   :widths: 10 22 22 22 24

   * - Corner
     - Largest raise of an input arc
     - Largest raise on the symbol and AXI inputs
     - Input pessimism at the sign-off's drivers, largest and mean
     - Largest pessimism over the range
   * - slow
     - 0.171 ns (``rst_n`` setup)
     - 0.101 ns (``in_x_i[8]`` setup)
     - 0.171 and 0.042 ns
     - 0.228 ns (``rst_n`` hold)
   * - typ
     - 0.078 ns (``rst_n`` setup)
     - 0.046 ns (``s_axi_wdata[15]`` setup)
     - 0.078 and 0.019 ns
     - 0.109 ns (``rst_n`` hold)
   * - fast
     - 0.049 ns (``rst_n`` setup)
     - 0.026 ns (``in_x_i[8]`` setup)
     - 0.049 and 0.010 ns
     - 0.062 ns (``rst_n`` hold)

Margined at ``sg13g2_buf_4`` alone, the inputs showed no pessimism at the sign-off's drivers (0.000 ns, largest and mean). The largest pessimism over the range, on ``rst_n`` hold with ``sg13g2_buf_1`` on the inputs and ``sg13g2_buf_16`` on the clocks, stays within the check's allowance at that point: 0.360 ns at slow (a fifth of 1.300 ns and 0.1 ns), 0.261 ns at typ and 0.214 ns at fast. Output hold keeps the pessimism of two terms that the chip cannot see. The block counts the output budget from the early arrival at its reference register, and the model's clock-to-output arcs, written with an ideal edge at the clock pin, are shorter than the block's.

Not checked
-----------

- No chip-level timing was run. The port budgets, drivers and loads above are assumptions of the block's sign-off, and the chip's clock tree, wires and neighbours are not known here.
- The model check times the ends of the range of drivers and the sign-off's drivers only. Drivers between them were timed once in a probe with a copy of the same check on the margined models of run r16, at nine driver points: ``sg13g2_buf_2`` and ``sg13g2_buf_8`` on the inputs with ``sg13g2_buf_4``, ``sg13g2_buf_8`` and ``sg13g2_buf_16`` on the clocks, ``sg13g2_buf_1`` and ``sg13g2_buf_16`` on the inputs with ``sg13g2_buf_8`` on the clocks, and the sign-off's drivers. The check found no problem at any corner, and at most 0.198 ns of pessimism (slow, ``rst_n`` setup with ``sg13g2_buf_8`` on the inputs and ``sg13g2_buf_4`` on the clocks). The models margined at ``sg13g2_buf_4`` alone failed the same probe at every corner.
- The range is timed with a buffer of the kit at each pin and an ideal edge at its input. A chip's driver behind a wire, or with a slow edge at its input, is covered only through the transition at the pin, which nothing here compares with the chip.
- No chip-level IR drop, dynamic IR drop or electromigration analysis was run. The static drop inside the block is the only supply figure.
- No LVS or DRC of the views was run against a chip. The views are checked only by reading them back under ``tests/handoff/``.
- No test patterns were generated and no fault coverage was measured. A scan shift through every chain is simulated on the final netlist by ``make signoff``.
- Hold between ``clk`` and ``aclk`` is not timed in any mode. A capture that pulses both clocks together can therefore race on the crossings, and test patterns should capture one clock domain at a time.
- The SRAMs are not tested by scan, and their BIST cannot be reached from the ports.

Pin positions
-------------

The tables below are generated by ``flow/scripts/pin_table.tcl`` from a database of the flow, here the final database of run r14. The pins do not move after placement, and ``flow/pins.txt`` holds the same 267 positions and layers. To write them again from another database::

   XPIC_PIN_DATABASE=build/flow/results/ihp-sg13g2/xpic/base/6_final.odb XPIC_PIN_RUN=r14 \
       openroad -no_init -exit flow/scripts/pin_table.tcl

.. include:: integration_pins.inc

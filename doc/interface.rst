Interface
=========

The block ``xpic`` has two symbol streams in and two out on the core clock ``clk``, an AXI4-Lite slave and an interrupt on the bus clock ``aclk``, and the scan ports. The two clocks are asynchronous to each other. This chapter gives everything that can be seen at these ports, so that the block can be verified from it. The arithmetic behind the output values is given in the specification's "Arithmetic" section and in the reference model ``model/xpic_model.py``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 10 52

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 140 MHz
   * - ``rst_n``
     - in
     - 1
     - clk
     - Core reset, active low, asserted asynchronously
   * - ``in_x_valid``, ``in_y_valid``
     - in
     - 1
     - clk
     - A symbol is present in this cycle
   * - ``in_x_frame``, ``in_y_frame``
     - in
     - 1
     - clk
     - The symbol is the first of a frame
   * - ``in_x_i``, ``in_x_q``, ``in_y_i``, ``in_y_q``
     - in
     - 12
     - clk
     - Equalized symbol, Q2.10 two's complement
   * - ``out_x_valid``, ``out_y_valid``
     - out
     - 1
     - clk
     - High for exactly one cycle per output pair, equal to each other
   * - ``out_x_frame``, ``out_y_frame``
     - out
     - 1
     - clk
     - Frame marker carried with the symbol
   * - ``out_x_dec``, ``out_y_dec``
     - out
     - 10
     - clk
     - Decision, I level index in [9:5], Q level index in [4:0]
   * - ``out_x_soft_i``, ``out_x_soft_q``, ``out_y_soft_i``, ``out_y_soft_q``
     - out
     - 14
     - clk
     - Soft symbol, Q2.12 two's complement
   * - ``aclk``
     - in
     - 1
     -
     - Bus clock, 70 MHz, asynchronous to ``clk``
   * - ``aresetn``
     - in
     - 1
     - aclk
     - Bus reset, active low, asserted asynchronously
   * - ``s_axi_awaddr``, ``s_axi_awprot``, ``s_axi_awvalid``
     - in
     - 12, 3, 1
     - aclk
     - Write address channel
   * - ``s_axi_awready``
     - out
     - 1
     - aclk
     - Write address accepted
   * - ``s_axi_wdata``, ``s_axi_wstrb``, ``s_axi_wvalid``
     - in
     - 32, 4, 1
     - aclk
     - Write data channel
   * - ``s_axi_wready``
     - out
     - 1
     - aclk
     - Write data accepted
   * - ``s_axi_bresp``, ``s_axi_bvalid``
     - out
     - 2, 1
     - aclk
     - Write response channel
   * - ``s_axi_bready``
     - in
     - 1
     - aclk
     - Write response taken
   * - ``s_axi_araddr``, ``s_axi_arprot``, ``s_axi_arvalid``
     - in
     - 12, 3, 1
     - aclk
     - Read address channel
   * - ``s_axi_arready``
     - out
     - 1
     - aclk
     - Read address accepted
   * - ``s_axi_rdata``, ``s_axi_rresp``, ``s_axi_rvalid``
     - out
     - 32, 2, 1
     - aclk
     - Read data channel
   * - ``s_axi_rready``
     - in
     - 1
     - aclk
     - Read data taken
   * - ``irq``
     - out
     - 1
     - aclk
     - Interrupt, level, active high
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - both
     - Takes every reset straight from its port
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - both
     - Chains 0 to 6 on ``clk``, chain 7 on ``aclk``

Every output is driven by a flip-flop. The symbol inputs are registered at the west edge in every cycle, whether valid or not.

Symbol streams
--------------

Each polarization delivers at most one symbol per ``clk`` cycle, marked by its valid. There is no back-pressure, so a symbol presented while the port does not accept it is lost. The two streams may differ in timing and in phase. The block aligns them as set by ``DESKEW_X`` and ``DESKEW_Y`` and checks the alignment at every frame marker (see the specification's "Deskew" section).

The data path advances once per aligned pair. Output pair n leaves when pair n + K enters the data path, where K is the pipeline depth in symbols given in `Design constants`_. Latency is therefore fixed in symbols and not in cycles. When the inputs stop, the last K pairs stay inside the block and leave only when later pairs push them out. With both streams valid in every cycle and no skew change, the latency in cycles is constant as well. ``out_x_valid`` and ``out_y_valid`` are high together for one cycle per pair and low in every other cycle. The other outputs hold their values between pairs.

``out_x_frame`` and ``out_y_frame`` carry the markers of the pair, which are equal, because a pair with unequal markers is never formed. The decision indices and levels are defined in the specification's "Slicer" section, and ``out_*_dec`` is zero-extended for orders below 1024 points.

The first accepted symbol after a core reset is described under `Resets`_.

Registers
---------

Addresses are byte addresses. Address bits [1:0] are ignored, ``awprot`` and ``arprot`` are ignored, and every register is 32 bits wide. Bits that are not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 14 48

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x58504943
     - [31:0] block identifier
   * - 0x004
     - VERSION
     - RO
     - 0x00010101
     - [31:16] version 1, [11:8] REVISION (1), [3:0] FB_TAPS (1 in this design)
   * - 0x008
     - CTRL
     - RW
     - 0x000000FF
     - [7:0] FREEZE, one bit per filter, 1 stops its adaptation
   * - 0x00C
     - MU
     - RW
     - 0x00000A0A
     - [3:0] MU_FF, [11:8] MU_FB, step 2^-MU
   * - 0x010
     - QAM
     - RW
     - 0x00000000
     - [2:0] ORDER_X, [10:8] ORDER_Y
   * - 0x014
     - DESKEW_X
     - RW
     - 0x00000000
     - [7:0] symbols of X discarded once
   * - 0x018
     - DESKEW_Y
     - RW
     - 0x00000000
     - [7:0] symbols of Y discarded once
   * - 0x020
     - STATUS
     - RO
     - 0x00000000
     - [0] CORE_READY, [1] CAPTURE_BUSY
   * - 0x024
     - IRQ_STATUS
     - RW1C
     - 0x00000000
     - [0] OVERFLOW, [1] MISMATCH, [2] CAPTURE_DONE
   * - 0x028
     - IRQ_ENABLE
     - RW
     - 0x00000003
     - [0] OVERFLOW, [1] MISMATCH, [2] CAPTURE_DONE (reset 0)
   * - 0x02C
     - FRAME_OFFSET
     - RO, core
     - 0x00000000
     - [15:0] offset, signed, [31] VALID
   * - 0x030
     - CAPTURE
     - RW
     - 0x00000000
     - write [0] = 1 starts a capture, read [0] BUSY
   * - 0x100 to 0x1FF
     - COEF
     - RW, core
     - see below
     - [17:0] accumulator, read sign-extended to 32 bits
   * - 0x400 to 0x7FF
     - CAPX
     - RO
     - undefined
     - capture word of X, entry (address - 0x400) / 4
   * - 0x800 to 0xBFF
     - CAPY
     - RO
     - undefined
     - capture word of Y, entry (address - 0x800) / 4

"Core" in the access column marks registers that live in the core and are reached through the crossing described under `Crossing to the core`_. CTRL, MU, QAM, DESKEW_X and DESKEW_Y are held in the bus domain and copied to the core on every write with a non-zero WSTRB and on every reload. A read returns the value held in the bus domain.

FREEZE bits are ordered ff_xx, ff_yx, ff_xy, ff_yy, fb_xx, fb_yx, fb_xy, fb_yy from bit 0. The first letter of a filter name is its source polarization and the second its destination. QAM order codes 0 to 4 select 4, 16, 64, 256 and 1024 points.

The coefficient address is 0x100 + filter·0x20 + tap·0x8 + part·0x4, with the filter numbered as in FREEZE and part 0 the real and part 1 the imaginary part. Feedforward taps 0 and 1 act on the data of symbols n and n-1. Feedback tap index t from 0 to FB_TAPS-1 acts on the decision of symbol n-t-1. The reset value of the real part of tap 0 of ff_xx and ff_yy is 0x00010000 (1.0 in Q2.16). Every other accumulator resets to 0.

The capture word holds the order code in [31:29], the frame marker in [28], the soft I value in [27:14] and the soft Q value in [13:0].

FRAME_OFFSET is the number of X symbols taken at the port up to the latest X frame marker minus the same count for Y, modulo 2^16 and read as a signed number. Every symbol taken counts, also those that the discards, a realignment or an overflow drop. VALID is set once both streams have shown a marker since the core reset, and [15:0] is undefined while VALID is 0. A positive offset is aligned by DESKEW_X = offset and a negative one by DESKEW_Y = -offset.

``irq`` is the registered OR of IRQ_STATUS AND IRQ_ENABLE over the three bits. CAPTURE_DONE is described under `Capture-done interrupt`_.

AXI behaviour
-------------

The slave handles one transaction at a time. A write is performed when both its address and its data have been accepted, and they can arrive in either order or together. A read is performed when its address has been accepted. BVALID and RVALID stay high until BREADY and RREADY. When the slave is idle and a complete write (AW and W) and a read address are both present, the write is performed first. A write whose data has not arrived yet does not hold back a read.

Configuration registers honour WSTRB byte by byte. A write with WSTRB = 0 changes nothing. It completes with SLVERR where the list below names it, and with OKAY otherwise.

Every response is OKAY (0b00) or SLVERR (0b10). An access that completes with SLVERR has no effect, and its read data is 0. The following accesses complete with SLVERR:

- any address that is not in the table above (0x01C, 0x034 to 0x0FF, 0x200 to 0x3FF, 0xC00 to 0xFFF)
- a write to ID, VERSION, STATUS, FRAME_OFFSET, CAPX or CAPY
- a write to QAM that would set an enabled order field to 5, 6 or 7 (neither field changes)
- a coefficient write with WSTRB other than 0xF
- a coefficient access to a feedforward tap above 1 or a feedback tap index at or above FB_TAPS
- a read of CAPX or CAPY while a capture is busy
- a coefficient access, a FRAME_OFFSET read, an IRQ_STATUS write or a capture start while the core is in reset

A write to CTRL, MU, QAM, DESKEW_X or DESKEW_Y while the core is in reset updates the register and completes with OKAY. It reaches the core with the reload after the core reset.

Crossing to the core
--------------------

A configuration write, a coefficient access, a FRAME_OFFSET read, an IRQ_STATUS write and a capture start are carried to the core as a command. The bus side holds the command, the address and the data stable and raises a request. The core acts once on the rising edge of its synchronized request, performs the command and raises an acknowledge. The bus response is given after the acknowledge has been seen high and then low again.

The time of a core access is counted from edge A0, the rising ``aclk`` edge at which the slave first samples the access (ARVALID, or AWVALID and WVALID together) while it is idle, past the bus guard and not reloading the core, and the core is out of reset. The request to the core rises at the second ``aclk`` edge after A0. RVALID or BVALID rises later than 8 ``aclk`` periods plus 7 ``clk`` periods after A0, and no later than 10 ``aclk`` periods plus 9 ``clk`` periods after it, whether symbols flow or not. At 70 MHz and 140 MHz that is at the 12th to the 14th ``aclk`` edge after A0. These figures count two synchronizer edges for each of the four crossings of the handshake (request up, acknowledge up, request down, acknowledge down). A synchronizer that resolves a change one edge late adds one period of its own clock, so an access can take up to two ``aclk`` periods and two ``clk`` periods longer.

Colliding requests
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - A bus read and a bus write of one register, presented in the same cycle
     - The write is performed first, so the read returns the written value.
   * - A bus write of a coefficient and the LMS update of the same accumulator in the same ``clk`` cycle
     - The bus write wins. The updates of later cycles, including those computed from symbols before the write, are added to the written value.
   * - A coefficient read during adaptation
     - Returns the accumulator as it is in the ``clk`` cycle in which the core performs the read. Which symbol that is depends on the crossing, so the value is exact only while adaptation of that filter is frozen or no symbols flow.
   * - A FRAME_OFFSET read and frame markers arriving during it
     - The read counts every symbol that the ports take up to and including the third rising ``clk`` edge after the second ``aclk`` edge after A0 (defined under `Crossing to the core`_), and no later symbol. When the request synchronizer resolves late, the last counted edge is the fourth. The core holds the value until the response, so a marker taken after that edge is shown by the next read.
   * - A coefficient write during adaptation
     - Lands in the ``clk`` cycle in which the core performs it. A bit-exact comparison with the model is possible only while that filter is frozen or no symbols flow.
   * - A CAPX or CAPY read while a capture is busy
     - SLVERR, data 0. Busy is set in the bus domain when the start write is accepted, so a read right after the start response already fails.
   * - A capture start while a capture is busy
     - The capture restarts at entry 0 with the next output pair, and busy stays set until the restarted capture ends.
   * - A capture start while a CAPX or CAPY read is in progress
     - The read completes first with the old contents. The start is accepted after it.
   * - A DESKEW_X or DESKEW_Y write
     - Both deskew buffers are flushed, whether or not symbols flow, and each stream discards its programmed number of symbols again, counted from the cycle in which the core performs the write. Pairs already in the data path are not affected. The cycle depends on the crossing, so the alignment after it is only ensured by the frame markers, which realign the streams at the next mismatch.
   * - A QAM write while symbols flow
     - The new orders are pending. Each becomes active with the next symbol of its polarization that carries a frame marker and reaches the slicer. That symbol is sliced with the new order. A second write before that marker replaces the pending order.
   * - A CTRL or MU write while symbols flow
     - Applies from the symbol given in the specification's "Adaptation" section. Which symbol that is depends on the crossing.
   * - An IRQ_STATUS write (W1C) and a new event of the same flag
     - An event in the ``clk`` cycle in which the core clears the flag, or later, leaves the flag set. An event before that cycle is cleared. After the write response, IRQ_STATUS and ``irq`` show the state after the clear.
   * - An overflow and a mismatch in the same cycle
     - Both flags are set. One flush and one realignment follow.
   * - A bus reset during a request that the core has already sampled
     - The core performs the command with the held address and data, which a bus reset does not change. The bus side starts no new command until the core's acknowledge has been low for 8 consecutive ``aclk`` cycles.
   * - A core reset during a request
     - A write to CTRL, MU, QAM, DESKEW_X or DESKEW_Y completes with OKAY and reaches the core with the reload. Any other request completes with SLVERR, and its command is not performed after the core reset.

Resets
------

``rst_n`` resets the core and ``aresetn`` the bus side. Each is released through a two-stage synchronizer of its own clock. ``rst_n`` is also synchronized into ``aclk``, so that the bus side knows when the core is in reset.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Reset
     - Core (``clk``)
     - Bus side (``aclk``)
   * - ``rst_n`` alone
     - Data path, deskew buffers, coefficients, capture unit, sticky flags and frame offset return to reset. The core takes no symbols until it has been reloaded.
     - Registers keep their values. A pending access completes as `Colliding requests`_ states. After the core reset the bus side reloads CTRL, MU, QAM, DESKEW_X and DESKEW_Y into the core, and the reloaded orders apply at once.
   * - ``aresetn`` alone
     - Runs on with the configuration it holds. Symbols keep flowing.
     - Registers return to their reset values, the request to the core is lowered and every AXI output goes idle. The held command, address and data keep their values.

The output registers reset to 0. Neither reset clears the contents of the deskew or capture SRAMs, but after a core reset the deskew buffers are empty and CAPX and CAPY hold whatever the last capture wrote. During a bus reset ``irq`` is low. A few ``aclk`` cycles after it, IRQ_STATUS and ``irq`` follow the flags held in the core again.

After a bus reset alone the registers read their reset values while the core still works with the configuration it held. Software must write the configuration again to bring both into agreement.

The symbol ports accept symbols from the 256th ``clk`` cycle after the core reset synchronizer releases, counting the first cycle with the synchronizer output high as cycle 1, provided the reload is complete by then. The first symbol taken is then the one sampled at the 257th rising ``clk`` edge after the first edge that samples ``rst_n`` high, and at the 255th in ``test_mode``. If the reload completes later, the ports accept symbols from the cycle after it completes. With ``aresetn`` high and ``aclk`` running, the reload ends well within 256 ``clk`` cycles. While ``rst_n`` is low and until that cycle, every symbol is dropped and ``out_x_valid`` and ``out_y_valid`` stay low. STATUS[0] reads 1 once symbols are accepted.

A reset of the bus during the reload restarts the whole reload after the bus reset, because the core reports that it is not loaded until a complete reload has been performed.

The AXI port accepts no address while the bus side is in reset. After the bus reset synchronizer releases, the bus side waits until the acknowledge from the core has been low for 8 ``aclk`` cycles (the bus guard), so that a request sampled by the core just before the reset is consumed while the held data is still stable. Every access waits for the guard, including those that only read or write the register file. The slave performs an access before it raises its ready flags. After a bus reset alone, with the core loaded, an access that is presented from the release on and only reads or writes the register file completes its address handshake at the 13th rising edge of ``aclk`` after ``aresetn`` rises (two edges of the synchronizer, eight of the guard, one to decode and one to raise the ready flag). A CAPX or CAPY read that completes with OKAY completes it three edges later. A core access completes it as RVALID or BVALID rises, at its access time from A0 (see `Crossing to the core`_), with A0 taken as the 9th edge. While a reload is running, AWREADY, WREADY and ARREADY stay low, so after a reset of both domains the first access is accepted once the reload has completed.

Design constants
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 58 24

   * - Name
     - Meaning
     - Value
   * - K
     - Pairs between a pair entering the data path and its output
     - 4
   * - D_FF, D_FB
     - The coefficients used for symbol m include the updates of the symbols n <= m - D, for the feedforward and the feedback filters
     - D_FF = 6, D_FB = 4 (model constants of the same names)
   * - Misalignment
     - Largest difference between the valids of the two streams at which a skew of 255 symbols never overflows
     - 2 cycles
   * - Symbol start
     - First accepting ``clk`` cycle after the core reset synchronizer releases
     - 256
   * - Bus guard
     - ``aclk`` cycles of low acknowledge after a bus reset before a new command
     - 8

Capture-done interrupt
----------------------

The block raises an interrupt at the end of every capture, through bit 2 of IRQ_STATUS and IRQ_ENABLE. A write to IRQ_STATUS is a core access: writing 1 to bit 2 clears the flag, writing 0 leaves it, and the write completes with SLVERR while the core is in reset.

The flag
~~~~~~~~

The flag CAPTURE_DONE is held in the core, in the ``clk`` domain, beside OVERFLOW and MISMATCH.

- The core sets it at the end of the ``clk`` cycle in which a capture writes its 256th entry (entry 255) into both capture SRAMs: the completion.
- A capture that the core restarts before its 256th write has no completion. This holds when the core performs the start in the cycle in which the capture takes its 256th pair, whose write into entry 255 follows in the next cycle; that write sets nothing.
- The core clears the flag at the end of the cycle in which it performs a capture start. A start wins over a completion in the same cycle, so the flag is 0 from the start of every capture until that capture completes, and is never 1 while the core captures.
- The core clears the flag at the end of the cycle in which it performs an IRQ_STATUS write with bit 2 set. A completion in that cycle wins, and the flag stays set, as for OVERFLOW and MISMATCH.
- A core reset clears it, together with the capture unit, so a capture cut short by a core reset never sets it. A bus reset alone leaves it as it is.

The flag crosses into ``aclk`` through the status synchronizer, two flip-flops, as the other status bits do.

What the bus side shows
~~~~~~~~~~~~~~~~~~~~~~~

STATUS.CAPTURE_BUSY (and CAPTURE[0]) is the bus side's busy register OR the synchronized capture status of the core. The busy register is set when a start write is accepted and clears once that transfer is complete and the synchronized capture status is low (see the specification's "Capture" section). A start write counts as accepted at the ``aclk`` edge at which its request to the core rises, the second edge after A0 (see `Crossing to the core`_), so ``irq`` has no CAPTURE_DONE term from the third. With the OR, CAPTURE_BUSY is 1 in every ``aclk`` cycle in which the synchronized capture status is 1, also in the first cycle after a bus reset alone, before the busy register is set again. A CAPX or CAPY read is refused with SLVERR whenever CAPTURE_BUSY is 1.

IRQ_STATUS[2] and its term in ``irq`` are the synchronized flag AND NOT CAPTURE_BUSY. The two status bits are synchronized separately and may resolve one ``aclk`` edge apart; the mask orders them. Hence:

- when IRQ_STATUS reads CAPTURE_DONE = 1, STATUS.CAPTURE_BUSY reads 0 in the same cycle, and a CAPX or CAPY read accepted from then on completes with OKAY and returns the completed capture, until the next start write is accepted;
- when ``irq`` has risen because of CAPTURE_DONE, a CAPX or CAPY read presented in the next cycle or later completes with OKAY, under the same condition;
- from the acceptance of a start write until the end of that capture, IRQ_STATUS[2] reads 0, even while a flag left by an earlier capture has not yet been cleared by the core.

IRQ_STATUS[2] reads 1 no later than the 4th rising ``aclk`` edge after the ``clk`` edge that sets the flag, and ``irq``, where enabled, rises one ``aclk`` edge later. A synchronizer that resolves late adds an ``aclk`` period, which the figure includes.

Colliding requests of the flag
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - A completion and an IRQ_STATUS clear of bit 2 in the same ``clk`` cycle
     - The flag stays set. A completion in any later cycle sets it again. After the write response IRQ_STATUS and ``irq`` show the state after the clear. The core performs a clear in the second ``clk`` cycle of which its synchronized request is high, and a capture start in the third, so of two accesses whose requests resolve in the same cycle the clear acts one cycle before the start.
   * - A completion and a capture start performed in the same ``clk`` cycle
     - The flag is 0 after that cycle and is set only when the restarted capture completes.
   * - A capture start while the capture takes or writes its last entries
     - The capture restarts at entry 0. A start performed in or before the cycle of the 256th take cancels that capture's completion; one performed in the cycle of the 256th write wins over it. Either way the flag is set only when the restarted capture completes, and IRQ_STATUS[2] stays 0 in between.
   * - A start write while a flag from an earlier capture is set
     - CAPTURE_BUSY masks the flag from the acceptance of the start write, and the core clears it when it performs the start. IRQ_STATUS[2] and the term of ``irq`` are 0 from the edges given under `What the bus side shows`_ until the new capture completes.
   * - A core reset during a capture
     - The capture ends without completion, the flag is 0 and stays 0 until a later capture completes. CAPTURE_BUSY falls once the synchronized capture status falls.
   * - A bus reset alone during a capture
     - The capture goes on. CAPTURE_BUSY follows the synchronized capture status from the first cycle after the reset, so a CAPX or CAPY read presented after the reset, which waits for the bus guard, completes with SLVERR while the capture runs. IRQ_ENABLE is reset, so ``irq`` has no CAPTURE_DONE term until software sets IRQ_ENABLE[2] again. The flag of a capture that completes after the reset shows in IRQ_STATUS.
   * - A bus reset alone after a completion
     - The flag stays in the core. IRQ_STATUS[2] reads 1 again a few ``aclk`` cycles after the reset, once the synchronizer has passed it, and ``irq`` follows once IRQ_ENABLE[2] is written with 1.

Software of releases 1.0 and 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Releases 1.0 and 1.1 (VERSION 0x00010001) have no CAPTURE_DONE. They accepted a write of 1 to IRQ_ENABLE bit 2 and ignored it, and read both IRQ_ENABLE[2] and IRQ_STATUS[2] as 0. Software written for them sees the following on this design:

- ``irq`` behaves as before as long as software never writes 1 to IRQ_ENABLE bit 2. A driver that writes 0xFFFFFFFF to IRQ_ENABLE and clears only bits 0 and 1 sees ``irq`` rise at the end of every capture. It stays high until the driver clears IRQ_STATUS bit 2 or IRQ_ENABLE bit 2, or starts the next capture, or until a reset.
- IRQ_STATUS[2] reads 1 after every completed capture, whatever IRQ_ENABLE holds. Software that compares IRQ_STATUS with a value that it expects, rather than testing bits 0 and 1, sees that bit. IRQ_ENABLE[2] reads back what was written.
- VERSION reads 0x00010101 instead of 0x00010001.

No other register, response or time changes. After a bus reset alone, CAPTURE_BUSY follows the synchronized capture status one ``aclk`` edge earlier than in release 1.1, which cannot be seen at the ports, because the bus guard holds every access for longer.

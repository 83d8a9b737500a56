Specification
=============

Kogelberg-XPIC is the joint cross-polar interference canceller of a dual-polarization microwave modem. It sits between the two per-polarization adaptive equalizers and the demappers. It aligns the equalized X and Y symbol streams, removes the cross-polar interference with a 2x2 array of feedforward filters, removes the post-cursor interference of both polarizations with a joint decision feedback unit, and delivers a decision and a soft symbol per polarization. The block takes one symbol per polarization in every cycle of the 140 MHz core clock, which covers 140 Mbaud per polarization and 112 MHz channels.

The filter structure is that of equations (3) and (4) in "A Post-Equalization Technique for PDL Compensation in Coherent Optical Systems", Section 3, with two feedforward taps, FB_TAPS feedback taps and a decision delay of one symbol. The precoding and the spatial decorrelator of equation (5) in that section are not used. The upstream equalizers have converged blindly before this block sees their output (the usual sequence is described in "Modified Radius Directed Equaliser for High Order QAM", Introduction), so every filter here adapts from decisions.

The block is one flat hard macro ``xpic`` on IHP SG13G2 with about 32,000 placed cells and four RM_IHPSG13_2P_256x32_c2_bm_bist SRAMs. Ports and registers are specified in :doc:`interface`.

Release 1.1 of the block is the layout built from commit b476e42 in run r14, from an empty build folder. The sign-off command passes it under the release bars, and the project's own checks pass with nothing on the pending list, so the whole ``make signoff`` ends in pass and the block is signed off. Release 1.0 (commit 213186c, run r11) missed two targets of Clock tree and power grid, register skew on ``clk`` (0.327 ns against 0.3 ns) and skew among the decision registers (0.108 ns against 0.05 ns); release 1.1 meets them with 0.211 ns and 0.018 ns. The placed design has 58,539 cells, more than the estimate above (see Size and FB_TAPS). Release 1.2 (commit 65846ab, run r17) added the capture-done interrupt (see Capture done) to the routed layout of release 1.1 by an ECO, which removed 251 cells and added 420, for 58,707, and it was signed off in the same way. The RTL of this design holds release 1.2's function. Release 2.0 (commit 8928089, run r24) is a new layout of it, built from RTL in the same outline and with the same pins, and draws 54.95 mW on the locked workload against release 1.2's 62.75 mW (see Power); the sign-off command passes it under the release bars with its power goal, and the own checks pass with nothing pending. It has 59,427 placed cells. Release 2.1 (commit 55df8b0, run r26) mends two faults of the register block (see Clocks, resets and modes) and is laid out again in the same way; it draws 55.30 mW, has 58,972 placed cells and is signed off in the same way.

Structure
---------

::

   in_x_* -> input reg -> u_deskew_x -> FIFO -+
                                              +-> pair -> xpic_ffe -> xpic_fb_tail -> xpic_dfe_loop -> output regs -> out_x_*, out_y_*
   in_y_* -> input reg -> u_deskew_y -> FIFO -+               ^            ^                |               |
                                                              +-- xpic_lms <----------------+               +-> xpic_capture -> u_capture_x, u_capture_y
                                                                     ^                                                               |
   s_axi_*, irq <-> xpic_axi_slave <-> xpic_regs <- request, acknowledge -> core registers          capture read on aclk <------------+

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Function
   * - ``xpic_deskew``
     - Input registers, the two deskew FIFOs with their SRAMs and read-ahead flip-flop FIFOs, discard, pairing, overflow and mismatch detection, frame offset measurement
   * - ``xpic_ffe``
     - The four complex feedforward filters ff_xx, ff_yx, ff_xy and ff_yy with taps 0 and 1
   * - ``xpic_fb_tail``
     - Feedback taps 2 to FB_TAPS of fb_xx, fb_yx, fb_xy and fb_yy, added to the feedforward sum one stage ahead of the loop
   * - ``xpic_dfe_loop``
     - First feedback taps of the four feedback filters, final add, rounding, saturation and slicing of both polarizations in one cycle
   * - ``xpic_slicer``
     - Square QAM slicer of 4 to 1024 points, one per polarization
   * - ``xpic_lms``
     - Sign-error LMS of the eight filters, 18-bit accumulators, bus access to them
   * - ``xpic_capture``
     - Writes 256 consecutive output pairs into the capture SRAMs
   * - ``xpic_axi_slave``, ``xpic_regs``
     - AXI4-Lite slave, register file, crossing to the core, reload
   * - ``xpic_sram_2p``, ``xpic_clock_gate``, ``xpic_sync``, ``xpic_reset_sync``
     - Wrappers of the SRAM macro, the clock gate cell ``sg13g2_slgcp_1``, the two-stage synchronizer and the reset synchronizer

The first letter of a filter name is the source polarization and the second the destination, so ff_yx carries Y data into the X output.

Data flow
---------

Each stream is written on its own valid into its deskew SRAM. Both buffers are read as one aligned pair as soon as each holds a symbol. From the pair register to the output registers every data register loads only on the symbol enable ``sym_en``, which is high in the cycles in which a new pair is formed. The data path therefore works per symbol, its latency is fixed in symbols, and a bit-exact model can ignore the cycle timing. Every stage carries a tag that marks a real symbol, so the pipeline contents after a reset never reach the outputs. The output valid flags load in every cycle and are high for one cycle per pair.

The feedforward products of symbol n and n-1 and the feedback products of taps 2 to FB_TAPS are summed to a partial sum P[n] before the loop stage. In the loop stage the first feedback taps multiply the decisions of symbol n-1 of both polarizations, the products are added to P[n], and the result is rounded for the soft output and sliced for the decision. The error of each polarization feeds the LMS, which updates the accumulators a fixed number of symbols later.

Number formats
--------------

.. list-table::
   :header-rows: 1
   :widths: 34 10 16 40

   * - Quantity
     - Bits
     - Format
     - Note
   * - Input I, Q
     - 12
     - Q2.10
     - Range [-2, 2), so the decision grid lies within half of full scale
   * - Accumulator of ff_xx and ff_yy tap 0
     - 18
     - Q2.16
     - Saturating
   * - Accumulator of every other tap
     - 18
     - Q1.17
     - Saturating
   * - Coefficient
     - 8
     - Q2.6 or Q1.7
     - Accumulator bits [17:10]
   * - Decision level
     - 6
     - Q1.5
     - Level j of order 4^k is (2j + 1 - 2^k)·2^-k, j = 0 to 2^k - 1
   * - Exact sum S
     - 
     - units of 2^-17
     - Never rounded or truncated
   * - Soft output
     - 14
     - Q2.12
     - Rounded half up, saturated to [-8192, 8191]
   * - Decision output
     - 10
     - two indices
     - j of I in [9:5], j of Q in [4:0]

Arithmetic
----------

All quantities below are integers in two's complement. Input samples x and y are in units of 2^-10. A coefficient c is the accumulator A shifted right by 10 (arithmetic), so it is in units of 2^-6 for ff_xx and ff_yy tap 0 and in units of 2^-7 for every other tap. Decision levels d are in units of 2^-5. A complex product is c·v = (c_I v_I - c_Q v_Q) + j(c_I v_Q + c_Q v_I).

The sum of the X output of symbol n, in units of 2^-17, is::

   S_x[n] =   2·ff_xx[0]·x[n] + ff_xx[1]·x[n-1]
            +   ff_yx[0]·y[n] + ff_yx[1]·y[n-1]
            - 32 · sum over k = 1 to FB_TAPS of ( fb_xx[k]·d_x[n-k] + fb_yx[k]·d_y[n-k] )

and S_y[n] is formed in the same way from ff_yy, ff_xy, fb_yy and fb_xy. The factor 2 brings the Q2.6 products to units of 2^-17, and the factor 32 brings the feedback products from units of 2^-12. Feedback tap k is the tap with index t = k - 1 in the register map. The decision history and the data of symbol n-1 are 0 after a core reset.

The soft output of each component is::

   soft = saturate to [-8192, 8191] of ( (S + 16) >> 5 )

which rounds half up to units of 2^-12. Only this final sum is rounded.

Slicer
~~~~~~

The slicer works on the exact sum S, never on the rounded or saturated soft value. For QAM order code q (0 to 4 for 4 to 1024 points) each component has b = q + 1 bits, and::

   j = (S >> (18 - b)) + 2^(b-1),  clamped to [0, 2^b - 1]
   d = (2j + 1 - 2^b) · 2^(5-b)

This picks the nearest level, takes the upper level on a tie and clamps to the outer levels. The decision output is {j_I[4:0], j_Q[4:0]} with j zero-extended. The feedback filters use the levels d of both components.

Each polarization holds an active order and a pending order. A write of the QAM register sets the pending orders. The pending order of a polarization becomes active with the next symbol of that polarization that carries a frame marker and reaches the slicer, and that symbol is sliced with the new order. After a core reset the reloaded orders are active at once. The order used for a symbol is used for its decision, its error and its update, and is stored with it in the capture memory.

Adaptation
----------

The error of a polarization is e = soft - 128·d in units of 2^-12, with the rounded and saturated soft value. Its sign is s = s_I + j·s_Q with s = +1 for e >= 0 and -1 otherwise. Filters whose name ends in x use the error of X, and filters ending in y the error of Y. For a tap with data or level v the sign product is::

   u_I = s_I·v_I + s_Q·v_Q
   u_Q = s_Q·v_I - s_I·v_Q

which is s·conj(v). The update of each part of the accumulator is::

   feedforward, Q1.17:   delta = round( -u · 2^(7 - MU_FF) )
   feedforward, Q2.16:   delta = round( -u · 2^(6 - MU_FF) )
   feedback:             delta = round( +u · 2^(12 - MU_FB) )
   A = saturate to [-131072, 131071] of ( A + delta )

where round(v·2^-m) is (v + 2^(m-1)) >> m for m > 0 and exact for m <= 0. The feedforward update has the opposite sign because feedforward products are added and feedback products are subtracted. A set FREEZE bit stops every update of its filter. A change of FREEZE, MU_FF or MU_FB applies to the updates of the symbols whose decisions are registered after the core performs the write. A decision is registered when the next symbol reaches the slicer, so a write while no symbols flow also applies to the update of the symbol that waits at the slicer, one symbol before a QAM write of the same pause.

Updates are applied with a fixed delay in symbols. The coefficients used for symbol m include exactly the updates computed from the symbols n <= m - D_FF for the feedforward filters and n <= m - D_FB for the feedback filters (see :doc:`interface`, "Design constants"). The coefficients used for one symbol are consistent, so a first-tap coefficient used in the loop's product and in any offset folded into P[n] is the same value for that symbol.

After a core reset the real part of ff_xx and ff_yy tap 0 is 0x10000 (1.0) and every other accumulator is 0. With these values and the reset value of FREEZE (0xFF) the block passes both streams through, with soft = 4·input.

A bus write replaces an accumulator in the ``clk`` cycle in which the core performs it and wins over an LMS update of that accumulator in the same cycle. Updates that are applied later add to the written value. Accumulators load on their own clock gate enable, so bus accesses complete whether symbols flow or not.

The loop
--------

The loop register set is the decision registers of both polarizations. In one cycle the decisions of symbol n-1 are multiplied by the first taps of fb_xx, fb_yx, fb_xy and fb_yy, added to P[n], rounded and sliced, and the decisions of symbol n are registered. The loop has no pipeline stage and no timing exception. Its budget at the slow corner (1.08 V, 125 C) with 5% OCV is given below. The flip-flop figures are read from the kit's Liberty for ``sg13g2_sdfrbpq_1`` at a clock transition of 0.1 ns, a load of 24 fF and a data transition of 0.15 ns.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ns
   * - Period
     - 7.14
   * - Setup uncertainty
     - 0.21
   * - OCV, 5% of about 6 ns of path
     - 0.30
   * - Clock to output, ``sg13g2_sdfrbpq_1``
     - 0.44
   * - Setup, ``sg13g2_sdfrbpq_1``
     - 0.36
   * - Decision fanout, one buffer stage
     - 0.20
   * - Skew between loop registers
     - 0.05
   * - Wire between the X and Y halves
     - 0.35
   * - Remaining for logic
     - 5.23

Every term that does not depend on the two newest decisions, including the constant offsets of the level grid, goes into P[n] one stage earlier. The first-tap products and P[n] are summed in one carry-save tree with one fast carry-propagate adder. The slicer works on the unsaturated sum, in parallel with the saturation of the soft value. The decision register holds the decision in the form that the products use, so that no recoding lies in the loop. It is replicated so that no copy drives more than 8 inputs, because each decision bit feeds about 64 inputs. Both polarizations' loop cells form one cluster, which the placer positions freely, without a region or fence. The loop takes P[n] from the feedforward and feedback-tail stages and drives the output registers, whose ports are fixed on the east edge, so the cluster is drawn east toward them. As built in run r14 (release 1.1), its 4,555 cells lie centred at (1465, 578) um on the horizontal centre line, beside the output registers and 639 um east of the die centre, in a bounding box of 309 x 620 um, and the loop report gives +0.295 ns of loop slack at slow with no path from an LMS register into a decision register (+0.323 ns in release 1.0, run r11). A region at the die centre, with the loop cells held in rows through global placement, lost 2.1 ns of loop slack against free placement on an earlier FB_TAPS = 2 netlist; that trial was not kept as a run, and the option is no longer in the flow. The logic figure is an estimate until the loop is timed after placement. The loop is reported on its own at placement and at sign-off, as the worst slack over all paths from the decision registers back to themselves and the bounding box of their cells.

Deskew
------

Each stream has its own FIFO made of a 256x32 SRAM (word {7'b0, frame, i[11:0], q[11:0]}) and a small flip-flop FIFO after the SRAM read. The SRAM is written on the stream's own valid. Each stream reads its SRAM ahead, independently of the other, whenever its flip-flop FIFO has room counting the reads in flight. A pair is formed, and ``sym_en`` is high, when both flip-flop FIFOs hold a symbol. An SRAM entry is read at the earliest in the cycle after it was written, and a write never goes to the address that is read in the same cycle.

Alignment discards DESKEW_X symbols of X and DESKEW_Y symbols of Y, once, after the reload that follows a core reset and after every write of either register. Such a write first flushes both buffers, whether or not symbols flow. The leading stream's buffer then holds the skew. Symbols are accepted only once the core is ready (see :doc:`interface`, "Resets").

Read ahead
~~~~~~~~~~

A buffer with a skew of 255 symbols holds more than 255 symbols, because the partner of each leading symbol still has to pass through the other stream's own SRAM. With three cycles from an input register to the flip-flop FIFO (SRAM write, SRAM read, read register) and the lagging stream's valids up to two cycles late, a leading symbol waits up to 255 + 2 + 3 = 260 cycles, so the leading buffer holds up to 260 symbols. The SRAM can hold no more than 255 of them in a cycle in which it is also read, so at least five symbols must sit in the flip-flop FIFO or in reads in flight. The flip-flop FIFOs are sized so that a skew of 255 symbols never overflows while the valids of the two streams are up to 2 cycles apart at one symbol per cycle each.

Overflow, mismatch and realignment
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A symbol that arrives while its stream's buffer is full is an overflow. The symbol is dropped, both buffers are flushed (every SRAM and flip-flop entry), the sticky flag OVERFLOW is set, and the streams are realigned by their frame markers. Each stream discards symbols up to its next symbol with a frame marker, keeps that symbol, and pairing restarts with the two marked symbols.

Every formed pair is checked. A pair whose two frame markers differ is a mismatch. It is dropped, both buffers are flushed, the sticky flag MISMATCH is set, and the streams are realigned as after an overflow. A wrong DESKEW value, or a flush that cut the streams at different symbols, is therefore corrected at the next frame marker.

Realignment reaches corresponding frames when a frame is longer than the buffer capacity plus the skew. If the flush falls between the two corresponding markers, the leading stream finds the marker of the next frame and the lagging stream buffers from its current frame. With frames longer than the capacity plus the skew, that buffer overflows before the next marker comes, and the second realignment pairs corresponding frames. With shorter frames the streams can settle whole frames apart, which the markers cannot show. Frames of 1024 symbols or more meet the condition at every skew. Pairs already in the data path when a flush happens are not affected, and the data path state (histories, coefficients) carries on.

A DESKEW_X or DESKEW_Y write ends a realignment under way, and the streams pair after its discards. If they are then out of step, the next frame marker realigns them.

Frame offset
~~~~~~~~~~~~

Each stream has a 16-bit counter of the symbols that its input register takes, and a register that latches the counter at every frame marker of that stream. FRAME_OFFSET is the difference of the two registers. Which symbols count, when the value is valid and how it sets DESKEW_X and DESKEW_Y are given in :doc:`interface`, "Registers".

Capture
-------

A capture writes the next 256 output pairs, one per output valid, into ``u_capture_x`` and ``u_capture_y`` at entries 0 to 255. Each word holds the order code, the frame marker and the soft I and Q values. The core's ``capture_running`` is high from the start command to the 256th write.

The bus side sets ``capture_busy`` in the ``aclk`` domain when the start write is accepted (see :doc:`interface`, "What the bus side shows"), after any capture read in progress. In every other cycle ``capture_busy`` loads the OR of "the start transfer is in flight" and the synchronized ``capture_running``, so it clears at the first edge at which that transfer is complete and the synchronized ``capture_running`` is low. The core raises ``capture_running`` in the cycle in which it raises the acknowledge, so busy cannot clear before the capture has started. A core reset drops ``capture_running`` and so clears busy. A bus reset alone clears ``capture_busy``, which is set again one edge after the synchronized ``capture_running`` is seen high. The bus side's ``busy``, which drives STATUS[1], CAPTURE[0] and the refusal of CAPX and CAPY reads, is ``capture_busy`` OR the synchronized ``capture_running``, so it follows the capture from the first cycle after a bus reset, one edge earlier than ``capture_busy`` alone. While busy, capture reads complete with SLVERR, so the memory is never read on port B while port A writes it.

Capture done
~~~~~~~~~~~~

The flag CAPTURE_DONE and its interrupt behave at the ports as :doc:`interface`, "Capture-done interrupt" states. The capture unit holds its capture state in ``taking``, which a start sets and the 256th take clears. It reports a completion, ``capture_complete``, in the cycle in which it writes entry 255 while ``taking`` is clear. That is the 256th write of a capture that was not restarted. After a start performed in the cycle of the 256th take, ``taking`` is set in the write cycle whether or not a pair arrives then, so that write reports nothing. The core side of ``xpic_regs`` holds ``capture_done_flag`` beside ``overflow_flag`` and ``mismatch_flag``::

   capture_done_flag <= ~capture_start & (capture_complete | (capture_done_flag & ~clear_mask[2]))

where ``capture_start`` is the register that starts the capture unit, so the start wins over a completion and a completion over a clear. ``core_rst_n`` resets it. The flag is the top bit of the six-bit status synchronizer ``u_status_sync``. On the bus side, IRQ_STATUS[2] is the synchronized flag AND NOT ``busy``, ``irq_enable`` is three bits wide with reset value 3'b011, and the clear command carries bits [2:0]. VERSION holds REVISION = 1 in bits [11:8].

``capture_done_flag`` is on ``clk``, and the flag's two synchronizer stages and ``irq_enable[2]`` are on ``aclk``. As in every synchronizer, the first stage stays a plain flip-flop. The others are scan flip-flops, ``capture_done_flag`` in a ``clk`` chain and the other two in chain 7.

Configuration crossings
-----------------------

The register file is in the ``aclk`` domain. Configuration, coefficient, status, clear and capture accesses reach the core as a command with held data, qualified by a four-phase request and acknowledge. The bus side holds ``cmd[2:0]``, ``addr[7:0]`` and ``data[31:0]`` and raises ``req``. The core synchronizes ``req``, acts once on its rising edge and captures the held data in that cycle, performs the command, raises ``ack`` and lowers it when the synchronized ``req`` is low. The bus side lowers ``req`` after it sees ``ack`` high, and the transfer is complete when the synchronized ``ack`` has fallen. Data returned by the core is held from the rise of ``ack`` to the next command. The core loads it once, in the cycle in which it raises ``ack``, so a FRAME_OFFSET read returns the offset of that cycle and not a newer one. The access time and the last symbol that a FRAME_OFFSET read counts are given at the ports in :doc:`interface`, "Crossing to the core" and "Colliding requests".

The held ``cmd``, ``addr`` and ``data`` registers are not reset by ``aresetn``, and after a bus reset the bus side starts no command until the synchronized ``ack`` has been low for 8 consecutive ``aclk`` cycles. A request that the core sampled just before the bus reset is therefore completed with the data that was meant. Core status returns through synchronizers. Every crossing is bounded by a maximum delay of 7.14 ns that ignores clock latency, with hold not checked.

Reload
~~~~~~

The core holds ``cfg_loaded`` low from a core reset until it performs the COMMIT command, and ``cfg_loaded`` is synchronized into ``aclk``. Whenever the bus side is idle and out of reset, sees the core out of reset and sees ``cfg_loaded`` low, it sends the whole reload from the start: CTRL, MU, QAM, DESKEW_X, DESKEW_Y, COMMIT. New bus accesses wait while a reload runs. A reload that a bus reset cut short is therefore sent again in full. ``core_ready`` is high when ``cfg_loaded`` is high and at least 256 ``clk`` cycles have passed since the core reset was released, so that the first accepting cycle is fixed whenever the reload ends in time.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 30 40

   * - Clock
     - Period
     - Uncertainty, hold and setup
     - Domain
   * - ``clk``
     - 7.14 ns
     - 0.05 ns, 0.21 ns
     - Data path, deskew, LMS, capture write, core side of the crossing
   * - ``aclk``
     - 14.28 ns
     - 0.05 ns, 0.43 ns
     - AXI slave, register file, capture read, bus side of the crossing

The two clocks are asynchronous. Each reset is asserted asynchronously and released through a two-stage synchronizer of its own domain (``core_rst_n`` from ``rst_n``, ``bus_rst_n`` from ``aresetn``). ``rst_n`` is synchronized into ``aclk`` as well (``u_core_alive_sync``), and its output clears the request to the core at once, so the core never takes a stale request when it leaves reset. Every other decision of the bus side takes ``core_on``, a register without a clear behind a first stage of its own that ``rst_n`` clears. It falls at the first ``aclk`` edge after ``rst_n`` falls, also for a reset shorter than an ``aclk`` period, so every bus-side register sees the same value at each edge. It rises at the edge at which the synchronizer's output rises, or one edge before or after it when the two first stages resolve a release differently. While the bus side waits for the acknowledge it raises the request in every cycle, so a transfer started one edge before the synchronizer lets the request go still reaches the core.

A core reset alone returns the data path, the deskew buffers, the coefficients, the capture unit, the sticky flags and ``cfg_loaded`` to reset. The bus side abandons a transfer that the core reset meets, with the response given in :doc:`interface`, "Colliding requests", and reloads the core after the reset. A bus reset alone returns the register file to its defaults, lowers the request and idles the AXI outputs. The core runs on with the configuration it holds and needs no reload. What each port shows after each reset is given in :doc:`interface`, "Resets".

In ``test_mode`` every reset synchronizer passes its reset port straight through, so that the scan ports control every reset. ``test_mode`` stays 1 through scan capture, which is timed by the functional mode because ``test_mode`` only selects the reset source.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Mode
     - Case analysis
     - Clocks
   * - ``func``
     - ``scan_en`` = 0, ``test_mode`` = 0
     - ``clk`` 7.14 ns, ``aclk`` 14.28 ns
   * - ``shift``
     - ``scan_en`` = 1, ``test_mode`` = 1
     - ``clk`` and ``aclk`` 40 ns (25 MHz), in phase from the tester

In ``shift`` the paths between the two clocks are timed at the 40 ns period, because the tester drives both clocks in phase. ``rst_n`` and ``aresetn`` then reach the registers of both domains through the reset bypass.

Scan and clock gating
---------------------

Every register is a scan flip-flop except the first stage of each synchronizer. There are eight chains, chains 0 to 6 on ``clk`` and chain 7 on ``aclk``, so no chain crosses a domain. The chains are stitched by the flow, and ``scan_out`` is tied low in the RTL.

Clock gates are explicit ``xpic_clock_gate`` instances of ``sg13g2_slgcp_1``. They gate the data path registers on ``sym_en``, the coefficient accumulators on their update or bus enable, and the capture unit. The gate's test enable is ``scan_en``, so every clock runs during shift.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 26 18 18 38

   * - Instance
     - Port A
     - Port B
     - Content
   * - ``u_deskew_x``, ``u_deskew_y``
     - write, ``clk``
     - read, ``clk``
     - Frame marker, 12-bit I, 12-bit Q
   * - ``u_capture_x``, ``u_capture_y``
     - write, ``clk``
     - read, ``aclk``
     - Order code, frame marker, 14-bit soft I and Q

Each SRAM is 702.83 x 136.97 um with its signal pins on one long edge and blocks Metal1 to Metal4. Its clock to output is 5.26 to 5.57 ns at the slow corner, so the read data is registered at the SRAM pins with no logic in between. Its input hold is up to 1.03 ns at the slow corner. The SRAM clocks are taken from the tree 0.5 to 0.7 ns ahead of the registers around them, which serves both the read path and the hold. A_DLY and B_DLY are tied to 1 and the BIST ports are tied inactive.

Floorplan
---------

The die is a rectangle 1.4 times as wide as high, with the core inside at a uniform margin. The margin is 30.24 um, the smallest value that lies on both the placement site grid and the row grid. Utilization is counted as (synthesized cell area + SRAM area) / core area and starts at 56%.

The plan's first estimate was 440,000 um2 of cells (2,300 scan flip-flops at 64 um2 and 26,000 other cells at 11 um2) and 385,000 um2 of SRAM, for a core of about 1.47 mm2. The synthesized netlist is larger. The table gives the figures of the flow's synthesis of commit 1c04f54 (run r05), with the buffers that ABC inserts left out, because the flow removes them before placement.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area
   * - 3,772 flip-flops
     - 184,786 um2
   * - 49 clock gates
     - 1,511 um2
   * - 45,301 other cells
     - 426,972 um2
   * - Cells, 49,122 in all
     - 613,269 um2
   * - Four SRAMs at 702.83 x 136.97 um
     - 385,067 um2
   * - Core at 56%, (613,269 + 385,067) / 0.56
     - 1,782,743 um2

A die of W x H with W = 1.4 H and a core of (W - 2m) x (H - 2m) gives, after rounding to the site and row grids, a die of 1652.64 x 1183.14 um (1,955,304 um2, ratio 1.397) and a core of 1592.16 x 1122.66 um (1,787,454 um2, 55.9%). Scan replacement, clock tree and timing repair add area after this count, so placed utilization is higher (65% after the clock tree in run r04). The RTL was frozen at the content of commit d53bdbb, after the first full pass to GDS and sign-off (runs r05 and r07), and this outline is fixed with it. A later RTL change needs a reason from a report, a review or a failing test, recorded with the change. The first such change is release 1.2's capture-done interrupt, whose reason is that release, and it keeps the outline. The second is release 2.1's mend of the register block, whose reasons are a testbench run and an own check that fail on release 2.0's RTL (a write with WSTRB = 0 reached the core, and the bus side took the core reset's asynchronous assertion as data).

Size and FB_TAPS
~~~~~~~~~~~~~~~~

FB_TAPS sets the number of feedback taps per filter and moves the area most. A flat Yosys count of the first full RTL gave 49,391 cells at FB_TAPS = 2 and 41,557 at FB_TAPS = 1, so each feedback tap costs about 7,800 cells. FB_TAPS = 1 comes nearest the planned 32,000 placed cells and is the design's value; the RTL is written for 1 to 3. With FB_TAPS = 1 the feedback tail holds only the folded grid offset of the first taps. The placed design still has about 56,000 cells (run r03), because the feedforward array alone is 32 products of 12 by 8 bits, so the block is larger than the plan's estimate.

::

                          north: aclk, aresetn, s_axi_*, irq
    +-------------------------------+  gap  +-------------------------------+
    | u_deskew_y    R0, pins south  |  bus  | u_capture_y   R0, pins south  |
    +-------------------------------+       +-------------------------------+
    | in_y_*   deskew Y read registers   bus logic   capture Y strip        |  out_y_*
    |          feedforward (Y rows)      LMS         output registers Y     |
    | clk,     ---------- feedback tail -------------------- loop X | Y --- |
    | rst_n    feedforward (X rows)      LMS         output registers X     |
    | in_x_*   deskew X read registers               capture X strip        |  out_x_*
    +-------------------------------+       +-------------------------------+
    | u_deskew_x    MX, pins north  |  gap  | u_capture_x   MX, pins north  |
    +-------------------------------+ scan  +-------------------------------+
                          south: scan_en, test_mode, scan_in, scan_out

Each SRAM lies in one corner of the core, flush with two core edges, with its pin edge toward the logic band between the two rows. The Y polarization takes the upper half of the band and X the lower half, so each stream runs from west to east past its own deskew and capture SRAM, and the loop lies across the centre line where the halves meet, at the east end of the band next to the output registers (see The loop). No cell can be placed where it reaches the rest of the block only around an SRAM, because every SRAM edge but the pin edge lies on the core boundary or on a gap.

The abstract interleaves the data pins of both ports bit by bit along the whole pin edge, with the control pins of both ports in the middle, so no orientation separates the ports. The northern SRAMs are placed R0 (pins south) and the southern ones MX (pins north). The read registers and write drivers of both ports form one strip along each pin edge, and at the capture SRAMs the ``aclk`` read registers share that strip with the ``clk`` write logic.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Size
     - Derivation
     - Value
   * - Band height
     - 1122.66 - 2 x 136.97
     - 848.72 um
   * - Gap between the SRAMs of a row
     - 1592.16 - 2 x 702.83
     - 186.50 um
   * - Gap less the two 10 um keep-outs
     - 186.50 - 2 x 10
     - 166.50 um
   * - Keep-out on the pin edge
     - room for the pin registers and drivers
     - 4 um
   * - Free area for cells
     - band and both gaps, less the keep-outs
     - about 1,385,000 um2
   * - Band density at synthesis
     - 613,269 / 1,385,000
     - 44%
   * - Band density routed
     - 788,199 um2 of cells after scan, tree and repair (run r14, the build of release 1.1)
     - 57%

The ports are placed at two routing tracks each, which is 0.96 um on the vertical Metal2 pins of the north and south edges and 0.84 um on the horizontal Metal3 pins of the west and east edges.

.. list-table::
   :header-rows: 1
   :widths: 25 35 15 25

   * - Edge
     - Ports
     - Count
     - Length needed
   * - North gap
     - ``aclk``, ``aresetn``, ``s_axi_*``, ``irq``
     - 115
     - 110 um of 166.5
   * - South gap
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 18
     - 17 um of 166.5
   * - West, inside the band
     - ``in_y_*`` above, ``clk`` and ``rst_n`` at the middle, ``in_x_*`` below
     - 54
     - 45 um of 848.7
   * - East, inside the band
     - ``out_y_*`` above, ``out_x_*`` below
     - 80
     - 67 um of 848.7

The AXI logic sits below the north gap, and the scan ports enter the south gap, whose cells belong to any chain. Signals cross the SRAMs on Metal5 only, which runs along the rows, and no path needs to cross one. The keep-out around each SRAM is set explicitly, 10 um on its free sides and 4 um on its pin edge, because the platform's default of 40 um would take the band density to about 66%.

Clock tree and power grid
-------------------------

``clk`` enters at the middle of the west edge, and its tree is taken to the centre of the band before it branches. Its branches reach the register strips along the four SRAM pin edges from the band side. ``aclk`` enters in the north gap and has branches to both capture strips and the bus logic. The targets at the slow corner are at most 1.8 ns of insertion delay and 0.3 ns of skew between registers, apart from the SRAM clock lead, as measured by the project's clock report. The tree keeps every clock net at a fanout of 8 or less, as the kit's Liberty requires. The loop's decision registers share the lowest level of the tree that clustering allows, fed from one branch, with at most 0.05 ns of skew among them at slow, because the loop budget has no room for more.

As built in release 1.1 (run r14), the decision registers, which all lie behind one clock gate, have a branch of their own after the tree builder (``flow/scripts/loop_branch.tcl``): one clone of that gate at the centre of the 180 registers, and behind it three levels of ``sg13g2_buf_16`` with fanouts 6, 5 and 6, so that each of the 30 leaves drives 6 registers. Each group is cut in halves along its longer side with equal numbers of registers, and each buffer stands at the centre of what it drives. The clone is fed from the ungated tree net, within 600 um, that puts the branch's mean arrival nearest the mean of the other ``clk`` registers, which moves the whole branch and sizes no leaf on its own. The rest of the ``clk`` tree is then trimmed (``flow/scripts/clock_trim.tcl``): gate clones that the tree builder left late behind its balancing buffers move one level up, and registers still more than 0.26 ns before the latest get a buffer of their own, no smaller than ``buf_2``. Run r14 gives, at slow on the final database, an insertion delay of 1.734 ns, 0.211 ns of register skew and 0.018 ns among the decision registers, with +0.295 ns of loop slack.

From release 2.0 on, each leaf buffer of the tree, one that drives no other tree buffer and no clock gate, is sized down after the tree builder to the smallest of ``sg13g2_buf_4``, ``_8`` and ``_16`` whose output slew at slow stays within 0.10 ns (``flow/scripts/clock_sizes.tcl``), before the loop branch and the trim. The tree builder takes ``sg13g2_buf_16`` for every buffer it adds, and the leaves drew most of the 19.3 mW that those buffers took in run r18 (see Power). The levels above the leaves keep their size, so the slew into every leaf stays as built. The smaller leaves spread the registers more once routed, so the routed timing ECO gives every ``clk`` register that arrives more than 0.27 ns before the latest on extracted parasitics a lift buffer of its own for each leaf net (``flow/scripts/eco_lift.tcl``), sized as the trim sizes its buffers. In the first candidate of release 2.0 (run r21) the latest register arrived at 1.853 ns on the final database, over the specification's 1.8 ns, so release 2.0 adds three steps for the insertion delay. An ``sg13g2_buf_16`` stands in the core at the ``clk`` pin, which lies on the left edge of the die, 886 um from the tree's root buffer (``flow/scripts/clock_port.tcl``); every ``clk`` sink then arrives 0.04 ns earlier at the tree stage. The trim may move any cell on the latest register's clock path one level up, not the gate clone alone: the gate clone first, then the cells above it, then those below it, wherever the net ahead has a free load, is not the port's, and has no SRAM clock pin or decision register below the moved cell, and a move that makes the latest register later is undone. After the moves, the leaves of registers that still arrive after 1.84 ns at slow with placement parasitics (1.78 ns in release 2.0) take the next larger size where that makes them earlier by 5 ps or more; and the routed timing ECO does the same, on extracted parasitics, for registers after 1.76 ns, before its lift of early registers, in each of its two rounds (one in release 2.0).

The grid has Metal1 rails, horizontal Metal5 straps and vertical TopMetal1 straps. The TopMetal1 straps are the block's supply pins, because TopMetal2 belongs to the chip. The Metal5 straps cross the Metal4 supply pins of each SRAM. The VDD pins of the data columns lie within 47 um of the pin edge and the array supply beyond 53 um, so each SRAM has two Metal5 straps per net on its far half and one VDD strap 44 um from its pin edge, which keeps the 42 um next to the pin edge free for signals. The SRAM supply pins whose names end in "!" have explicit global connections. Signals use Metal1 to Metal5. The static drop must stay within 3% of the supply on VDD and on VSS.

Power
-----

The power figure is the sign-off's ``power_mw``: the testbench run ``+test=workload`` simulated on the final netlist without cell delays, ``func`` mode, the typical corner (typ_1p20V_25C), extracted parasitics, averaged over the whole run of 26.92 us (3,770 ``clk`` cycles). The specification's limit is 56.4 mW, 10% below release 1.2 (62.75 mW in run r17). Two thirds of the run (2,506 cycles) is traffic at one symbol pair per cycle, and the rest is idle: reset and configuration before the traffic (395 cycles) and coefficient read-back after it (869 cycles). Glitches are not counted, because the activity comes from a zero-delay simulation.

The flow's own power report (``make -f flow/Makefile power-report STAGE=... VARIANT=...``) simulates the same run on the netlist of any stage and reports the groups, the units and the largest instances for the whole run and for the traffic and idle windows, with placement estimates before routing and extracted parasitics after it. On the baseline's final database (run r18) it reads 63.09 mW for the whole run, against the sign-off's 63.23 mW. The SRAMs' internal power is given in their Liberty under conditions on several pins at once, which the timer forms from each pin's own duty, so the macro group of the whole run (7.66 mW) is not the time-weighted mean of its windows (11.30 mW).

Baseline
~~~~~~~~

Run r18 is release 1.2's RTL through release 1.1's flow. Its groups, from the sign-off and from the flow's report on the same database:

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Whole run (sign-off)
     - Traffic
     - Idle
   * - Clock (tree buffers and clock gates)
     - 20.99
     - 28.26
     - 6.58
   * - Sequential
     - 20.55
     - 29.12
     - 2.70
   * - Combinational
     - 14.02
     - 20.79
     - 0.42
   * - Macro
     - 7.67
     - 16.86
     - 0.29
   * - Total
     - 63.23
     - 95.03
     - 9.98

Internal power is 45.70 mW of the whole, switching 17.52 mW and leakage 0.01 mW. In traffic the units draw, in mW: clock tree 26.38, ``u_ffe`` 18.18 (11.35 of it combinational), ``u_deskew_x`` and ``u_deskew_y`` 8.52 each (the SRAMs), ``u_lms`` 15.22, ``u_dfe_loop`` 9.59, ``u_deskew`` 5.54, ``u_fb_tail`` 1.01 and ``u_regs`` 0.82. In idle every data path gate is closed, and 6.0 of the 9.98 mW are the clock tree above the gate clones and the ungated registers.

The tree builder chose ``sg13g2_buf_16`` for every buffer it added, also for the 786 leaf buffers that each drive up to 8 register clock pins a few microns away. The 1,035 such buffers draw 19.30 mW of the whole run. They are the one large item that the flow can change without touching the function.

Out of reach
~~~~~~~~~~~~

No lever of this release reaches these parts, about 42 mW of the 63.23 mW:

- The deskew SRAMs write and read in every traffic cycle (7.67 mW over the run).
- The registers draw 20.55 mW, 18.29 mW of it internal power, which comes with every clock edge behind an open gate and with every change of their data. Only fewer registers or fewer cycles with an open gate would lower it, and both change the RTL.
- The combinational logic of the feedforward products, the LMS updates and the loop switches with the data (14.02 mW). Its form is the synthesis script's, and a different adder form saves little (below).

Levers
~~~~~~

Ranked by the expected saving over the whole run:

.. list-table::
   :header-rows: 1
   :widths: 40 14 22 24

   * - Lever
     - Saving (mW)
     - Judged at
     - Taken
   * - Leaf buffers of the clock tree sized to their loads: each tree buffer that drives no other tree buffer and no clock gate takes the smallest of ``sg13g2_buf_4``, ``_8`` and ``_16`` whose output slew at slow stays within 0.10 ns (``flow/scripts/clock_sizes.tcl``)
     - 8.77 at the tree stage (run r19), 8.71 at sign-off (run r20)
     - Tree stage, propagated clocks, flow's power report (run r19)
     - yes, runs r20 to r24; the steps that hold the insertion delay in release 2.0 (run r22, Clock tree and power grid) and the fixed pins leave the clock group 0.42 mW above r20's, and release 2.0 draws 54.95 mW (run r24) and release 2.1 55.30 mW (run r26)
   * - Upper levels of the tree sized down as well
     - about 3
     - Tree stage (run r19)
     - no: with the level above the leaves sized too, the latest registers arrived 0.18 ns later, and the register skew after the trim was 0.46 ns against 0.25 ns with the leaves alone
   * - A gate of the symbol enable ahead of the tree above the gate clones, which stops it in idle
     - at most 2.0 (6.0 mW of idle clock tree over a third of the run)
     - RTL change with a proof, then the tree stage
     - no
   * - Cells on paths with slack sized down after the post-tree repair and after the routed repair (``repair_timing -recover_power``)
     - about 0.3
     - After each repair, with fanout, slew, capacitance, hold at fast and the loop slack held
     - no
   * - Brent-Kung carry trees in place of the platform's Kogge-Stone map in synthesis
     - about 0.3
     - Placement
     - no

The second lever's figure is the clock tree's remaining 11.5 mW at the tree stage of run r19 less what ``sg13g2_buf_8`` would draw in the ~270 upper buffers. The fourth comes from a trial on r18's tree database, where ``repair_timing -recover_power 100`` with a setup margin of 0.3 ns resized 644 cells and lowered the default-activity estimate by 1.7%, and left 0.005 ns of hold, so hold repair would have to follow. The fifth comes from synthesizing ``xpic_ffe`` alone with the two maps, which differ by 3.2% of its cell area. Radix-4 Booth multipliers (Yosys ``synth -booth``) made that module 15% larger and were dropped.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Path or size
     - Derivation
     - Margin
   * - Loop, decision to decision
     - Budget table above
     - 5.23 ns for logic
   * - SRAM read to read register
     - 7.14 - 0.21 - 5.35 - 0.36 - 0.27 (OCV), before the early SRAM clock
     - 0.95 ns
   * - Register to SRAM input, hold
     - 1.03 ns required, less 0.5 to 0.7 ns of early SRAM clock
     - 0.33 to 0.53 ns of data delay needed
   * - Symbol inputs to the first register
     - 7.14 - 2.9 - 0.21 - 0.36
     - 3.67 ns
   * - Output register to output pin
     - 7.14 - 3.6 - 0.21, including clock insertion and clock to output
     - 3.33 ns
   * - AXI inputs and outputs
     - 14.28 - 6.4 - 0.43
     - 7.45 ns
   * - Crossings
     - maximum delay between the domains
     - 7.14 ns
   * - Deskew buffer
     - 255 + 2 + 3 symbols held, 255 of them in the SRAM
     - 5 symbols outside the SRAM
   * - Static IR drop
     - 3% of 1.2 V per rail
     - 36 mV

The SRAM figures are read from the kit's Liberty for the macro at the slow corner, with 5.35 ns of clock to output at a clock transition of 0.15 ns. The cell areas are estimates. No figure in this chapter comes from a synthesis, placement or timing run of this design.

Reference model
---------------

``model/xpic_model.py`` implements the data path after the deskew per symbol, with the arithmetic of this chapter in Python integers. It takes aligned pairs with frame markers and the configuration (FREEZE, MU_FF, MU_FB, QAM orders with their pending semantics, FB_TAPS, initial accumulators) and returns, per symbol, the exact sums, soft values, decision indices and levels, the frame marker, the order codes, the coefficients used and the accumulators after that symbol's updates. D_FF and D_FB are constants at the top of the file. The file also holds a symbol-level model of the deskew alignment and a channel generator for test vectors. ``make model-check`` runs its self-checks, which exit with an error on a wrong result.

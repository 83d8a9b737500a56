Design review
=============

Each finding below is a fault of the plan, stated with the case in which it fails. Findings R1 to R17 come from the plan's design review, S1 to S5 from a second reading of the plan against the requirements, and F1 to F3 from the review of the floorplan revision that followed the first full pass; the cases were found by reading, and the runs named in the last column are what tests them here. Every fix is part of the specification, and the last column names the testbench run (``+test=NAME``) or the flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 39 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The update added the data with the sign of e = soft - decision. For 16-QAM with a gain of 1.05 every update of ff_xx tap 0 is positive, and the tap runs to its rail within about a thousand symbols.
     - high
     - Feedforward coefficients move by -2^-MU·s·conj(x) and feedback coefficients by +2^-MU·s·conj(d).
     - ``converge``
   * - R2
     - Both buffers were read together, so pair k was X_k with Y_k whatever the delays were. With the X marker on X_0, the Y marker on Y_100 and DESKEW_X = 100 the first pair was still X_0 with Y_0.
     - high
     - Each stream discards its programmed count once and the leading stream's buffer holds the skew.
     - ``deskew``
   * - R3
     - With Q1.11 inputs the outer 1024-QAM level was 31/32 of full scale. With 0.1 coupling an equalizer output of 1.066 clipped to 0.9995 and was sliced one level low after cancellation.
     - high
     - Inputs are Q2.10, so the grid lies within half of full scale.
     - ``converge``
   * - R4
     - With every register loaded on the symbol enable, ``out_x_valid`` stayed high between pairs, and at 56 Mbaud the demapper took 5 symbols for every 2.
     - medium
     - The valid flags load in every cycle.
     - ``sparse``
   * - R5
     - With Q2.6 coefficients in every tap, three taps each off by 1/128 moved a 1024-QAM corner by up to 0.045, beyond the half spacing of 0.031.
     - medium
     - Every tap except ff_xx and ff_yy tap 0 uses a Q1.17 accumulator and a Q1.7 coefficient.
     - ``converge``
   * - R6
     - A 256-entry buffer could not hold 255 symbols of skew when the valids differ. With DESKEW_X = 255 and Y one cycle after X, the pair was read in the cycle in which X wrote that address.
     - high
     - Read-ahead flip-flop FIFOs after each SRAM, sized for a misalignment of 2 cycles. Overflow flushes, flags and realigns.
     - ``deskew``, ``overflow``
   * - R7
     - Accumulators loaded only on the symbol enable, so a coefficient write with no traffic was never acknowledged and BVALID never rose.
     - high
     - A bus access loads its accumulator on its own enable, and the response comes within the access time stated in the interface specification, whether symbols flow or not. The bus write wins over an LMS update in the same cycle.
     - ``coef`` (access time checked with and without traffic)
   * - R8
     - With a toggle handshake, ``aresetn`` after an odd number of writes returned the bus toggle to 0, and the core loaded the reset values.
     - high
     - Four-phase handshake in which the core acts only on a rising request, and a bus reset only lowers the request.
     - ``reset_bus``
   * - R9
     - The core's handshake registers reset while the bus side's stayed set, so the held coefficient write was performed again after ``rst_n``.
     - high
     - ``rst_n`` is synchronized into ``aclk``. During a core reset a pending access ends with SLVERR and the bus side returns to idle.
     - ``reset_core``
   * - R10
     - After a core reset the core took symbols two edges after ``rst_n`` rose, with the default skew and order until the reload and the next frame marker.
     - medium
     - No symbols until the reload is done, reloaded orders apply at once, and the first accepting cycle is fixed.
     - ``reset_core``
   * - R11
     - Clock to output and setup of ``sg13g2_sdfrbpq_1`` take 0.80 ns at slow, not 0.55 ns, and each decision bit drives about 64 inputs, so a buffer stage lies in the loop. About 5.2 ns remained for about 5.2 ns of logic.
     - high
     - Budget restated from the Liberty, decision registers replicated to a fanout of 8, loop timed after placement before RTL freeze.
     - Loop report at placement and at sign-off
   * - R12
     - A first-tap coefficient folded into P[n] as a grid offset could differ from the one in the loop's product, mixing two values in one sum when the tap changes.
     - low
     - One coefficient value per symbol for both uses.
     - ``converge``, ``workload`` (bit-exact under adaptation)
   * - R13
     - Truncating the shift by MU biased every update by half a step.
     - low
     - The shifted terms are rounded half up.
     - ``converge`` (bit-exact)
   * - R14
     - The SRAM input hold of up to 1.03 ns at slow fails with a clock balanced to the registers.
     - low
     - SRAM clocks taken 0.5 to 0.7 ns early, which also serves the read path.
     - Hold and setup at sign-off, slow and fast
   * - R15
     - The plan left open whether 1.4:1 is the ratio of the die or of the core, and with a core margin the two differ.
     - low
     - The ratio is the die's, with the core inside at a uniform margin.
     - Floorplan check in CI
   * - R16
     - After a reset of the bus alone, a capture still running in the core could be read.
     - low
     - The bus side uses the synchronized capture status of the core.
     - ``capture``
   * - R17
     - With ``test_mode`` dropped during scan capture, the reset synchronizers would take the resets out of scan control.
     - low
     - ``test_mode`` stays 1 through scan capture, which is timed by ``func``.
     - Scan shift simulation
   * - S1
     - Realignment after a flush counted the discards from an arbitrary instant, so the streams could be paired with the wrong symbols for good.
     - high
     - Realign at corresponding frame markers after every overflow or mismatch, and check the markers of every pair.
     - ``overflow`` (one stream faded until overflow, pairing checked at the output markers)
   * - S2
     - A skew of 255 with one 256-entry buffer overflows, or reads and writes one address in one cycle.
     - high
     - Each SRAM reads ahead on its own into flip-flop entries sized for 255 symbols plus 2 cycles of misalignment.
     - ``deskew`` (skew 255, valids one and two cycles apart)
   * - S3
     - The capture memory could be read while a new capture was already writing it.
     - medium
     - Busy is set in ``aclk`` when the start is accepted and cleared only when the core's completion is seen.
     - ``capture`` (read right after a start returns SLVERR)
   * - S4
     - A bus reset could change the held handshake data after the core had sampled the request, so the core performed a command with the wrong data.
     - high
     - The held command, address and data are not reset by ``aresetn``, and the bus side waits 8 ``aclk`` cycles of low acknowledge after a bus reset.
     - ``reset_bus`` (``aresetn`` right after a coefficient write request, then the coefficient holds the written value)
   * - S5
     - A bus reset during the core's reload left the core stopped or half configured.
     - high
     - The core reports that it is not loaded from its reset until a complete reload, and the bus side restarts the whole reload.
     - ``reset_reload`` (``aresetn`` during the reload after ``rst_n``, then symbols flow with the default configuration)
   * - F1
     - The abstract interleaves the data pins of both SRAM ports bit by bit along the whole pin edge, with the control pins of both ports in the middle, so no orientation puts each port's pins toward its own logic, and clock nets do run along every SRAM edge.
     - high
     - The northern SRAMs are placed R0 and the southern ones MX. The read registers and write drivers of both ports form one strip along each pin edge, reached by the ``clk`` and ``aclk`` trees from the band side.
     - Floorplan check (corner and orientation of each SRAM), clock report (SRAM clock lead), run r09
   * - F2
     - A global skew target of 0.3 ns can put 0.3 ns between an X and a Y copy of the decision registers, which is the whole loop margin. At least 12 leaf nets are needed for them under a fanout of 8.
     - high
     - The decision registers get a skew target of their own, 0.05 ns at slow, and a clock branch of their own behind one clone of their gate (see the specification, Clock tree and power grid).
     - Clock report and loop report on every routed run. Clustering the clones apart missed the target: runs r10 and r11 had 0.108 ns of skew among the 180 decision registers at slow, because their 8 clones hung on different leaves of the tree, one a level deeper. Since release 1.1 the decision registers have one clone and a branch of their own with equal levels and leaves of 6 registers: run r14 has 0.018 ns of skew among them at slow on the final database (1.618 to 1.636 ns), and the loop report gives +0.295 ns of loop slack
   * - F3
     - The first-tap coefficients change with every symbol, so a path from an LMS accumulator through the loop's products into a decision register is as deep as the loop itself.
     - high
     - The loop multiplies registered copies of the first-tap row values (``value_i``, ``value_q``, ``value_both`` in the loop unit), loaded from the accumulator outputs in the symbol before their use, so no accumulator lies on a path into a decision register.
     - Worst paths into the decision registers at placement and sign-off (run r09)

Capture-done interrupt (release 1.2)
------------------------------------

Findings C1 to C5 come from the review of the plan for the capture-done interrupt, and C6 to C11 from a review of the specification sections of the change (the interface's "Capture-done interrupt", the specification's "Capture" and "Capture done", and the sections that they rely on), read against the requirements alone. Each fix is part of the specification. The testbench cases named in the last column are part of ``tb/xpic_tb.sv`` and run by ``make bench``. Release 1.2 was an ECO, and C2 concerns its goals alone. M1 to M5 are mutants of the RTL made by hand (``tests/mutants/capture_done/``), each of which passed every run of the testbench. ``make capture-done-mutants`` runs them with the capture monitor ``tb/xpic_capture_monitor.sv``, which is compiled only there because it reads the flag and CAPTURE_BUSY inside the design, and ``make capture-done-proofs`` proves those that no sequence at the ports tells apart equivalent at the ports.

.. list-table::
   :header-rows: 1
   :widths: 5 39 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A flag left set by an earlier capture made ``irq`` high at once when a driver enabled bit 2 and kept it high through the next capture, whose CAPX reads then failed with SLVERR. A restart while the first capture wrote its last entries let the core set the flag just before the restart, about 1.8 us early.
     - high
     - The core clears the flag when it performs a capture start, and the start wins over a completion in the same cycle. IRQ_STATUS[2] and its term in ``irq`` are the synchronized flag AND NOT CAPTURE_BUSY.
     - ``capture``: a flag left by earlier captures and enabled, then a new capture (IRQ_STATUS[2] 0, ``irq`` low and CAPX reads SLVERR until it ends); restarts swept from 4 ``clk`` edges before to 4 after the 256th take; a CAPX read in the first cycle after ``irq`` rises. ``reset_core``: a core reset mid-capture. A flag that the start fails to clear is hidden at the ports by the busy mask (M1)
   * - C2
     - ECO goals set from the patch alone could not be met: splicing each new scan flop changes three nets that no netlist holds, and buffers and removed fillers come only from the layout.
     - medium
     - The goals add three nets for each spliced scan flop and a stated allowance for buffers, diodes and fillers, written from the ECO's plan before the ECO ran.
     - Run r15: cells added 420 and removed 251 within the goals, but 1,061 rerouted nets against a goal of 738, because detailed routing also reroutes nets beside the changed ones, which the allowance left out although the ECO's trial had shown 1,042. The allowance now includes 400 such nets (goal 1,118), for the next run
   * - C3
     - "No change for existing software" held only for software that never sets IRQ_ENABLE bit 2, which release 1.1 accepted and ignored.
     - low
     - The interface states the condition (Capture-done interrupt, "Software of releases 1.0 and 1.1").
     - ``capture``: a driver that writes 0xFFFFFFFF to IRQ_ENABLE and clears only bits 0 and 1 keeps ``irq`` high. ``axi_errors``: IRQ_ENABLE bit 2 reads back what was written
   * - C4
     - The first stage of the new synchronizer bit must stay a plain flop, and the crossing constraints must reach it.
     - low
     - The bit goes through the existing status synchronizer, widened by one bit. The crossings are bounded by clock in the SDC, so the new bit is covered without a change of the SDC, and the crossing entry of ``xpic`` names ``u_regs.capture_done_flag``.
     - ``crossings`` of the sign-off (the new bit among the synchronizers) and the scan flush, on release 1.2's database in run r17, and the ECO's run record (the first stage left a plain flop)
   * - C5
     - After a bus reset alone, a CAPX read in the cycles after the reset could complete with OKAY while the capture writes, unless CAPTURE_BUSY follows the synchronized capture status from the first cycle.
     - medium
     - CAPTURE_BUSY is the busy register OR the synchronized capture status.
     - ``reset_bus``: a CAPX read presented in the first cycle after ``aresetn`` rises during a capture completes with SLVERR before the capture ends. A busy register without the OR is not seen at the ports, because the bus guard holds every access for longer (M5)
   * - C6
     - The specification's "Capture" section said that ``capture_busy`` is only cleared once the start transfer is complete and the synchronized ``capture_running`` is low. Read so, a bus reset alone during a capture left busy at 0 for the rest of the capture, and a CAPX read after the bus guard completed with OKAY while the capture wrote the memory, in both releases.
     - medium
     - The section now describes the register as built since release 1.1: it is set when a start is accepted and otherwise loads the OR of the start transfer in flight and the synchronized ``capture_running``, so it is set again before the bus guard ends. Release 1.2 adds the OR with the synchronized ``capture_running`` in front of its readers.
     - ``reset_bus`` as for C5, and the bus reset during a capture in ``capture`` (STATUS busy after the reset, in both releases)
   * - C7
     - "Writes entry 255 while it is not taking pairs" could be read as "while no pair arrives". With a restart in the cycle of the 256th take and no output pair in the next cycle, the write of entry 255 would then set the flag while the restarted capture runs.
     - low
     - The completion is defined by the capture unit's state ``taking``, which a start sets and the 256th take clears, whatever the pairs do.
     - ``capture``: the restart sweep includes a one-cycle gap in the input streams, so the write of entry 255 falls in a cycle without a pair. The flag itself is masked at the ports while a capture runs (M2)
   * - C8
     - The interface said that after a bus reset alone ``irq`` stays low until software enables it again, but IRQ_ENABLE resets to 0x3, so a set OVERFLOW or MISMATCH raises ``irq`` a few cycles after the reset.
     - low
     - The row says that ``irq`` has no CAPTURE_DONE term until software sets IRQ_ENABLE[2] again.
     - ``reset_bus``: IRQ_ENABLE reads 3 after the reset, the flag of a capture that ends after it shows in IRQ_STATUS with ``irq`` low, and enabling bit 2 raises ``irq``. Every run: ``irq`` is low while ``aresetn`` is low
   * - C9
     - The scan statement put every new ``aclk`` flop in chain 7, the unscanned first synchronizer stage too, and did not say which ``clk`` chain takes the new flag.
     - low
     - The specification names the two flops that join chain 7 and the ``clk`` chains for the flag. In release 1.2 the ECO's run record names the chain and the flop that each new scan flop was put in front of.
     - The scan flush of release 1.2's database and the ECO's run record (chain lengths, and the flop that each new scan flop precedes)
   * - C10
     - The note for drivers of release 1.1 said that ``irq`` stays high until bit 2 is cleared or disabled. It also falls when the next start write is accepted, because CAPTURE_BUSY masks the flag, and on either reset.
     - low
     - The note lists every event that ends the term.
     - ``capture``: ``irq`` low through a capture started while the flag of an earlier one was set and enabled
   * - C11
     - The interface said that the busy register "follows" the synchronized capture status, the specification that it is cleared once, so the two documents described different registers.
     - low
     - Both describe the register as built (see C6).
     - ``capture`` and ``reset_bus`` as for C5 and C6; the text was checked against the RTL of both releases
   * - M1
     - A capture start that leaves the flag set (``start_keeps_flag``) passed every run. CAPTURE_BUSY masks the stale flag from the acceptance of the start write, and the capture sets the flag again when it completes.
     - low
     - None in the RTL, because no sequence at the ports tells the mutant apart. The capture monitor checks the flag in every ``clk`` cycle against the interface's rules of the flag.
     - ``make capture-done-mutants``: the monitor fails the ``capture`` run ("flag 1, want 0"). ``make capture-done-proofs``: equivalent at the ports
   * - M2
     - A capture restarted in the cycle of its 256th take still set the flag with its 256th write (``restart_completes``), which passed every run because the flag is masked while the restarted capture runs and set again at its end.
     - low
     - None in the RTL, as for M1. The monitor models the takes and writes of the capture and its completion.
     - ``make capture-done-mutants``: the monitor fails ``capture`` ("flag 1, want 0"). ``make capture-done-proofs``: equivalent at the ports
   * - M3
     - A completion in the cycle of the 256th take, one cycle before the 256th write (``early_completion``), passed every run, because the clear sweep accepted the change from a kept to a cleared flag anywhere within two edges of the completion.
     - medium
     - The ``capture`` run aims each clear at a ``clk`` cycle counted from the interface's access time, checks that the flag is kept for a clear in the completion's cycle or before it and cleared for a later one, and fails unless a clear has landed in the completion's cycle and one in the cycle after it.
     - ``capture`` ("clear 0 edges after the completion: flag kept 0, want 1"), and the monitor in the same run ("flag 1, want 0")
   * - M4
     - A clear that wins over a completion in the same cycle (``clear_wins``) passed every run, for the reason given under M3.
     - medium
     - As for M3.
     - ``capture`` ("clear 0 edges after the completion: flag kept 0, want 1"), and the monitor ("flag 0, want 1")
   * - M5
     - CAPTURE_BUSY without the OR with the synchronized capture status (``busy_without_status``) passed every run. It differs only in the ``aclk`` cycle after a bus reset in which the synchronized capture status is high and the busy register is not yet set, while the bus guard holds every access (C5).
     - low
     - None in the RTL. The monitor checks in every ``aclk`` cycle that CAPTURE_BUSY is 1 while the synchronized capture status is 1, and fails the ``reset_bus`` run unless a bus reset has ended while the core captured.
     - ``make capture-done-mutants``: the monitor fails ``reset_bus`` ("CAPTURE_BUSY 0 while the synchronized capture status is 1"). ``make capture-done-proofs``: equivalent at the ports while every ``aclk`` period holds a rising ``clk`` edge; with ``clk`` stopped for 14 ``aclk`` cycles after a bus reset the ports differ (README, open items)

Release 2.0: new layout with power recovered
--------------------------------------------

Findings P1 to P5 come from the review of the plan for release 2.0, a new layout of this RTL that draws at most 56.4 mW on the workload run, read against the released design and its runs.

.. list-table::
   :header-rows: 1
   :widths: 5 39 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The flow repairs timing first after the clock tree, so sizing down before the tree would act on cells that electrical repair added for fanout, slew and capacitance. Placement has ideal clocks, and the worst path of release 1.2 (an LMS accumulator into the feedforward sum, +0.064 ns) runs from a late gate branch into an early one, so a lever accepted on placed timing could fail at sign-off.
     - high
     - Synthesis and RTL levers are judged for power at placement, the clock lever at the tree stage with propagated clocks, sizing only after the post-tree and the routed repair with the electrical limits held, and timing only on a routed trial timed as the sign-off times it.
     - Run r19 (the clock lever at the tree stage against the clock report's targets and the loop report), run r20 (its routed trial, sign-off timing and power against r18)
   * - P2
     - An RTL change for power was judged by nothing that compares it with release 1.2: the locked testbench's one unfreeze during traffic accepts a tolerance, and ``equiv`` and ``rtl`` compare the layout with the changed RTL.
     - high
     - Each RTL change is proved sequentially equivalent to release 1.2's module at its ports, or at the top with the SRAM pins shared, before a flow run, and an unproved change is not taken.
     - No RTL change was made for power: ``rtl/`` is that of commit fc722a7 (release 1.2's function). The lever that would need one, a gate of the symbol enable ahead of the tree above the gate clones, was not taken (specification, Power)
   * - P3
     - The data path gates already have clones near the leaves and every data path gate is open in traffic, so moving gates nearer the leaves only adds clock pins that switch in every cycle.
     - medium
     - The clock lever works on the tree's own buffering, and for idle on stopping the tree above the clones. The levers are ranked on the baseline's breakdown, split into traffic and idle.
     - Run r18 (the baseline's breakdown by group and unit, traffic and idle, in the specification's section Power), run r19 (the tree stage's trials against the 1.8 ns insertion, 0.3 ns skew and 0.05 ns among the decision registers), and runs r20 and r22 on the final database, where the own clock report judges the same three figures; the first candidate, run r21, missed the insertion delay there (1.853 ns) and r22 met it (1.665 ns)
   * - P4
     - The workload's vectors (2,500 pairs of 16-QAM with fixed coupling) were not locked, so a shorter segment or another QAM order would move ``power_mw`` with no change of the design while the testbench and the throughput goal still passed.
     - medium
     - The workload's four files (``tests/cases/workload.*.hex``) are locked with the testbench.
     - ``lock`` of the sign-off command, which ``make bench`` and ``make signoff`` run, and ``signoff lock``
   * - P5
     - Beside the lock of release 2.0, a clone of 65846ab or b476e42 lacks the power goal and the locked testbench, so ``make signoff`` there fails ``lock``.
     - medium
     - Releases 1.1 and 1.2 stand on runs r14 and r17 against the limits of their time, and their commits rebuild their views. The README says that their sign-off fails the lock check beside today's lock.
     - The README's statement, with no run

r08: ECO with buffers at the SRAM pins, partial sign-off
========================================================

Run r08 repeated the routed ECO of r07 on the same routed database (5_3_fillcell of r07) with the ECO script of commit b84a0c2: buffers at SRAM inputs over 0.45 ns of slew and at SRAM outputs with loads more than 200 um away (218 pins), and repair_timing without buffer removal. Fill and the final database followed, without GDS. Only the checks slack, electrical and clocks of sign-off ran on it (``signoff run --only slack,electrical,clocks`` with a scratch configuration pointing at its database), so DRC, LVS and the other checks were not run.

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - r07
     - r08
   * - Setup at slow (func)
     - -0.268 ns, 79 endpoints, 7.38 ns in all
     - -0.282 ns, 105 endpoints, 11.82 ns in all
   * - SRAM input slew at slow
     - 4 pins over, worst 0.671 ns (limit 0.595)
     - none over
   * - SRAM output load at slow
     - 11 pins over, worst 93.6 fF (limit 64)
     - 5 pins over, worst 74.2 fF
   * - Ports without a port buffer
     - 6
     - 6
   * - Clock pin slew at typ
     - 274 ps
     - 274 ps

Flow figures after the ECO (extraction x1.12 at slow): setup -0.295 ns, TNS -12.5 ns, hold +0.332 ns at slow and +0.100 ns at fast.

The SRAM pin buffers cured the input slews and halved the output load misses. The scan ports kept their miss, which showed that the ECO's buffer removal was not its cause (r05 already had eight such ports), so buffer removal is on again. Setup lost 14 ps and 24 endpoints, which fits the loss of buffer removal and the added delay of the SRAM output buffers; that split was not measured.

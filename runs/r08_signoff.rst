r08: first full sign-off run
============================

``make signoff`` on commit ``6f5b517`` (RTL of ``598c974``), from a build folder
whose stages were redone where their inputs changed, then ``signoff run
signoff/lawu_jdd.toml -j 3`` in both modes at SS, TT and FF. The run took
95 minutes.

Result: SIGNOFF FAIL, 24 checks passed, four failed (slack, clocks,
electrical, sdc) and record is open.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst over modes and corners
     - +18.1 ps
   * - hold slack
     - -11.5 ps (FF), 20 of 60,345 endpoints; -1.4 ps (TT), 2
   * - power on the workload
     - 144.0 mW
   * - static drop
     - within 3% on both rails (ir passed)
   * - wire length
     - 1.12 m, no router violation
   * - synthesised cells
     - 106,440

Report lines::

    fail hold/func/FF: -0.011548 ns (at least 0), scan_in[9] to u_lanes.u_q_delay.g_stage[12].held[34]$_DFF_P_/SI; 20 of 60345 endpoints miss
    fail slew/func/TT: 79.767 ps (at most 60), u_det_turbo.u_llr.alpha[4][3]$_DFF_P_/CLK; 61 of 29540 pins over
    fail slew/func/SS: 19 pins over; worst rebuffer874/A 0.4271 ns (at most 0.32)
    fail input_delay/func: scan_in[0] ... no [[timing.port]] gives input_ns

The fixes of run r07 held for crossings, drc (M4.S.2 gone with empty SRAM
cells), lvs and ir. The ECO's margins did not reach the remaining hold and slew
misses, because the ECO's extraction reads them better than sign-off does; the
next round is an ECO driven by sign-off's own parasitics. The own checks were
not run on this layout, since make stops at the sign-off failure.

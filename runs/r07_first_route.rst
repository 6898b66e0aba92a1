r07: first detailed route, ECO and trial sign-off
=================================================

The flow from synthesis to GDS on the working tree that became commit
``160ec0f``, in a scratch copy, followed by a full sign-off run there (no lock
comparison, since the copy stands outside the project). It decided the grid,
the ECO margins, the GDS treatment of the SRAM models and a scan-chain fix.

Flow
----

Global routing left 196 tracks over the reserved capacity on 196 edges after
repair, none short of tracks, and the routability check passed. Detailed
routing finished in 38 s with no violation after fillers and decaps were placed
ahead of it (the first attempt stopped with DPL-0050: fillers are needed in
every Vt). The ECO stage (three rounds of repair on extracted wires) left
+5.3 ps setup and +0.3 ps hold at its own two corners, at 60% utilisation.

Sign-off
--------

Passed: size, design, equiv, bench, coverage, rtl, mutants, placement, grid,
corners, and, once their stale pending rows go, structure, lvs, antenna,
gatesim, parasitics and power (116 mW on the workload). The misses:

.. list-table::
   :header-rows: 1

   * - Check
     - Report
     - Cause and fix
   * - crossings
     - ``u_regs.u_core_reset_sync.stage ... feeds scan_out[15]``
     - two synchroniser first stages stood last in chain 15, and the swap moved
       one behind the other; the last flop that is none now goes to the end
   * - slack
     - hold -2.6 ps at FF, 4 of 60,345 endpoints (``u_sched.u_merge.w1_data``
       into the register file)
     - the ECO repaired to 0 ps by its own extraction; it now keeps 5 ps
   * - electrical
     - 19 pins over the 320 ps slew limit, worst 398 ps (an INVx1 driving eight
       INVx4)
     - repair at global route and in the ECO keeps a 25% slew margin
   * - drc
     - 20 markers of M4.S.2 (40 nm) at SRAM pins, in 114 of 570 windows
     - the SRAM LEFs put supply stripes 24 nm from the signal pins; the GDS now
       leaves the SRAM cells empty, as they have no layout
   * - ir
     - VDD 9.9% (69.3 mV), average 36.7 mV
     - grid pitches halved and top straps widened, and feed points modelled on
       pads (run r08)

The run was stopped after 65 minutes, before routing, clocks, sdc,
constrained, exceptions, macros, goals, faults and record had reported, to
make way for run r08 with the fixes.

Static drop
-----------

The place-and-route tool's own analysis (``flow/ir_estimate.tcl``), with input
activity 0.04 so that the r07 grid read 9.5% on VDD against sign-off's 9.9%,
gave these figures for the same cells:

.. list-table::
   :header-rows: 1

   * - Grid
     - Feed
     - VDD
     - VSS
   * - r07
     - one point a bump, 50 um
     - 9.46%
     - 7.83%
   * - r07
     - 16 um pads, 50 um
     - 8.00%
     - 7.40%
   * - M5 and M6 at 2.7 um, M7 at 5.4 um, 2 um M8 and M9 at 10.8 um
     - one point a bump, 50 um
     - 3.84%
     - 3.96%
   * - same
     - 16 um pads, 50 um
     - 2.94%
     - 3.04%
   * - same (kept)
     - 16 um pads, 40 um
     - 2.35%
     - 2.04%

The denser grid raised the global route's excess over the reserve from 218 to
455 tracks before repair; detailed routing still closed with no violation.

Run r13: release 1.1 signed off
===============================

Result: ``make signoff`` in a clean clone of commit ``6d8183c`` gave
SIGNOFF PASS for the ECO configuration (29 checks passed, the rest not
applicable) and OWN CHECKS PASS. Release 1.1, functional ECO 1 on release
1.0's routed database, is signed off.

The one change against run r12 is the skew buffer of ECO 1 (commit
``b203711``): the 7 clock leaves whose registers take a later clock now get
the clock tree's own BUFx12 in place of a BUFx2. Run r12 had failed the
clock-pin slew behind the BUFx2 (98.6 ps at TT, limit 60); here the worst
register clock pin reads 46.3 ps, on a lanes register that the ECO does not
touch.

The ECO
-------

``make eco1`` ran from an empty build folder in the clean clone. The cone
copy and its proofs are those of run r12 (66 changed register inputs, 232
cells and 23 inverters copied, 150 proved reuses, 259 gates swept, 62
registers on 7 leaves clocked one buffer later), and the proof of the ECO
netlist passed on all 31,612 inputs. The repair differs, since the later
clock now arrives through a stronger buffer:

.. list-table:: The ECO, against run r12's (cells counted against release
   1.0's netlist, fill and tap cells left out)
   :header-rows: 1

   * - Step
     - Run r12 (BUFx2 skew buffer)
     - Run r13 (BUFx12 skew buffer)
   * - Setup at SS, flow timing
     - +0.6 ps after the repair on the routed design
     - -7.2 ps after routing, +2.4 ps after the repair on the routed design
   * - Hold at FF, flow timing
     - +5.4 ps, 112 hold buffers
     - -4.2 ps after routing, +5.3 ps after 107 hold buffers
   * - Buffers of the repair before routing
     - 2,832
     - 2,544 (and 4,208 cells resized or swapped in that step)
   * - Cells
     - 3,222 added, 259 removed, 3,856 resized
     - 2,898 added, 259 removed, 5,901 resized (3,342 of them in the two
       detectors, 536 in the scheduler, 501 in the four APP banks)
   * - Wiring
     - 19,597 nets wired anew on M1 to M7
     - 21,113 of 140,477 nets wired anew, on M1 to M7 (M1 15,427, M2
       20,278, M3 19,963, M4 13,641, M5 8,251, M6 5,188, M7 3,224); M8 and
       M9 unchanged (``make eco1-changes``)

The resized count comes from a comparison of the two netlists by instance
name, and equals sign-off's ``cells_resized`` figure. The repair before
routing works to a 20 ps setup margin over the whole block, so most of the
resized cells lie on paths that the ECO did not change.

The clean clone's ECO DEF and netlist are byte-identical to those of the
working tree's ECO run of commit ``b203711``.

Sign-off
--------

``make signoff`` in a clean clone of commit ``6d8183c`` beside the locked
limits, with an empty build folder: release 1.0's flow, ``make eco1-gds``
(41 minutes), then ``signoff run signoff/lawu_jdd_eco1.toml -j 3 --record``
(3 hours 21 minutes) and the own checks on the ECO's layout. A second
sign-off run of four checks on the working tree's identical layout ran
beside it for its first 2 hours (below).

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 100 s
   PASS  structure    7 of 7 items passed, 158 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 271 s
   PASS  bench        16 of 16 items passed, 306 s
   PASS  coverage     3 of 3 items passed, 664 s
   PASS  grid         7 of 7 items passed, 709 s
   PASS  equiv        6 of 6 items passed, 751 s
   PASS  frozen       7 of 7 items passed, 972 s
   PASS  rtl          7 of 7 items passed, 2830 s
   PASS  lvs          7 of 7 items passed, 3459 s
   PASS  power        4 of 4 items passed, 4391 s
   PASS  gatesim      24 of 24 items passed, 5230 s
   PASS  placement    4 of 4 items passed, 6613 s
   PASS  drc          3 of 3 items passed, 7658 s
   PASS  crossings    6 of 6 items passed, 7664 s
   PASS  mutants      2 of 2 items passed, 7783 s
   PASS  ir           2 of 2 items passed, 7931 s
   PASS  electrical   13 of 13 items passed, 8554 s
   PASS  parasitics   3 of 3 items passed, 8561 s
   PASS  slack        36 of 36 items passed, 8576 s
   PASS  corners      11 of 11 items passed, 8577 s
   PASS  macros       19 of 19 items passed, 9997 s
   PASS  exceptions   3 of 3 items passed, 11479 s
   PASS  constrained  19 of 19 items passed, 11481 s
   PASS  clocks       16 of 16 items passed, 11482 s
   PASS  sdc          21 of 21 items passed, 11482 s
   PASS  routing      5 of 5 items passed, 12056 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lawu_jdd_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The lines of the checks that run r12 failed or that moved most:

.. code-block:: text

   pass slew/func/TT: 46.335 ps (at most 60),
     u_lanes.u_forward.data_out[136]$_DFF_P_/CLK; 0 of 29540 pins over
   pass port_skew/func/SS/clk: 0.047111 ns (at most 0.05),
     u_lanes.u_inverse.data_out[43]$_DFF_P_/CLK at 0.4795, mean 0.4324;
     0 of 224 port registers over
   pass setup/func/SS: 0.009648 ns (at least 0),
     u_app_rf.g_entry[4].entry_bank[1]$_DFF_P_/QN to
     u_bank3.g_64x256.u_macro/wd_in[221]
   pass hold/func/FF: 0.000589 ns (at least 0),
     u_lanes.u_q_delay.g_stage[22].held[47]$_DFF_P_/QN to
     u_lanes.g_lane[6].u_lane.delayed_q[5]$_DFF_P_/D

* Slack: setup +9.6, +200.2 and +271.1 ps and hold +15.2, +13.2 and +0.6
  ps at SS, TT and FF (func); shift setup +6.40 ns at SS. The worst setup
  path is the same as in run r12 (a register-file entry into bank 3's SRAM,
  an estimate). The worst hold path at FF runs between two lanes registers
  that the ECO did not change: its launch clock arrives 69.5 ps before its
  capture clock, and its data take 79.5 ps through one XOR2x2.
* Electrical: data slew 270.8 ps at SS at worst (limit 320), on a scheduler
  gate's input.
* Equivalence: 29,542 register next states, 208 outputs and 1,776 macro
  inputs proved equal to the patched RTL's synthesis with ``scan_en`` at 0.
  Frozen: 66 logic and 69 clock-tree changes allowed by the exceptions, and
  none outside them.
* Mutants: 30 of 30, and 17 of 20 in control logic; survivors 91, 104 and
  107, as in run r12.
* Coverage 99.64% of lines and 99.54% of branches; power 143.2 mW at TT on
  the workload; static drop VDD 1.63% (11.4 mV), VSS 1.48% (10.4 mV); 1.116
  m of wire, no router violation, no DRC marker in the deck's windows.
* Mean clock arrival at the registers on ``clk``: 432.4, 309.0 and 238.8 ps
  at SS, TT and FF; on ``s_axi_aclk`` 137.1, 95.4 and 71.7 ps.

The four-check run on the working tree (``signoff run
signoff/lawu_jdd_eco1.toml -j 2 --only clocks,slack,electrical,frozen``)
gave the same four results and figures before the full run reached them.

Own checks
----------

The recipe of ``make signoff`` ran the own checks after the sign-off run,
on sign-off's own extraction, in 16 minutes:

.. code-block:: text

   OWN CHECKS PASS: check-routed check-routed-bad check-layout-report
     check-layout-report-bad scan-shift scan-shift-bad reset-x reset-x-bad
     check-feed check-feed-bad check-floorplan check-floorplan-bad
     check-chains views check-lef check-lef-bad check-liberty
     check-liberty-bad
   SIGNOFF PASS lawu_jdd_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make signoff`` exited 0 after 258 minutes 45 seconds.

* Routed layout: utilisation 60.67% (release 1.0 60.2%), SLVT 10.3% of
  130,850 routed cells (6.3%), no wire above M7, M1 only for pin access,
  pins, order and macros unchanged.
* Layout report: ``clk`` tree 1,147 buffers, 67 gates, 9 levels, 29,278
  sinks; insertion 363.8 to 568.3 ps at SS; skew 185.4, 153.3 and 136.3 ps
  at SS, TT and FF (the report's own bound is 200 ps).
  ``s_axi_aclk``: 20 buffers, 3 levels, skew 26.2 ps at SS.
* Register file: 3,869 cells, 785.63 um2 (scan flops 66.7%, write
  multiplexers 20.6%), abutting the lanes over 247.2 um. Worst port slack:
  setup +8.7 ps at SS (the R1 and R2 drains), hold +70.4 ps at SS (W0, W1)
  and +12.1 ps at FF (W1).
* Scan: 16 chains traced (29,540 of 29,540 scan flops) and shifted 256 bits
  each on the ECO's netlist with no mismatch and no unknown bit; the reset
  simulation found the 16 control outputs known in 400 samples after reset.
* Views: the SPEF is sign-off's extraction (``spef_source.txt``), 196.9 pF
  of net capacitance in each of the SS, TT and FF files, against 215.1 pF
  (9.3% more) in the router's own extraction of the same layout. The LEF
  check passed; the SS and FF Liberty models match flat timing within 2.04
  ps on every port group (SS, hold of ``s_axi_bready``; 1.01 ps on the
  stream outputs).
* Each own check's failing case failed as it must.

For the skew row below, the layout report (``flow/report_layout.tcl`` and
``scripts/check_layout_report.py``, the recipe's commands, run by hand) was
run on release 1.0's repaired database in the clean clone of ``1e761ba``
with that base run's sign-off extraction: ``clk`` insertion 363.5 to 548.8
ps at SS, skew 167.6 ps (136.0 at TT, 121.7 at FF), register file 3,834
cells and 782.09 um2, design slack setup +10.0 ps at SS and hold +6.3 ps at
FF. Run r12's README and record compared 91.2 ps, sign-off's skew figure of
run r10, with the layout report's; the two count differently.

Before and after
----------------

.. list-table:: Release 1.0 (run r10) against release 1.1 (run r13), sign-off
   :header-rows: 1

   * - Figure
     - Run r10
     - Run r13
   * - Setup, SS / TT / FF (ps)
     - +10.0 / +166.8 / +226.4
     - +9.6 / +200.2 / +271.1
   * - Hold, SS / TT / FF (ps)
     - +20.1 / +13.4 / +6.2
     - +15.2 / +13.2 / +0.6
   * - Shift setup, SS (ns)
     - +6.39
     - +6.40
   * - clk skew at SS, layout report on sign-off's extraction (ps)
     - 167.6
     - 185.4
   * - Register clock-pin slew, TT (ps, limit 60)
     - 46.2
     - 46.3
   * - Data slew, SS (ps, limit 320)
     - 234.5
     - 270.8
   * - Routed cells
     - 128,211
     - 130,850
   * - Cell area (um2)
     - 20,937
     - 21,216
   * - Wire (m)
     - 1.098
     - 1.116
   * - Power, TT, workload (mW)
     - 141.6
     - 143.2
   * - Static drop, VDD / VSS
     - 1.62% / 1.48%
     - 1.63% / 1.48%

Not done
--------

* The base configuration was not run again: its last run is run r12's
  (``make signoff-base``, clean clone of ``1e761ba``, SIGNOFF OPEN with
  exactly ``bench`` and ``coverage`` open, the rows of ``signoff/pending``).
  Nothing that it reads changed since.
* Hold at FF keeps 0.6 ps of margin, on a path inside the lanes. Flat timing
  at the top adds the SoC's clock source to the common part of both clocks,
  which pessimism removal takes out, so this path is not expected to move at
  the top; it has not been timed there.
* The repair before routing still works over the whole block (5,901 cells
  of release 1.0 resized or swapped, 2,544 buffers added); a repair held to
  the changed paths was not tried.

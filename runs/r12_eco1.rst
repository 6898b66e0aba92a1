Run r12: ECO 1 with a proved cone copy, and release 1.1
=======================================================

Result: the proved cone copy works. The ECO netlist is equal to the patched
RTL (sign-off's equivalence, and the script's own proof of all 31,612
inputs), and the bench, gate-level runs, timing, DRC, LVS and every own
check pass on the ECO's layout. Release 1.1 is still not signed off:
sign-off's clocks check failed on the slew at the 31 clock pins behind the
ECO's BUFx2 skew buffers (98.6 ps at TT, limit 60). The base configuration
gave SIGNOFF OPEN with exactly its two listed rows.

Run r11's ECO netlist differed from the patched RTL in 23 registers, because
the cone copy took both of its decisions on random patterns: which register
inputs changed, and which release 1.0 nets could serve the new cones. This
run replaces the patterns by proofs and repeats the ECO and its sign-off.

The proof
---------

``scripts/eco_patch.py`` writes the patched synthesis and release 1.0's
routed netlist as one and-inverter graph. Its inputs are the ports and the
outputs of the registers and macros, matched by instance name, with
``scan_en`` held at 0; ``scan_out`` is left out, since only the layout has
the chains. Each claim is one output, the exclusive-or of the two nets, and
ABC's SAT sweeping (``&fraig -x``, 100,000 conflicts a node) merges the
nodes it proves equal. A claim is proved where its output has become the
constant 0; anything else counts as a difference. The patterns only propose
the pairs of nets, and a proved claim on which they differ stops the
script.

The same script, with ``--check``, proves every input of a netlist equal to
the patched synthesis. On run r11's ECO netlist it failed and named exactly
the 23 registers that sign-off's equivalence check had listed, and it proved
the other 31,589 inputs. ``make eco1-check-bad`` repeats that kind of
failure on release 1.0's netlist.

The ECO
-------

``make eco1`` on commit ``8f77673`` (the same layout as ``73b6608``, whose
DEF and netlist hashes it repeats in a clean clone):

.. list-table:: The ECO, against run r11's
   :header-rows: 1

   * - Step
     - Run r11 (patterns)
     - Run r12 (proofs)
   * - Changed inputs
     - 61
     - 66: the arbiter's grant, address and bank registers (38), the turbo
       feeder's snapshot state (21, all 16 pending bits among them) and the
       R2 access tag (7); the other 31,546 register, macro and port inputs
       proved unchanged
   * - Reused nets
     - 186, matched by the patterns
     - 150, each proved; 4 of 491 pattern matches refuted
   * - Cone copied
     - 330 cells and 39 inverters
     - 232 cells and 23 inverters
   * - Sweep
     - 273 gates
     - 259 gates
   * - Useful skew
     - 44 registers on 7 leaves
     - 62 registers on 7 leaves
   * - Setup at SS, flow timing
     - +0.7 ps
     - -310.9 ps estimated after placing the cone, +15.9 after the repair
       before routing, -11.7 after routing, +0.6 after the repair on the
       routed design
   * - Hold at FF, flow timing
     - +6.5 ps
     - -58.2 ps after routing (scan inputs of skewed registers), +5.4 after
       112 hold buffers
   * - Cells
     - 2,155 added, 273 removed (its 33,602 "resized" counted the fill,
       which is taken out and put back under the same names)
     - 3,222 added (255 cone, 7 skew buffers, 2,832 buffers of the repair
       before routing, 112 hold buffers, 16 slew buffers), 259 removed,
       3,856 resized (threshold swaps and sizes; 2,332 of them in the two
       detectors, whose paths the ECO did not change)
   * - Wiring
     - 20,246 nets on M1 to M7
     - 19,597 of 140,801 nets wired anew, on M1 to M7 (M1 13,940, M2
       18,587, M3 18,326, M4 12,776, M5 7,732, M6 4,865, M7 3,019); M8 and
       M9 unchanged
   * - Proof of the ECO netlist
     - none
     - all 31,612 inputs proved equal to the patched synthesis

The edit is the same in kind as run r11's: the copied cells are named
``eco1_*``, the dead gates are swept, the new cells are placed with every
other cell locked, the changed registers with room at their outputs take
one clock buffer more (``eco1_skew*``), and the design is repaired before
routing, routed incrementally and repaired on exact extraction. The repair
before routing works to a 20 ps setup margin over the whole block, so it
also buffers the bank write-data paths that the later-clocked arbiter
registers launch (2,832 buffers) and resizes or swaps cells on paths that
the ECO did not change. The hold misses after routing were on the scan
inputs of the skewed registers. The flow's timing after the ECO, setup
+0.6 ps at SS and hold +5.4 ps at FF on the router's extraction, is not the
sign-off figure; section Sign-off gives that.

In the clean clone, ``make eco1-gds`` took 35 minutes from an empty build
folder, by the files' times roughly: release 1.0's flow to its repaired database 11, the patched
synthesis 2, the cone copy with its proofs 5, the edit, placement, routing
and repair 11, the proof of the ECO netlist 3 and the GDS 8, with the base
sign-off running beside it.

Checks on the layout before the full run
----------------------------------------

On the same layout in the working tree (identical DEF and netlist), before
the full run: ``signoff run signoff/lawu_jdd_eco1.toml --only frozen,equiv``
passed both (frozen 7 of 7, logic with 66 changes allowed and the clock tree
with 69; equivalence 6 of 6 in 340 s), and ``--only slack,electrical``
passed both, with setup +4.2 ps at SS and hold +2.5 ps at FF.

Sign-off
--------

``make signoff`` in a clean clone of commit ``8f77673`` beside the locked
limits, with an empty build folder: release 1.0's flow to GDS, ``make
eco1-gds``, then ``signoff run signoff/lawu_jdd_eco1.toml -j 3 --record``
and the own checks on the ECO's layout. The ECO's GDS was built first
(``make eco1-gds``, 35 minutes); ``make signoff`` then found every stage
current and went straight to the sign-off run. The base configuration's
run (``make signoff-base``, clean clone of ``1e761ba``) ran beside it for
most of its time.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 104 s
   PASS  structure    7 of 7 items passed, 161 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 284 s
   PASS  bench        16 of 16 items passed, 392 s
   PASS  frozen       7 of 7 items passed, 1010 s
   PASS  equiv        6 of 6 items passed, 1082 s
   PASS  coverage     3 of 3 items passed, 1477 s
   PASS  rtl          7 of 7 items passed, 2992 s
   PASS  lvs          7 of 7 items passed, 4040 s
   PASS  placement    4 of 4 items passed, 4099 s
   PASS  grid         7 of 7 items passed, 5185 s
   PASS  gatesim      24 of 24 items passed, 6422 s
   PASS  crossings    6 of 6 items passed, 6881 s
   PASS  electrical   13 of 13 items passed, 7565 s
   PASS  parasitics   3 of 3 items passed, 7575 s
   PASS  slack        36 of 36 items passed, 7592 s
   PASS  corners      11 of 11 items passed, 7594 s
   PASS  drc          3 of 3 items passed, 8799 s
   PASS  mutants      2 of 2 items passed, 8936 s
   PASS  exceptions   3 of 3 items passed, 10659 s
   FAIL  clocks       14 of 16 items passed, 10662 s
   PASS  constrained  19 of 19 items passed, 10663 s
   PASS  sdc          21 of 21 items passed, 10664 s
   PASS  macros       19 of 19 items passed, 10871 s
   PASS  power        4 of 4 items passed, 11518 s
   PASS  ir           2 of 2 items passed, 12880 s
   PASS  routing      5 of 5 items passed, 13224 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL lawu_jdd_eco1 (not signed off): 28 passed; failed: clocks; not applicable: antenna, rebuilt, levels, faults, record
   FAIL  VDD point (50.760, 2.151) is off every M9 wire of its net
   FAIL  VDD point (50.760, 2.151) lies on a M9 wire of VSS
   FAIL  pin smp_valid lies on the west edge (at 93.02 297.54)
   FAIL  194 west pins stand in the pin file's order
   FAIL  every west pin lies on the west edge
   PASS  size 186.030 x 297.540 matches the DEF die 186.030 x 297.540
   PASS  every planned pin is in the abstract (344 of 344)
   PASS  no signal pin outside the plan
   PASS  every pin keeps its edge of the plan
   PASS  every pin is on its edge's layer (west and east M4, north and south M5)
   PASS  every pin is one shape where the DEF places it
   PASS  every pin has the DEF's direction
   PASS  the DEF has supply straps above M7 (M8 M9)
   PASS  VDD is one POWER pin with every strap above M7 (27 on M8, 17 on M9)
   PASS  VSS is one GROUND pin with every strap above M7 (27 on M8, 17 on M9)
   PASS  no blockage above M7 other than the supply straps
   PASS  blockages on every routing layer up to M7

The failing check, with the sign-off lines:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 10662 s
           fail slew/func/TT: 98.581 ps (at most 60),
             u_sched.access_tag[4]$_DFF_P_/CLK; 31 of 29540 pins over
           fail slew/shift/TT: 98.581 ps (at most 60),
             u_sched.access_tag[4]$_DFF_P_/CLK; 31 of 29540 pins over

The ECO gives the 62 registers whose setup it could help one clock buffer
more, one buffer for each of the 7 clock leaves they hang on, and it took a
BUFx2. A BUFx2 that drives up to nine clock pins spread over its leaf gives
them 98.6 ps of slew at TT, where the tree's own BUFx12 leaves gave release
1.0 46.2 ps. The own checks test the trees' insertion and skew, not their
slew, and run r11's sign-off had not reached the clocks check when its
record was written, so this was first seen here. A diagnostic timing run on the same layout and
sign-off's TT extraction (``report`` of the slew at every ``CLK`` pin; not a
committed check) gives the same pin and 98.5 ps.

The fix is in ``flow/eco1.tcl``: the skew buffer is now the tree's own
``$clock_buffer`` (BUFx12). One ECO run of it in the working tree proved the ECO netlist equal to the patched synthesis (31,612 of 31,612 inputs) and met the flow's timing (setup +2.4 ps at SS on the router's extraction); a diagnostic timing run at TT on the router's extraction found the worst clock pin at 67.0 ps on a clock gate of the lanes, which the ECO does not touch, with 4 pins over 60 ps. No sign-off run has judged it.

Equivalence, frozen and timing, in detail:

* equiv passed (6 of 6): the ECO netlist equals the patched RTL with
  ``scan_en`` at 0; the scan outputs are not compared. frozen passed (7 of
  7), with 66 logic and 69 clock-tree changes allowed by the exceptions.
* Slack passed at every corner in both modes: setup +4.2, +194.9 and +275.4
  ps and hold +19.1, +12.9 and +2.5 ps at SS, TT and FF (func); shift setup
  +6.41 ns at SS. The worst setup path runs from a register-file entry into
  bank 3's SRAM, the worst hold path from a lane delay register into a
  register-file entry. Max slew at SS 280.4 ps (limit 320), on a repair
  buffer.
* Mutants passed: the survivors are 91, 104 and 107. Survivor 107 of the
  patched RTL is the same mutation as release 1.0's 108
  (``app_regfile.sv`` line 195, ``bank_ahead[1]`` inverted); the patch
  moves the numbering.

Own checks
----------

The recipe of ``make signoff`` runs the own checks after the sign-off run,
on sign-off's own extraction. Since the sign-off run was long, the same own
checks were also started by hand in the same clone once sign-off's
extraction existed, with the same variables as the recipe
(``CHECKED``, ``CHECKED_GDS`` and ``CHECKS_DIR`` on the ECO, ``LAYOUT_SPEF``
and ``SIGNOFF_SPEFS`` on sign-off's parasitics), in 12.5 minutes:

.. code-block:: text

   OWN CHECKS PASS: check-routed check-routed-bad check-layout-report
     check-layout-report-bad scan-shift scan-shift-bad reset-x reset-x-bad
     check-feed check-feed-bad check-floorplan check-floorplan-bad
     check-chains views check-lef check-lef-bad check-liberty
     check-liberty-bad

The recipe's own run of the same checks, after the sign-off run, had not ended
when this record was written.

* Routed layout: utilisation 60.76% (release 1.0 60.2%), SLVT 10.1% of
  131,174 routed cells (6.3%), no wire above M7, pins, order and macros
  unchanged.
* Layout report: ``clk`` tree 1,147 buffers, 67 gates, 9 levels; insertion
  363.4 to 563.5 ps at SS, skew 180.7 ps (release 1.0: 91.2 ps). Register
  file 3,887 cells, 786.85 um2; worst port setup +3.8 ps at SS (the R1 and
  R2 drains), hold +11.6 ps at FF (W1).
* Scan: 16 chains traced and shifted 256 bits each on the ECO's netlist
  with no mismatch; the reset simulation found the 16 control outputs known.
* Views: LEF check passed; the SS and FF Liberty models match flat timing
  within 2.04 ps on every port group.
* SPEF: sign-off's extraction, 197.4 pF of net capacitance, the same in
  the SS, TT and FF files, against 215.6 pF (9.2% more) in the router's
  extraction of the same layout.

Base configuration
------------------

``make signoff-base`` in a clean clone of commit ``1e761ba``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 108 s
   PASS  design       14 of 14 items passed, 139 s
   PASS  structure    7 of 7 items passed, 162 s
   PASS  equiv        6 of 6 items passed, 705 s
   PASS  crossings    6 of 6 items passed, 1028 s
   N/A   antenna      the kit has no antenna rules
   OPEN  bench        15 of 16 items passed, 1896 s
   OPEN  coverage     1 of 2 items passed, 1906 s
   PASS  lvs          7 of 7 items passed, 2211 s
   PASS  rtl          7 of 7 items passed, 3168 s
   PASS  placement    4 of 4 items passed, 4812 s
   PASS  grid         7 of 7 items passed, 7020 s
   PASS  gatesim      24 of 24 items passed, 8052 s
   PASS  electrical   13 of 13 items passed, 9713 s
   PASS  parasitics   3 of 3 items passed, 9720 s
   PASS  slack        36 of 36 items passed, 9732 s
   PASS  corners      11 of 11 items passed, 9733 s
   PASS  drc          3 of 3 items passed, 9913 s
   PASS  mutants      2 of 2 items passed, 10164 s
   PASS  power        4 of 4 items passed, 10412 s
   PASS  macros       19 of 19 items passed, 11981 s
   PASS  exceptions   3 of 3 items passed, 13406 s
   PASS  constrained  19 of 19 items passed, 13407 s
   PASS  clocks       16 of 16 items passed, 13407 s
   PASS  sdc          21 of 21 items passed, 13408 s
   PASS  ir           2 of 2 items passed, 13679 s
   PASS  routing      5 of 5 items passed, 14555 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN lawu_jdd (not signed off): 27 passed; open: bench, coverage; not applicable: frozen, antenna, rebuilt, levels, faults

The two open items are the rows of ``signoff/pending``:

.. code-block:: text

   fail run/test=gaps: %Error: turbo_feeder.sv:363: Assertion failed in
     lawu_jdd_tb.dut.u_sched.u_feeder: turbo_feeder: snapshot of P-2 not done by
     cycle 47 [open: ... fixed by ECO 1, signed off as lawu_jdd_eco1]

The base run took 259 minutes with the ECO's run beside it for most of that
time. Its slack equals run r10's: setup +10.0, +166.8 and +226.4 ps and hold
+20.1, +13.4 and +6.2 ps at SS, TT and FF (func mode, read off its timing
reports).

Before and after
----------------

.. list-table:: Release 1.0 (run r10) against release 1.1 (run r12), sign-off
   :header-rows: 1

   * - Figure
     - Run r10
     - Run r12
   * - Changed register inputs
     - -
     - 66 (cones copied, proved)
   * - Setup, SS / TT / FF (ps)
     - +10.0 / +166.8 / +226.4
     - +4.2 / +194.9 / +275.4
   * - Hold, SS / TT / FF (ps)
     - +20.1 / +13.4 / +6.2
     - +19.1 / +12.9 / +2.5
   * - Shift setup, SS (ns)
     - +6.39
     - +6.41
   * - Max slew, SS (ps, limit 320)
     - 234.5
     - 280.4
   * - Routed cells
     - 128,211
     - 131,174
   * - SLVT share
     - 6.3%
     - 10.1%
   * - Utilisation after routing
     - 60.2%
     - 60.8%
   * - clk skew at SS (layout report, ps)
     - 91.2
     - 180.7
   * - Register file, worst port setup at SS (ps)
     - +10.0
     - +3.8
   * - Net capacitance, sign-off's extraction (pF)
     - 191.4
     - 197.4
   * - Power, TT, workload (mW)
     - 141.6
     - 143.3
   * - Static drop, VDD / VSS
     - 1.62% / 1.48%
     - 1.63% / 1.48%


Not done
--------

* The repair before routing works to a 20 ps margin over the whole block and
  touched 3,856 cells of release 1.0 outside the cones; a repair held to the
  changed paths was not tried.
* The mean clock insertion of the integration notes was not measured again.

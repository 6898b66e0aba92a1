Run r22: release run of commit e11b086, output stage by sector records
======================================================================

``make signoff`` in a clean clone of commit ``e11b086``, with an empty build
folder: the flow from the RTL to GDS, then ``signoff run
signoff/lawu_jdd.toml -j 3 --record`` and every own check. The commit holds
run r21's design with the output stage rebuilt on sector records, and a flow
whose clock tree puts the lanes' clock cells inside the lanes' region. The
commits after it add a bench run (``stall_mixed``), change documents and one
comment of the flow, and leave the RTL, constraints and flow commands as
they are.

Result: SIGNOFF OPEN after 2 hours 16 minutes of sign-off (8,180 s, with
``make bench``, the CI script and the own checks' hand run beside it on the
machine): 27 checks passed and only the goals check is open (5 of 7 items),
on the two goals that stand on ``signoff/pending``: at most 100,000 routed
cells (123,018) and at most 19,100 um2 of cells (21,008). The standard-cell
power goal (at most 74.3 mW) passes at 71.32 mW. ``runs/signoff.csv`` is
recorded from this run. The own checks passed on sign-off's extraction, both
in a hand run while sign-off went on and in the recipe's own run after it
(OWN CHECKS PASS). ``make signoff`` took 2 hours 32 minutes in all (9,126
s): about 7 minutes of flow, 2 hours 16 minutes of sign-off and about 9
minutes of own checks and views.

A first start of this run, in a clone that stood where sign-off's lock check
could not compare the limits (lock N/A), was stopped after 25 minutes and
begun again from an empty build folder in another clone of the same commit.

The defect
----------

Run r21's output stage sent every position of full sectors however long both
streams stalled, but short sectors and flush slots still lost positions. Its
zero run kept at most four sector ends, and it took only the oldest position
that had not started, and only once that position's ring slot had been
overwritten. In every other case a full queue dropped the arriving
descriptor whole, with its data if it still held any, and the rest of its
sector went out without it. Three inputs show it on commit ``d81c772``:

* 25 sectors of two positions, 300 idle cycles before sector 17, both
  readies low from cycle 60 of slot 6 to cycle 100 of slot 33: 46 of 50
  positions came out and sectors 12 and 13 were dropped whole, position 26
  with its data, although only a flush slot took its ring slot before the
  output reached it.
* 24 sectors of two positions, readies low for 30 slots: 41 of 48 came out,
  sectors 12 to 14 never, and of sector 15 only its last position, without
  its first marker.
* A sector of 10 positions, then seven of 7 with a flush slot in every
  eighth slot, readies low for 40 slots: 46 of 59 came out. The first
  sector's last position kept its data, so nothing behind it could move into
  the zero run, and every position that arrived meanwhile was dropped.

The repair
----------

The queue of 16 positions, the zero run and its cut records give way to 16
sector records and a table of the eight ring slots (``output_stage.sv``).

* A record holds one sector's arrived positions: their count, whether the
  first and the last are among them, and the ring slots that still hold data
  of its waiting positions. A position joins the newest record unless it
  starts a sector. The ring-slot table keeps, for the one position whose
  data each ring slot holds, its place in its record and its number.
* A waiting position without a ring slot is all zeros, since its slot has
  been overwritten since it left the window. An overwrite clears the slot's
  bit in every record, so at most eight records hold data.
* A walker stages record 0's next position one position ahead of the read:
  it looks the position up in the ring-slot table and hands it to the read
  with its markers. The CB read, the zero fill and the beat formation behind
  it are unchanged, so ``overrun`` and ``stall`` print the same figures
  (their lists end 2 cycles later).
* A sector waits until the last CB of its last position is read. A record
  leaves when its last position is staged, and a count of up to two such
  sectors keeps them among the 16 that wait. When a new sector finds 16
  waiting, the oldest sector that has left the window whole, holds no data
  and of which no position is being read or next to be read is dropped
  whole. At least 14 records are in use then, at most eight hold data,
  record 0 may be started and the newest may be open, so one always exists;
  an assertion stands on it.
* A dropped position was damaged before, and was counted and flagged then,
  so a drop adds no count. The interface note, section Output streams, gives
  the rule, and the design review's R2-3 and OWN-6 say what holds.

The three drop cases of run r21 are gone. The output stage has 1,385
registers (run r21: 1,413) and 4,888 cells in all, and synthesis gives
105,201 cells (run r21: 104,725).

Bench
-----

Five runs were written from the three inputs above and the interface note
by a bench writer who did not write the RTL, all in the ``saturate`` entry,
each started as it would be alone:

* ``stall_short``, ``stall_sixteen`` and ``stall_ring``, the three inputs
  above (vectors ``twos25`` and ``ring8``).
* ``stall_drop``: 24 sectors of two positions with both readies low for 39
  slots, so four sectors are dropped by the rule.
* ``stall_mixed`` (after ``e11b086``): sectors of 2, 3 and 1 positions in turn
  (vectors ``mixed21``), so that a wrong sector dropped or sent twice shows.
  It was written for mutant 102 of sign-off's draw, which passed every other
  run.

On the RTL of commit ``d81c772`` the first four stop at:

.. code-block:: text

   stall_short    BENCH FAIL so data mismatch in sector 12 position 1 CB 0
   stall_sixteen  BENCH FAIL so markers 00, expected 10, in sector 12 position 0 beat 0
   stall_ring     BENCH FAIL so markers 00, expected 10, in sector 3 position 0 beat 0
   stall_drop     BENCH FAIL so data mismatch in sector 16 position 0 CB 0

On the repaired RTL all twelve entries pass. A first version of the repair
popped a sector's record when its last position was staged and did not
count it as waiting, so it held 16 sectors behind the one being read and
dropped one sector fewer than ``stall_drop`` expects; the count of leaving
sectors made the design keep to the rule as the interface note words it.

The output stage also has a bench of its own (``make output-stage-random``,
in CI): 30 seeds of 600 slots of random sectors, runs of flush slots and
stalls of both streams of 2,000 to 14,000 cycles, 467 drops in all. It
checks that every sector that comes out is whole and in order with its
markers, that a position carries its own data until its ring slot is
overwritten, that only sectors of zeros are left out, and that a drop comes
only with 16 sectors waiting. A first draft failed on the output stage of
``d81c772`` on 20 seeds of 20. It catches mutant 102 on 21 seeds of 30, but
it is written with the RTL and stays outside sign-off.

.. list-table:: Bench, coverage and mutants (``make bench``)
   :header-rows: 1

   * - Figure
     - Run r21 (``make bench`` after ``cbd65c6``)
     - ``e11b086``
     - ``c1899e5`` (with ``stall_mixed``)
   * - Lines and branches covered
     - 99.48% and 99.27%
     - 99.66% and 99.55%
     - 99.66% and 99.55%
   * - Mutants caught, all and control
     - 30 of 30, 15 of 20
     - 30 of 30, 16 of 20
     - 30 of 30, 17 of 20
   * - Control survivors
     - 91, 95, 96, 104, 106
     - 91, 95, 102, 108
     - 91, 95, 108

The draw changed with the RTL: 95 and 108 are run r21's 96 and 106, a
first-pass packer enable and a register-file drain choice, argued in
``tb/README.rst``. The check itself judged 106 of the new draw
(``record_first`` of a shifted record stuck at 0) equivalent. The one
coverage point of the output stage left is the report of a new sector that
finds no sector to drop, which cannot happen. Sign-off's own bench check in
this run (bench of ``e11b086``) passed 16 of 16 items, and its mutant check
passed.

Clock tree
----------

Run r21's ``clk`` skew at SS had risen from 112.0 ps (run r20) to 133.8 ps
without a traced cause. A trace of both layouts, rebuilt from their commits
(flow's extraction, 112.4 and 134.3 ps), found it in the lanes: 32 clock
gates, most of them the lanes' own originals, drive a buffer that drives
their registers, which adds about 33 ps behind the gate. Run r20's tree
clocked those gates about 18 ps early and made up for it; run r21's clocked
them only 2 to 10 ps early, because placement had moved the first register
groups of ``u_check``, ``u_rotate`` and ``u_old`` 20 to 60 um south, and
their leaf buffers hung on a buffer on the lanes' east side. Without their
1,353 registers run r21's skew would have been 110.6 ps. Three trials on run
r21's placement did not bring it back: a gate copy for the originals too
(125.0/134.1 ps at the tree, 915 more hold buffers), a ``-max_skew`` of 60
ps (the same tree) and a tree repair judged on slack (115.5/126.7 ps, setup
−18.1 ps at global route).

On this RTL the flow as it stood gave 136.6 ps (flow's extraction), and the
cause had moved. The latest pins were the Q delay line's line 1, behind a
copy that the tree builder had made of its gate; that copy got its clock at
436.6 ps (late, SS) against 373.2 ps for the earliest gate, the snapshot
gate's copy 6. The branch ran from leaf buffer ``clkbuf_leaf_4_clk`` at
(139.2, 107.9) to ``clkbuf_leaf_201_clk`` at (97.2, 108.7) and back to the
gate at (139.3, 110.6), with its registers at x = 118 to 124 um. The lanes'
region and the register file's, which abut, keep non-members out, so
legalisation had put 177 of the tree's buffers on the lanes' west edge
(x = 97.0 um) and 88 beyond the register file's east edge (x = 139 to 140
um), with the gate copies, and a branch crossed the lanes twice. A tree
repair judged by skew alone changed nothing (0 cells).

The flow now takes each clock buffer and gate whose loads lie mostly in the
lanes' region, from the registers upwards, to the middle of its loads and
makes it a member of the region (1,024 cells), then legalises. Both flows
from the same RTL (flow's extraction, layout report):

.. list-table:: Clock cells in the lanes' region, same RTL, flow's figures
   :header-rows: 1

   * - Figure
     - Flow as it stood
     - Clock cells in the region (``e11b086``)
   * - ``clk`` skew at SS, TT, FF (ps)
     - 136.6, 109.8, 96.9
     - 122.8, 88.9, 77.5
   * - Setup at SS, hold at FF after the ECO (ps)
     - +0.6, +9.0
     - +2.1, +10.6
   * - Hold buffers (by name in the DEF)
     - 5,104
     - 4,896
   * - Standard cells in the DEF
     - 123,388
     - 123,018

The skew stays above run r20's 112.0 ps. In the new tree the latest pin is
an APP bank's clock pin behind its own SRAM buffer (475.9 ps late, SS) and
the earliest are lanes registers behind the load gate of ``g_load[4]``,
whose buffer stands 54 um from the gate (353.0 ps early); 98% of the pins
lie between 412.6 and 463.7 ps late. Those two kinds of branch, a gate or
SRAM pin that drives one more buffer than its neighbours, are the cause of
what is left.

Sign-off
--------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 51 s
   PASS  design       14 of 14 items passed, 57 s
   PASS  structure    7 of 7 items passed, 83 s
   N/A   antenna      the kit has no antenna rules
   PASS  grid         7 of 7 items passed, 748 s
   PASS  placement    4 of 4 items passed, 1107 s
   PASS  coverage     3 of 3 items passed, 1211 s
   PASS  bench        16 of 16 items passed, 1350 s
   PASS  equiv        6 of 6 items passed, 1530 s
   PASS  rtl          7 of 7 items passed, 1947 s
   PASS  power        4 of 4 items passed, 2439 s
   PASS  crossings    6 of 6 items passed, 3815 s
   PASS  gatesim      24 of 24 items passed, 4687 s
   PASS  ir           2 of 2 items passed, 4840 s
   PASS  macros       19 of 19 items passed, 4900 s
   PASS  lvs          7 of 7 items passed, 5462 s
   PASS  electrical   13 of 13 items passed, 5807 s
   PASS  parasitics   3 of 3 items passed, 5812 s
   PASS  slack        36 of 36 items passed, 5817 s
   PASS  corners      11 of 11 items passed, 5818 s
   PASS  mutants      2 of 2 items passed, 7295 s
   PASS  drc          3 of 3 items passed, 7329 s
   PASS  exceptions   3 of 3 items passed, 7399 s
   PASS  constrained  19 of 19 items passed, 7400 s
   PASS  sdc          21 of 21 items passed, 7400 s
   PASS  clocks       16 of 16 items passed, 7400 s
   PASS  routing      5 of 5 items passed, 8180 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        5 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN lawu_jdd (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures against release 1.1 (run r13) and run r21
   :header-rows: 1

   * - Figure
     - Release 1.1 (r13)
     - Run r21
     - Run r22
   * - Setup at SS, TT, FF, func mode (ps)
     - +9.6, +200.2, +271.1
     - +20.1, +166.1, +234.3
     - +17.7, +171.9, +239.9
   * - Hold at SS, TT, FF (ps)
     - +15.2, +13.2, +0.6
     - +28.5, +19.0, +8.6
     - +30.4, +20.0, +10.0
   * - Shift mode setup at SS (ns)
     - +6.40
     - +6.44
     - +6.42
   * - Worst output setup (SS) and output hold (FF), func (ps)
     -
     - +142.6 and +17.4
     - +165.9 and +22.3
   * - Port registers from the mean ``clk`` arrival at SS (ps, limit 50)
     - 47.1
     - 43.6
     - 29.4
   * - Clock-pin slew at TT (ps, limit 60)
     - 46.3
     - 36.2
     - 30.8
   * - Power on the workload at TT, SRAM models included (mW)
     - 143.2
     - 131.9
     - 132.3
   * - Standard cells: clock, sequential, combinational (mW)
     - 82.56
     - 70.97: 13.91, 32.28, 24.79
     - 71.32: 14.00, 32.27, 25.05
   * - Static IR drop, VDD and VSS
     - 1.63% and 1.48%
     - 1.63% and 1.47%
     - 1.62% and 1.47%
   * - Routed cells and cell area (um2)
     - 130,850 and 21,216
     - 120,914 and 20,785
     - 123,018 and 21,008
   * - Synthesised cells
     -
     - 104,725
     - 105,201
   * - Die (um)
     - 186.03 x 297.54
     - 185.976 x 297.540
     - 186.084 x 297.810

The worst func setup path at SS runs from a register-file entry's bank
field to an APP bank's write data (+17.7 ps). The worst port register sits
in the lanes, 29.4 ps after the mean ``clk`` arrival at SS.

The flow
--------

The flow took about 7 minutes on its pinned thread counts, from synthesis to
GDS. Global route ended at -62.7 ps of setup after the last hold repair
(1,279 hold buffers) and its incremental route; detailed route left -10.5
ps on the flow's extraction, and the repair rounds on extracted wires ended
at +2.1 ps, with 163 more hold buffers. The floorplan keeps 52% at 1.6:1,
so the die grows with the cells to 186.084 x 297.810 um.

.. list-table:: Layout figures (``make check-routed``, ``scripts/area_budget.py``)
   :header-rows: 1

   * - Figure
     - Run r21
     - Run r22
   * - Routed cells, utilisation after routing
     - 120,914, 59.88%
     - 123,018, 60.21%
   * - SLVT share of cells
     - 6.2%
     - 6.3%
   * - Scan flops, hold buffers
     - 29,927, 4,095
     - 29,899, 4,896
   * - Output stage registers
     - 1,413
     - 1,385
   * - Wire length
     - 1.14 m
     - 1.15 m

Own checks
----------

The own checks ran by hand in the same clone while sign-off went on, once
sign-off had written its extraction (``make own-checks`` with
``LAYOUT_SPEF`` and ``SIGNOFF_SPEFS`` set to sign-off's parasitics, in the
default checks folder): OWN CHECKS PASS, all 18 targets. The recipe's own
run of the checks after the sign-off run ran all 18 targets again on
sign-off's extraction and ended ``OWN CHECKS PASS``, with the same layout
report.

.. code-block:: text

   check-routed             PASS  utilization 60.21%, SLVT 6.3% of 123,018 cells, no wire above M7
   check-layout-report      PASS  clk at SS 357.7 to 488.4 ps, skew 124.6 ps
   scan-shift               PASS  16 chains, 256 bits each after the fill
   reset-x                  PASS  16 control outputs known in 400 samples after reset
   check-feed               PASS  190 feed points
   check-chains             PASS  core chains balanced, 1,975 flops each, and one of 274
   views, check-lef, check-liberty  PASS  every port group within 3.0 ps at SS and FF
   OWN CHECKS PASS, each check with its failing case

.. list-table:: Layout report on sign-off's extraction (``make check-layout-report``)
   :header-rows: 1

   * - Clock and corner
     - Run r20
     - Run r21
     - Run r22
   * - ``clk`` at SS: earliest, latest, skew (ps)
     - 333.1, 470.2, 112.0
     - 346.3, 503.4, 133.8
     - 357.7, 488.4, 124.6
   * - ``clk`` skew at TT and FF (ps)
     - 87.6 and 77.0
     - 102.7 and 87.2
     - 90.5 and 78.1
   * - ``s_axi_aclk`` skew at SS (ps)
     - 22.7
     - 21.6
     - 29.5
   * - ``clk`` tree: buffers, gates and copies, levels
     - 387, 1,479, 8
     - 535, 1,775, 9
     - 587, 1,801, 8

.. list-table:: Register-file ports (run r22, sign-off's extraction, slack in ps)
   :header-rows: 1

   * - Port
     - Setup at SS
     - Hold at SS
     - Hold at FF
   * - W0
     - +45.9
     - +53.5
     - +21.2
   * - W1
     - +45.9
     - +90.5
     - +32.6
   * - R0
     - +60.6
     - +85.3
     - +29.1
   * - R1
     - +99.3
     - +184.9
     - +88.5
   * - R2
     - +92.1
     - +84.6
     - +27.6
   * - R1 and R2 drains
     - +17.3
     - +100.5
     - +18.9
   * - control
     - +99.3
     - +184.9
     - +88.5

The register file has 3,627 cells and 763.4 um2 (scan flops 68.6%, write
multiplexers 22.0%).

Open
----

* The cell and area goals (pending), the ``clk`` skew target of 100 ps
  (124.6 ps) and the hold-buffer target of 4,000 (4,896) stay missed. The
  hold buffers rose with this RTL before the clock-tree change (5,104 in
  the flow as it stood) and fell by 208 with it; the rise against run r21
  was not traced.
* The ``s_axi_aclk`` skew at SS rose from 21.6 to 29.5 ps, within its
  figure of 200 ps in the layout report; not traced.


Run r20: release run of release 2.0 on commit 51c59f4
=====================================================

``make signoff`` in a clean clone of commit ``51c59f4``, with an empty build
folder: the flow from the RTL to GDS, then ``signoff run
signoff/lawu_jdd.toml -j 3 --record`` and every own check. This commit
holds the changes of runs r17 to r19 (chain order, SRAM gate copies,
extraction-rule estimates, the Q delay line in four lines, gate copies split
by span); the commits after ``bfd682f`` changed documents only. The routed
DEF came out byte for byte the same as run r19's: 119,650 cells. The flow
took 17 minutes on its pinned thread counts.

Result: SIGNOFF OPEN after 5 hours 13 minutes of sign-off (alone on the
machine but for the own checks' hand run): 27 checks passed and only the
goals check is open (5 of 7 items), on the two goals that stand on the
commit's ``signoff/pending``: at most 100,000 routed cells (119,650) and at
most 19,100 um2 of cells (20,531). The standard-cell power goal (at most
74.3 mW) passes at 69.53 mW, so its row left the pending list rightly with
the Q delay line change. ``runs/signoff.csv`` is recorded from this run.
The own checks passed on sign-off's extraction, both in a hand run while
sign-off went on and in the recipe's own run after it (OWN CHECKS PASS).

Sign-off
--------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   PASS  size         2 of 2 items passed, 94 s
   PASS  design       14 of 14 items passed, 128 s
   PASS  structure    7 of 7 items passed, 156 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    6 of 6 items passed, 552 s
   PASS  bench        16 of 16 items passed, 1643 s
   PASS  placement    4 of 4 items passed, 1650 s
   PASS  coverage     3 of 3 items passed, 2770 s
   PASS  rtl          7 of 7 items passed, 3092 s
   PASS  equiv        6 of 6 items passed, 4089 s
   PASS  lvs          7 of 7 items passed, 4645 s
   PASS  grid         7 of 7 items passed, 5854 s
   PASS  gatesim      24 of 24 items passed, 10460 s
   PASS  power        4 of 4 items passed, 11359 s
   PASS  drc          3 of 3 items passed, 13728 s
   PASS  mutants      2 of 2 items passed, 13848 s
   PASS  electrical   13 of 13 items passed, 14234 s
   PASS  parasitics   3 of 3 items passed, 14248 s
   PASS  slack        36 of 36 items passed, 14263 s
   PASS  corners      11 of 11 items passed, 14264 s
   PASS  macros       19 of 19 items passed, 14438 s
   PASS  ir           2 of 2 items passed, 15174 s
   PASS  exceptions   3 of 3 items passed, 17914 s
   PASS  constrained  19 of 19 items passed, 17917 s
   PASS  clocks       16 of 16 items passed, 17917 s
   PASS  sdc          21 of 21 items passed, 17918 s
   PASS  routing      5 of 5 items passed, 18773 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        5 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN lawu_jdd (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures against release 1.1 (run r13) and run r16
   :header-rows: 1

   * - Figure
     - Release 1.1 (r13)
     - Run r16
     - Run r20
   * - Setup at SS, TT, FF, func mode (ps)
     - +9.6, +200.2, +271.1
     - +38.4, +167.7, +231.6
     - +9.9, +205.1, +279.7
   * - Hold at SS, TT, FF (ps)
     - +15.2, +13.2, +0.6
     - +23.3, +17.0, +6.1
     - +26.7, +16.1, +7.9
   * - Shift mode setup at SS (ns)
     - +6.40
     - +6.42
     - +6.41
   * - Worst output setup (SS) and output hold (FF), func (ps)
     -
     - +177.8 and +21.7
     - +175.7 and +21.8
   * - Port registers from the mean ``clk`` arrival at SS (ps, limit 50)
     - 47.1
     - 22.0
     - 31.3
   * - Clock-pin slew at TT (ps, limit 60)
     - 46.3
     - 42.1
     - 42.2
   * - Power on the workload at TT, SRAM models included (mW)
     - 143.2
     - 138.2
     - 130.5
   * - Standard cells (mW)
     - 82.56
     - 77.22
     - 69.53
   * - Static IR drop, VDD and VSS
     - 1.63% and 1.48%
     - 1.63% and 1.48%
     - 1.63% and 1.46%
   * - Routed cells and cell area (um2)
     - 130,850 and 21,216
     - 120,709 and 20,505
     - 119,650 and 20,531

Own checks
----------

The own checks ran by hand in the same clone while sign-off went on, once
sign-off had written its extraction (``make own-checks`` with
``LAYOUT_SPEF`` and ``SIGNOFF_SPEFS`` set to sign-off's parasitics, in the
default checks folder, which is what the recipe runs after the sign-off
run). Sign-off's SPEF of this run equals that of run r19's sign-off slack
check byte for byte after the date line.

.. code-block:: text

   check-routed             PASS  utilization 59.84%, SLVT 7.5% of 119,650 cells, no wire above M7
   check-routed-bad         PASS  (the broken copy fails on each fault)
   check-layout-report      PASS  clk at SS 333.1 to 470.2 ps, skew 112.0 ps
   check-layout-report-bad  PASS
   scan-shift               PASS  16 chains, 256 bits each after the fill
   scan-shift-bad           PASS
   reset-x                  PASS  16 control outputs known in 400 samples after reset
   reset-x-bad              PASS
   check-feed, -bad         PASS  190 feed points
   check-floorplan, -bad    PASS
   check-chains             PASS  15 chains of 1,960 to 1,967 flops and one of 274
   views                    PASS
   check-lef, -bad          PASS
   check-liberty, -bad      PASS  every port group within 3.0 ps at SS and FF
   OWN CHECKS PASS

The recipe's own run of the checks, which ``make signoff`` starts after
the sign-off run, then ran all 18 targets again on sign-off's extraction
and ended ``OWN CHECKS PASS``, with the same layout report (``clk`` at SS
333.1 to 470.2 ps, skew 112.0 ps). ``make signoff`` took 5 hours 42
minutes in all: 17 minutes of flow, 5 hours 13 minutes of sign-off and 17
minutes of own checks and views.

Clock tree and skew
-------------------

.. list-table:: Layout report on sign-off's extraction (``make check-layout-report``)
   :header-rows: 1

   * - Clock and corner
     - Release 1.1 (r13)
     - Run r16
     - Run r20
   * - ``clk`` at SS: earliest, latest, skew (ps)
     - 363.8, 568.3, 185.4
     - 362.7, 527.0, 148.1
     - 333.1, 470.2, 112.0
   * - ``clk`` skew at TT and FF (ps)
     -
     - 102.3 and 77.8
     - 87.6 and 77.0
   * - ``s_axi_aclk`` skew at SS (ps)
     -
     - 25.2
     - 22.7

The tree has 387 buffers and 1,479 gates and gate copies over 8 levels, for
29,510 sinks (``clk``); ``s_axi_aclk`` has 12 buffers over 2 levels for 274.
The target of at most 100 ps at SS is missed by 12.0 ps, after three
attempts (runs r15, r17 and r19).

What the 112.0 ps is made of. The layout report's skew is the timer's clock
latency report with the 5% derates, which sets the earliest pin's early
arrival against the latest pin's late one and removes no common path. Read
pin by pin on the same layout and the same extraction at SS (every register
and SRAM clock pin of ``clk``):

* the late arrivals spread from 387.5 to 438.5 ps (51.0 ps), and 98% of
  the pins lie within 35 ps (392.9 to 427.6);
* the early arrivals spread from 333.1 to 383.3 ps (50.2 ps);
* one pin's early and late arrivals differ by about 54 ps, which is the
  derates on some 400 ps of insertion.

So about half of the figure is the derate on the insertion delay, and the
other half the spread of the leaves. Both ends sit on gated branches at the
same depth, six BUFx12 levels below the root: the earliest pins are
registers of the Q delay line's fourth line, which a gate copy
(``ICGx8DC``, SLVT) drives directly; the latest are the turbo packer's
second update half, whose gate copy (``ICGx6p67DC``, LVT) drives one more
BUFx12 before its registers. Shorter insertion (about 10 ps of the figure
for each 100 ps) or gated branches balanced to one level behind their gate
are the two ways left; neither is in this release.

Register file
-------------

.. list-table:: Register-file ports (run r20, sign-off's extraction, slack in ps)
   :header-rows: 1

   * - Port
     - Setup at SS
     - Hold at SS
     - Hold at FF
   * - W0
     - +99.1
     - +81.6
     - +35.7
   * - W1
     - +99.1
     - +81.6
     - +41.2
   * - R0
     - +80.4
     - +96.5
     - +34.3
   * - R1
     - +91.1
     - +158.4
     - +78.3
   * - R2
     - +88.0
     - +74.4
     - +21.1
   * - R1 and R2 drains
     - +46.3
     - +100.9
     - +20.6
   * - control
     - +91.1
     - +158.4
     - +78.3

The register file has 3,700 cells and 770.8 um2 (scan flops 68.0%, write
multiplexers 22.7%); its region spans (132.755, 24.630) to (137.918,
271.830) um and abuts the lanes' region ((96.539, 2.160) to (132.755,
294.300) um) over 247.2 um.

Power
-----

.. list-table:: Standard cells by kind on the workload at TT (``scripts/area_budget.py`` on the repaired DEF and sign-off's power table of this run)
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
     - Power (mW)
     - Run r16 (mW)
   * - Registers
     - 29,772
     - 10,852.8
     - 31.96
     - 38.45
   * - Clock gates and gate copies
     - 1,479
     - 502.5
     - 6.92
     - 7.74
   * - Clock-tree buffers
     - 399
     - 93.1
     - 5.62
     - 6.23
   * - Hold buffers
     - 4,357
     - 361.7
     - 0.46
     - 0.92
   * - Repair buffers
     - 8,260
     - 570.6
     - 4.90
     - 4.69
   * - Inverters behind a register's QN
     - 9,184
     - 408.1
     - 1.63
     -
   * - Inverters that only feed register inputs
     - 2,311
     - 104.7
     - 0.45
     -
   * - Multiplexers that hold a register's value
     - 1,898
     - 231.4
     - 0.04
     -
   * - Port buffers and other logic
     - 61,990
     - 7,406.1
     - 17.56
     -
   * - Standard cells
     - 119,650
     - 20,530.8
     - 69.53
     - 77.22

Run r16's last column gives only the kinds that its record gives; its
remaining 19.19 mW are the last four rows together (19.68 here). The
registers' 6.5 mW less is the Q delay line in four lines (run r18). The
hold buffers are 4,357: 3,051 from the clock-tree stage's repair and 1,306
from global route's; 1,124 of them sit in the AXI block (``u_regs``, 60 ps
of hold uncertainty) and 1,681 in the lanes. The target of at most 4,000 is
missed by 357, after three attempts (runs r15, r17 and r19).

Sign-off's power check gives 130.5 mW on the workload at TT with the SRAM
models (release 1.1: 143.2; run r16: 138.2): standard cells 69.53 (clock
network 12.54, sequential 31.96, combinational 25.03) and the SRAM models
60.95. The static IR drop is VDD 1.63% (11.4 mV, at the turbo detector's
metric memory) and VSS 1.46% (10.2 mV).


Outline and pins
----------------

The die is 185.328 x 296.460 um (54,942 um2, 1.5997:1) against release
1.1's 186.03 x 297.54 um (55,351 um2). Every pin keeps its edge, layer and
order; against release 1.1 the north pins moved by 0 to -0.720 um, the west
pins by 0 to -1.104 um and the south pins by 0 to -0.672 um, all towards the
origin (``make check-routed``, ``check-floorplan``; the shifts read from the
two routed DEFs). The feed points were written again for this die
(``signoff/lawu_jdd.common.toml``), and ``make check-feed`` passes on them.
1.13 m of wire, M1 to M7.

What this run decides
---------------------

Release 2.0 is not signed off: the verdict cannot be SIGNOFF PASS while
the cell and area goals stay on the pending list, and each of them has had
three attempts (runs r14 and r15, r17, r19). Release 1.1 stays the
hand-off. Every other check of sign-off and every own check passes on this
commit, and the power target is met. Of the targets that the project's own
scripts measure, ``clk`` skew (112.0 ps against 100) and hold buffers
(4,357 against 4,000) are missed after three attempts each. The mutant
survivors are those of run r16 (91, 95 and 106), and the bench is locked.

After the run, the two rows of ``signoff/pending`` were written again to
cite this run's figures; the goals they hold open are the same.

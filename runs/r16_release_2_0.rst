Run r16: release run of release 2.0 on commit c129fb6
=====================================================

``make signoff`` in a clean clone of commit ``c129fb6``, with an empty build
folder: the flow from the RTL to GDS, then ``signoff run
signoff/lawu_jdd.toml -j 3 --record`` and every own check. The flow of this
commit is that of run r15 (the commits between changed documents only), and
the routed DEF came out the same: 120,709 cells.

Result: SIGNOFF OPEN after 5 hours 23 minutes of sign-off: 27 checks
passed and only the goals check is open (4 of 7 items), on the three goals
that stand on the commit's ``signoff/pending``. The own checks were run by hand in
the same clone on sign-off's extraction while sign-off went on (``make
own-checks`` with ``LAYOUT_SPEF`` and ``SIGNOFF_SPEFS`` set to sign-off's
parasitics and ``CHECKS_DIR`` set to a folder of its own); all passed but
``views``, whose GDS link is written relative to the default checks folder.
``runs/signoff.csv`` is recorded from this run. The recipe's own run of the
checks, in the default folder, had passed every check from ``check-routed``
to ``check-chains``, each with its failing case, and was building the views
at the record.

Sign-off
--------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  size         2 of 2 items passed, 94 s
   PASS  design       14 of 14 items passed, 147 s
   PASS  structure    7 of 7 items passed, 149 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 1032 s
   PASS  equiv        6 of 6 items passed, 1069 s
   PASS  lvs          7 of 7 items passed, 1633 s
   PASS  coverage     3 of 3 items passed, 2318 s
   PASS  grid         7 of 7 items passed, 2515 s
   PASS  placement    4 of 4 items passed, 2999 s
   PASS  rtl          7 of 7 items passed, 4807 s
   PASS  crossings    6 of 6 items passed, 5599 s
   PASS  power        4 of 4 items passed, 9665 s
   PASS  gatesim      24 of 24 items passed, 13099 s
   PASS  drc          3 of 3 items passed, 14413 s
   PASS  mutants      2 of 2 items passed, 14722 s
   PASS  electrical   13 of 13 items passed, 15217 s
   PASS  parasitics   3 of 3 items passed, 15223 s
   PASS  slack        36 of 36 items passed, 15235 s
   PASS  corners      11 of 11 items passed, 15236 s
   PASS  ir           2 of 2 items passed, 17314 s
   PASS  macros       19 of 19 items passed, 17570 s
   PASS  exceptions   3 of 3 items passed, 19058 s
   PASS  clocks       16 of 16 items passed, 19061 s
   PASS  constrained  19 of 19 items passed, 19061 s
   PASS  sdc          21 of 21 items passed, 19062 s
   PASS  routing      5 of 5 items passed, 19362 s
   OPEN  goals        4 of 7 items passed, 0 s
   SIGNOFF OPEN lawu_jdd (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

``frozen`` and ``rebuilt`` are not applicable (the configuration freezes
nothing and lists no rebuilt view). The mutants check caught 30 of 30 over
all modules and 17 of 20 in control logic; the survivors are 91, 95 and
106.

The three goals that fail are the release 2.0 targets that stand on
``signoff/pending`` of this commit: at most 100,000 routed cells (120,709),
at most 19,100 um2 of cells (20,505) and at most 74.3 mW of standard cells on
the workload at TT (77.22).

.. list-table:: Sign-off figures against release 1.1 (run r13)
   :header-rows: 1

   * - Figure
     - Release 1.1 (r13)
     - Run r16
   * - Setup at SS, TT, FF, func mode (ps)
     - +9.6, +200.2, +271.1
     - +38.4, +167.7, +231.6
   * - Hold at SS, TT, FF (ps)
     - +15.2, +13.2, +0.6
     - +23.3, +17.0, +6.1
   * - Shift mode setup at SS (ns)
     - +6.40
     - +6.42
   * - Worst output setup and output hold, func (ps)
     -
     - +177.8 (SS) and +21.7 (FF)
   * - Power on the workload at TT, SRAM models included (mW)
     - 143.2
     - 138.2
   * - Standard cells (mW)
     - 82.56
     - 77.22

Own checks
----------

.. code-block:: text

   check-routed             PASS  utilization 60.12%, SLVT 6.2% of 120,709 cells, no wire above M7
   check-routed-bad         PASS  (the broken copy fails)
   check-layout-report      PASS
   check-layout-report-bad  PASS
   scan-shift               PASS  16 chains, 256 bits each after the fill
   scan-shift-bad           PASS
   reset-x                  PASS  16 control outputs known in 400 samples after reset
   reset-x-bad              PASS
   check-feed, -bad         PASS  190 feed points
   check-floorplan, -bad    PASS
   check-chains             PASS  chains of 1,938 to 1,952 flops and one of 274
   views                    FAIL  the GDS link is relative to the default checks folder
   check-lef, -bad          PASS
   check-liberty, -bad      PASS  every port group within 3.0 ps

The ``views`` miss is the hand run's, not the layout's: the target links
``views/lawu_jdd.gds`` to ``../final/lawu_jdd.gds``, which exists only when
the views sit in the build folder, as in ``make signoff``. The recipe's own
run of the checks comes after the sign-off run and was still going at the
record.

The layout report on sign-off's extraction (``make check-layout-report``)
gives ``clk`` at SS from 362.7 to 527.0 ps, a skew of 148.1 ps (release 1.1:
185.4), at TT 102.3 ps and at FF 77.8 ps; ``s_axi_aclk`` 25.2 ps at SS. The
target of at most 100 ps at SS is missed. On the flow's extraction of the
same layout the earliest registers are the lanes' load words and the latest
pins the two detectors' metric memories, whose clock buffer sat behind a gate
copy (runs r17 and r19 change both).

.. list-table:: Register-file ports (run r16, sign-off's extraction, slack in ps)
   :header-rows: 1

   * - Port
     - Setup at SS
     - Hold at SS
     - Hold at FF
   * - W0
     - +111.4
     - +93.3
     - +34.1
   * - W1
     - +111.4
     - +111.9
     - +45.9
   * - R0
     - +103.8
     - +117.8
     - +44.1
   * - R1
     - +69.7
     - +156.2
     - +71.9
   * - R2
     - +69.7
     - +89.8
     - +34.9
   * - R1 and R2 drains
     - +56.6
     - +103.7
     - +25.0

The register file has 3,696 cells and 761 um2 (scan flops 68.8%, write
multiplexers 21.9%); its region spans (132.245, 24.225) to (137.432,
271.425) um and abuts the lanes' over 247.2 um.

Power
-----

Sign-off's power table by kind (``scripts/area_budget.py``) is the same as
run r15's, since the layout is the same: registers 38.45 mW, clock gates and
copies 7.74, tree buffers 6.23, repair buffers 4.69, hold buffers 0.92, the
rest 19.19, standard cells 77.22; 138.2 mW with the SRAM models.

Outline and pins
----------------

The die is 184.842 x 295.650 um (54,649 um2, 1.5995:1) against release
1.1's 186.03 x 297.54 um. Every pin keeps its edge and order; against
release 1.1 the north pins moved by 0 to -1.200 um, the west pins by 0 to
-1.872 um and the south pins by 0 to -1.152 um, all towards the origin,
because the pin slots are spread over the shorter edges. The feed points
were written again for this die (``signoff/lawu_jdd.common.toml``) and
``make check-feed`` passes on them.

What this run decides
---------------------

Release 2.0 is not signed off: the verdict is not SIGNOFF PASS while the
three goals stay on the pending list. Release 1.1 stays the hand-off. Main
has moved on since this commit (runs r17 and r18: the flow's hold and skew
changes and the Q delay line), and those changes have had no release run.

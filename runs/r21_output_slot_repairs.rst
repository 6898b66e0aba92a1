Run r21: release run of commit ff5aad1, three RTL repairs
=========================================================

``make signoff`` in a clean clone of commit ``ff5aad1``, with an empty build
folder: the flow from the RTL to GDS, then ``signoff run
signoff/lawu_jdd.toml -j 3 --record`` and every own check. The commit holds
run r20's design and flow with three repairs of the RTL, below. The bench
runs that show them (``stall``, ``flush_edge`` and ``commit_busy``) came in
the commits after it, from ``236749c`` to ``cbd65c6``, which change the
bench, its vectors and documents only. Sign-off's bench, coverage and mutant
checks were run again on those (section Bench at the later commits).

Result: SIGNOFF OPEN after 2 hours 12 minutes of sign-off (7,926 s, with
bench simulations and the own checks' hand run beside it on the machine): 27
checks passed and only the goals check is open (5 of 7 items), on the two
goals that stand on ``signoff/pending``: at most 100,000 routed cells
(120,914) and at most 19,100 um2 of cells (20,785). The standard-cell power
goal (at most 74.3 mW) passes at 70.97 mW. ``runs/signoff.csv`` is recorded
from this run. The own checks passed on sign-off's extraction, both in a
hand run while sign-off went on and in the recipe's own run after it (OWN
CHECKS PASS). ``make signoff`` took 2 hours 27 minutes in all: 6 minutes of
flow, 2 hours 12 minutes of sign-off and 9 minutes of own checks and views.

The repairs
-----------

Output stage. A descriptor that found the 16-entry queue full was dropped and
only reported, so a stall of both streams for more than about 15 slots lost
whole positions with their markers, and a lost last position merged two
sectors at the formatter. Now a full queue moves its oldest position that has
not started, and whose ring slot has been overwritten, into a zero run. Such
a position is all zeros by the specification's fill rule, so the run keeps a
count (20 bits), the index of its first position and up to four records of
sectors that end before position 74, and sends each position as zeros with
its markers after the position in progress. The arriving descriptor waits in
a one-entry park for a cycle without an issue or an overwrite. When the head
has started, the entry behind it is moved by copying the head one place on.
A drop remains in three cases (interface note, section Output streams).

Flush slot. ``flush_start`` read ``pair_taken`` and ``partial``, which the
ingest registers one cycle behind its input register ``in_valid``, so a flush
slot could start in the cycle in which the next sector's first pair was
taken. The positions in the window then left one slot early and every later
ring slot was one off against the model. ``pair_taken`` is now ``in_valid``
itself. ``partial``, ``position_done``, ``position_sof`` and ``discard`` show
the same cycle of the input as the model's decision and were left as they
are.

Busy set. ``busy_set_mask`` carried the tag of ``P-3`` for the whole slot and,
when the next slot started late, until it started, up to about 290 cycles
after the last turbo pass on that tag ended in cycle 224. It now carries it
up to cycle 224. Between slots the cycle counter stays at 255, so a late slot
no longer holds it. The turbo packer's assertion that the update of the last
position is done by cycle 224 backs the rule in every bench run.

All twelve bench runs of the time passed on the repaired RTL before the
flow was started. On the RTL before ``ff5aad1`` each new run stops at its
first failure:

.. code-block:: text

   BENCH FAIL so data mismatch in sector 0 position 16 CB 0; rule: every position that leaves the window
     is sent in full with its markers, however long the stall (cycle 7689, test stall)
   BENCH FAIL sector 0 position 0 first beat in cycle 1959, -165 cycles from the start of its P-6 slot in
     cycle 2124, expected 91; rule: a position leaves the window in the slot in which it is P-6, and no flush
     slot starts in a cycle in which a pair is taken (cycle 11277, test flush_edge)
   BENCH FAIL COMMIT_PENDING still 1 in a read issued 40 clk cycles after the commit write in cycle S+285;
     the last turbo pass on the idle set ended by S+224; rule: a commit waits only while the idle set's tag is
     on a position whose turbo pass has not ended (cycle 1689, test commit_busy)

A bench copy with a ``+stall`` option on the ``overrun`` run (not committed)
held ``hd_ready`` low for 1,100 to 100,000 cycles over ``short3``, ``sizes3``,
``noisy`` and ``full2``. On ``short3`` the RTL before ``ff5aad1`` failed from
5,000 cycles on. The repaired RTL passed every length, up to 140 damaged
positions of 150 in ``full2``, with ``DROP_COUNT`` equal to the damaged
count. For ``full2`` the copy did not require both streams to turn to zeros
at the same CB, because the last positions of its sectors have hard
decisions of zero, which a zero fill leaves unchanged.

Sign-off
--------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   PASS  size         2 of 2 items passed, 51 s
   PASS  structure    7 of 7 items passed, 80 s
   PASS  design       14 of 14 items passed, 87 s
   N/A   antenna      the kit has no antenna rules
   PASS  lvs          7 of 7 items passed, 673 s
   PASS  grid         7 of 7 items passed, 793 s
   PASS  equiv        6 of 6 items passed, 961 s
   PASS  bench        16 of 16 items passed, 1355 s
   PASS  coverage     3 of 3 items passed, 1579 s
   PASS  crossings    6 of 6 items passed, 1890 s
   PASS  rtl          7 of 7 items passed, 2143 s
   PASS  placement    4 of 4 items passed, 2210 s
   PASS  gatesim      24 of 24 items passed, 4439 s
   PASS  power        4 of 4 items passed, 4945 s
   PASS  drc          3 of 3 items passed, 5533 s
   PASS  mutants      2 of 2 items passed, 5986 s
   PASS  electrical   13 of 13 items passed, 6335 s
   PASS  parasitics   3 of 3 items passed, 6338 s
   PASS  slack        36 of 36 items passed, 6344 s
   PASS  corners      11 of 11 items passed, 6344 s
   PASS  ir           2 of 2 items passed, 6500 s
   PASS  macros       19 of 19 items passed, 7226 s
   PASS  exceptions   3 of 3 items passed, 7863 s
   PASS  constrained  19 of 19 items passed, 7864 s
   PASS  clocks       16 of 16 items passed, 7864 s
   PASS  sdc          21 of 21 items passed, 7864 s
   PASS  routing      5 of 5 items passed, 7926 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        5 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN lawu_jdd (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures against release 1.1 (run r13) and run r20
   :header-rows: 1

   * - Figure
     - Release 1.1 (r13)
     - Run r20
     - Run r21
   * - Setup at SS, TT, FF, func mode (ps)
     - +9.6, +200.2, +271.1
     - +9.9, +205.1, +279.7
     - +20.1, +166.1, +234.3
   * - Hold at SS, TT, FF (ps)
     - +15.2, +13.2, +0.6
     - +26.7, +16.1, +7.9
     - +28.5, +19.0, +8.6
   * - Shift mode setup at SS (ns)
     - +6.40
     - +6.41
     - +6.44
   * - Worst output setup (SS) and output hold (FF), func (ps)
     -
     - +175.7 and +21.8
     - +142.6 and +17.4
   * - Port registers from the mean ``clk`` arrival at SS (ps, limit 50)
     - 47.1
     - 31.3
     - 43.6
   * - Clock-pin slew at TT (ps, limit 60)
     - 46.3
     - 42.2
     - 36.2
   * - Power on the workload at TT, SRAM models included (mW)
     - 143.2
     - 130.5
     - 131.9
   * - Standard cells: clock, sequential, combinational (mW)
     - 82.56
     - 69.53
     - 70.97: 13.91, 32.28, 24.79
   * - Static IR drop, VDD and VSS
     - 1.63% and 1.48%
     - 1.63% and 1.46%
     - 1.63% and 1.47%
   * - Routed cells and cell area (um2)
     - 130,850 and 21,216
     - 119,650 and 20,531
     - 120,914 and 20,785
   * - Synthesised cells
     -
     - 103,355
     - 104,725
   * - Mutants caught, all and control
     -
     - 30 of 30, 17 of 20
     - 29 of 30, 15 of 20 (bench of ``ff5aad1``)

The worst func setup path at SS runs in the turbo detector's backward
recursion, from a branch metric to a metric (+20.1 ps). The worst port
register sits in the Q delay line's first line, 43.6 ps after the mean
``clk`` arrival at SS, within the limit of 50.

The flow
--------

The flow took 6 minutes on its pinned thread counts, from synthesis to GDS.
Synthesis gives 104,725 cells (run r20: 103,355). The floorplan keeps 52% at
1.6:1, so the die grows with the cells to 185.976 x 297.540 um (55,335 um2,
1.5999:1; run r20: 185.328 x 296.460). It is 0.054 um narrower than release
1.1's and as tall, so against release 1.1 the north and south pins move by 0
to -0.096 um and the west pins keep their places. The feed points were not
written again, and ``make check-feed`` passes on them.

.. list-table:: Layout figures (``make check-routed``, ``scripts/area_budget.py``)
   :header-rows: 1

   * - Figure
     - Run r20
     - Run r21
   * - Routed cells, utilisation after routing
     - 119,650, 59.84%
     - 120,914, 59.88%
   * - SLVT share of cells
     - 7.5%
     - 6.2%
   * - Scan flops, hold buffers
     - 29,772, 4,357
     - 29,927, 4,095
   * - Output stage registers
     -
     - 1,413
   * - Wire length
     - 1.13 m
     - 1.14 m

Own checks
----------

The own checks ran by hand in the same clone while sign-off went on, once
sign-off had written its extraction (``make own-checks`` with
``LAYOUT_SPEF`` and ``SIGNOFF_SPEFS`` set to sign-off's parasitics, in the
default checks folder).

.. code-block:: text

   check-routed             PASS  utilization 59.88%, SLVT 6.2% of 120,914 cells, no wire above M7
   check-routed-bad         PASS  (the broken copy fails on each fault)
   check-layout-report      PASS  clk at SS 346.3 to 503.4 ps, skew 133.8 ps
   check-layout-report-bad  PASS
   scan-shift               PASS  16 chains, 256 bits each after the fill
   scan-shift-bad           PASS
   reset-x, -bad            PASS
   check-feed, -bad         PASS  190 feed points
   check-floorplan, -bad    PASS
   check-chains             PASS  15 chains of 1,975 to 1,977 flops and one of 274
   views                    PASS
   check-lef, -bad          PASS
   check-liberty, -bad      PASS  every port group within 3.0 ps at SS and FF
   OWN CHECKS PASS

The recipe's own run of the checks after the sign-off run ran all 18
targets again on sign-off's extraction and ended ``OWN CHECKS PASS``, with
the same layout report.

.. list-table:: Layout report on sign-off's extraction (``make check-layout-report``)
   :header-rows: 1

   * - Clock and corner
     - Release 1.1 (r13)
     - Run r20
     - Run r21
   * - ``clk`` at SS: earliest, latest, skew (ps)
     - 363.8, 568.3, 185.4
     - 333.1, 470.2, 112.0
     - 346.3, 503.4, 133.8
   * - ``clk`` skew at TT and FF (ps)
     -
     - 87.6 and 77.0
     - 102.7 and 87.2
   * - ``s_axi_aclk`` skew at SS (ps)
     -
     - 22.7
     - 21.6
   * - ``clk`` tree: buffers, gates and copies, levels
     - 1,147, 67
     - 387, 1,479, 8
     - 535, 1,775, 9

The clock tree came out with 148 more buffers, 296 more gate copies and one
more level than run r20's, from RTL that differs only in three modules, and the ``clk`` skew at SS rose from 112.0 to 133.8 ps.
It was not traced in this run. Release 2.0's skew target of 100 ps was
already missed and stays missed.

.. list-table:: Register-file ports (run r21, sign-off's extraction, slack in ps)
   :header-rows: 1

   * - Port
     - Setup at SS
     - Hold at SS
     - Hold at FF
   * - W0
     - +53.4
     - +78.1
     - +25.3
   * - W1
     - +53.4
     - +104.7
     - +43.6
   * - R0
     - +67.6
     - +98.7
     - +43.5
   * - R1
     - +60.1
     - +159.9
     - +81.3
   * - R2
     - +60.1
     - +88.0
     - +31.9
   * - R1 and R2 drains
     - +37.9
     - +94.4
     - +19.0
   * - control
     - +65.7
     - +159.9
     - +81.3

The register file has 3,631 cells and 758.5 um2 (scan flops 69.1%, write
multiplexers 22.0%).

Bench at the later commits
--------------------------

The bench runs of the three repairs came after ``ff5aad1``. Sign-off allows
at most 12 entries in the bench's list, so the bench takes a list of runs in
one entry (``+test=overrun,stall``), each started as it would be alone, and
the new runs follow ``overrun``, ``gaps`` and ``targets``. ``make bench`` on
main after commit ``cbd65c6``, the RTL and layout of ``ff5aad1``:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 43 s
   PASS  bench        16 of 16 items passed, 92 s
   PASS  coverage     3 of 3 items passed, 133 s
   PASS  mutants      2 of 2 items passed, 514 s

.. list-table:: Bench, coverage and mutants
   :header-rows: 1

   * - Figure
     - Run r21 (bench of ``ff5aad1``)
     - ``make bench`` after ``cbd65c6``
   * - Lines and branches covered
     - 98.26% and 96.92%
     - 99.48% and 99.27%
   * - Mutants caught, all and control
     - 29 of 30, 15 of 20
     - 30 of 30, 15 of 20
   * - Control survivors
     - 91, 95, 96, 104, 106
     - 91, 95, 96, 104, 106

The stall run kills all-module mutant 6 (the copy's select of the place
behind the head), which survived run r21's bench. Control survivors 95 and
104 are in the zero run. 95 is equivalent, since a zero run always has a CB
reserved and so never lets a read request through. 104 needs a move into
the zero run that waits until the overwrite cycle, and a probe over the
bench saw no descriptor wait at all. A trial run, not kept, sent a position
that keeps its data behind a zero run (every later slot of its ring slot a
flush slot) and passed with and without mutant 95. ``tb/README.rst`` gives
both survivors and the older 91, 96 and 106. The park, a move of the head
at a position boundary and the three drop cases are not reached by any
run.

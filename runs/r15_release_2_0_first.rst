Run r15: first release run of release 2.0
=========================================

``make signoff`` in a clean clone of commit ``e0229d9``, with an empty build
folder: the flow from the RTL (ECO 1 folded in, clock gates on the held
groups, clock gate copies), then ``signoff run signoff/lawu_jdd.toml -j 3
--record`` and every own check.

Result: not finished when this record was written. After 2 hours 54
minutes of the sign-off run these checks had passed, and the rest were
still running:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  size         2 of 2 items passed, 96 s
   PASS  design       14 of 14 items passed, 103 s
   PASS  structure    7 of 7 items passed, 126 s
   PASS  bench        16 of 16 items passed, 542 s
   PASS  coverage     3 of 3 items passed, 645 s
   PASS  crossings    6 of 6 items passed, 762 s
   PASS  lvs          7 of 7 items passed, 1366 s
   PASS  equiv        6 of 6 items passed, 1369 s
   PASS  placement    4 of 4 items passed, 4364 s
   PASS  rtl          7 of 7 items passed, 5029 s
   PASS  power        4 of 4 items passed, 7509 s
   PASS  grid         7 of 7 items passed, 8222 s

The bench passes every run on the RTL with ECO 1 folded in, ``gaps``
included, and the RTL check proves the new clock gates as enables. The
verdict, the timing, DRC and clock checks, the goals and the own checks are
not known from this run, and no figure of it goes into the README's
targets table. Release 1.1 stays the hand-off.

The flow
--------

The flow took 15 minutes on 8 threads, from synthesis to GDS.

.. list-table:: Flow figures against release 1.1 and run r14's whole-flow trial
   :header-rows: 1

   * - Figure
     - Release 1.1 (r13)
     - Run r14, flow C
     - Run r15
   * - Synthesised cells
     - 106,503
     - 106,513
     - 102,540
   * - Cells after placement
     - 115,536 (release 1.0's flow)
     - 115,536
     - 111,125
   * - Hold buffers at the clock-tree stage
     - 6,866 (release 1.0)
     - 3,221
     - 3,962
   * - Hold buffers after global route (final)
     - 10,643
     - 5,488
     - 6,814
   * - Clock gates and copies
     - 67
     - 1,170
     - 1,359
   * - Multiplexers that hold a register's value
     - 4,464
     - 4,678
     - 1,888
   * - Routed standard cells
     - 130,850
     - 123,331
     - 120,709
   * - Standard-cell area (um2)
     - 21,216
     - 20,720
     - 20,505
   * - Tree's own skew at the clock-tree stage (ps)
     - 85.9 (release 1.0)
     - 51.1
     - 53.0
   * - Setup and hold slack, flow timing after repair (ps)
     - +2.4 and +5.3
     - +13.3 and +9.0
     - +32.3 and +7.4

The clock gates on the held groups took 4,000 cells out of synthesis and
2,800 hold multiplexers out of the layout. Their 82 gates add gated
branches, and the hold repair after global route added 2,852 buffers
(2,267 in flow C). By start register, 1,673 of the hold buffers hang on
paths from ``u_lanes.g_load[*].g_check[*].g_used`` and 1,061 on the AXI
block's registers, whose clock carries 60 ps of hold uncertainty.

Power
-----

Sign-off's power table on the workload at TT, by kind of cell
(``scripts/area_budget.py``):

.. list-table:: Standard-cell power (mW) against release 1.1 and flow C
   :header-rows: 1

   * - Kind
     - Release 1.1 (r13)
     - Run r14, flow C
     - Run r15
   * - Registers
     - 40.71
     - 40.86
     - 38.45
   * - Clock gates and copies
     - 0.24
     - 7.54
     - 7.74
   * - Clock-tree buffers
     - 13.07
     - 6.87
     - 6.23
   * - Hold buffers
     - 2.07
     - 0.79
     - 0.92
   * - Repair buffers
     - 7.78
     - 5.67
     - 4.69
   * - Inverters at registers
     - 1.76
     - 1.89
     - 1.99
   * - Other logic, hold multiplexers and port buffers
     - 16.92
     - 16.71
     - 17.19
   * - Standard cells
     - 82.56
     - 80.33
     - 77.22

The clock gates on the held groups saved 2.4 mW of register power. The
clock network costs about as much as in release 1.1 (13.97 against 13.31
mW): the gate copies and the tree builder's own copies replace most leaf
buffers, and a gate draws about 5.7 uW on average against 11 uW for a
leaf BUFx12 in release 1.1, but the tree now has 1,963 gates and buffers
against 1,227. Registers behind gates
that the workload holds open (the detectors', the lanes' and the Q delay
line's) still see every edge.

A trial without the tree builder's own gate copies, on this run's
placement, gave 451 gates and 2,619 buffers in place of 1,359 and 1,084, a
wider tree (68.7 against 53.0 ps) and 4,401 hold buffers against 3,962 at
the clock-tree stage, with 279 um2 more area, so the copies stay.

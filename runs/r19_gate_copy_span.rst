Run r19: gate copies split by the span of their registers
=========================================================

A trial of the clock-tree stage on the RTL and flow of run r18 (commit
``f66a6c6``), aimed at the ``clk`` skew target (at most 100 ps at SS) and the
hold-buffer target (at most 4,000), then the whole flow in a clone, sign-off's
power check alone and sign-off's slack check alone.

Cause. On the flow's extraction the earliest and the latest ``clk`` pins of
run r17's layout were both registers of one load word of the lanes
(``u_lanes.g_load[6]``). Each load word's gate has 123 registers over about
150 um (half perimeter); the copies by count (at most 100) split it into two
groups of about 62 over some 75 um each, which one gate copy drives with no
buffer, and the nearest registers were clocked about 80 ps before the
farthest.

Change (commit ``bfd682f``). A copy's group of 32 registers or more is
halved again while its registers span more than 50 um.

.. list-table:: At the clock-tree stage, on run r18's stitched placement
   :header-rows: 1

   * - Span limit
     - Gate copies
     - Clock gates and tree buffers
     - Hold buffers
     - ``clk`` skew at SS, placement estimate (ps)
   * - none (run r18)
     - 322
     - 1,369 and 1,047
     - 3,247
     - 114.5
   * - 50 um
     - 454
     - 1,475 and 1,028
     - 3,051
     - 105.1
   * - 30 um
     - 587
     - 1,869 and 1,224
     - 3,406
     - 124.6

At 30 um the copies become small and many, and the tree builder adds more
copies and buffers of its own, so 50 um was taken.

.. list-table:: Whole flow against run r18 (four-line Q delay line)
   :header-rows: 1

   * - Figure
     - Run r18
     - Run r19
   * - Routed standard cells
     - 119,572
     - 119,650
   * - Standard-cell area (um2)
     - 20,504
     - 20,531
   * - Hold buffers
     - 5,033
     - 4,357
   * - Clock gates and copies, tree buffers
     - 1,373 and 542
     - 1,479 and 399
   * - ``clk`` at SS, flow's extraction: earliest, latest, skew (ps)
     - 334.1, 457.0, 122.9
     - 327.4, 434.4, 107.0
   * - Standard-cell power on the workload at TT (mW, sign-off's power
       check alone)
     - 69.35
     - 69.53
   * - Sign-off slack check alone, func mode: setup at SS, TT, FF (ps)
     -
     - +9.9, +205.1, +279.7
   * - Sign-off slack check alone, func mode: hold at SS, TT, FF (ps)
     -
     - +26.7, +16.1, +7.9

Sign-off's slack check alone passed 36 of 36 items on this layout. Both
targets are still missed, by 7 ps of skew on the flow's extraction and by
357 hold buffers, after three attempts each (runs r15, r17 and r19). The
hold buffers left are mostly on the AXI block's paths (60 ps of hold
uncertainty, 1,091) and on the lanes' load words into the old messages (871).
None of this has been through a release run.

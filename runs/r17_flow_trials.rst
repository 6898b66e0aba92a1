Run r17: hold buffers and skew, trials at the clock tree and global route
==========================================================================

Trials on the flow of release 2.0 after the first release runs (r15 and
r16, commit ``c129fb6``), aimed at the hold-buffer target (at most 4,000) and
the ``clk`` skew target (at most 100 ps at SS). Every trial starts from run
r16's stitched placement, so that only the stage under trial differs, and
runs the clock-tree stage and global route with their repairs. The one that
was taken was then run as the whole flow in a clone of a trial commit
whose flow is that of commit ``b780310`` but for comments; a clone of
commit ``d049732`` gave a byte-identical routed DEF.

Result: three changes together take the hold buffers from 6,814 to 5,164
and the skew at SS on the flow's extraction from 150.0 to 122.1 ps, with
1,826 fewer routed cells and 217 um2 less cell area. Both targets are still
missed. Lower hold margins,
smaller gate-copy groups and timing-driven placement that gives slack for
area were tried and not taken.

Where the hold buffers came from
--------------------------------

In run r16 the clock-tree stage added 3,962 hold buffers and global route
2,852 more; the repair on extracted wires added none. By what each buffer
chain ends on, after global route: 4,159 end on data inputs, 1,542 on scan
inputs, 569 on both, 542 on SRAM inputs and 2 on ports. The scan links of
run r16:

.. list-table:: Scan links and their hold buffers (run r16)
   :header-rows: 1

   * - Link
     - Links
     - Hold buffers at the clock-tree stage
     - After global route
   * - Between flops on one clock leaf
     - 26,549
     - 687
     - 688
   * - Between leaves
     - 2,854
     - 676
     - 1,341
   * - From a port or another cell
     - 137
     - 65
     - 82

The buffers on links within a leaf sit on the AXI chain, whose clock has
60 ps of hold uncertainty. Between leaves, a chain took its leaves in the
order of their first flop, so half of the links captured on a leaf clocked
later than the one that launched.

On the flow's extraction at SS (``report_clock_latency``, derates included,
macro clock pins included) ``clk`` ran from 354.9 ps, at the lanes' load
words (``u_lanes.g_load[*].g_check[*].g_used``), to 504.9 ps, at the turbo
detector's metric memory: 150.0 ps of skew. The two detectors' metric
memories were clocked at 502 to 505 ps, the other eight macros at 442 to
465 ps. Their flops hang straight on a clock gate copy, so the SRAM's own
buffer sat behind the gate and added a stage.

Trials
------

.. list-table:: Hold buffers by trial (same placement, run r16's)
   :header-rows: 1

   * - Trial
     - Clock-tree stage
     - After global route
     - Taken
   * - Run r16's flow
     - 3,962
     - 6,814
     -
   * - H2: chains take their leaves from the latest clock arrival to the
       earliest, in steps of 10 ps
     - 3,723
     - 6,705 (links between leaves 915)
     - yes
   * - H3: H2, with a hold margin of 5 ps at global route in place of 10
     - 3,723
     - 6,463
     - no
   * - H4: H2, with no hold margin at the clock tree and 5 ps at global
       route
     - 3,576
     - 6,480
     - no
   * - H5: H2, with wires estimated from the extraction rules and cut
       resistances at the clock tree and global route
     - 3,646
     - 5,486
     - yes
   * - H6: H5, and a copy of the clock gate for each SRAM clock pin whose
       flops hang on a gate
     - 3,375
     - 5,164
     - yes

The margins (H3, H4) saved about 250 buffers between them and left the flow
with less in hand against sign-off, so they stay at 10 ps. With the
platform's wire values (set_wire_rc) the estimates at the clock tree and at
global route differ from extraction enough that the lanes' load words end
about 50 ps ahead of the rest of the tree once routed; on the extraction
rules (H5) global route adds 1,840 buffers where it added about 2,980. Its
setup estimate at global route reads worse (+10.0 ps against +17.0 in H2),
and the repair on extracted wires mends the rest.

Two trials were not taken:

* C40: gate copies for groups of at most 40 registers, in place of 100, on
  the flow of H6 at the clock-tree stage. The timer's skew at SS went from
  108.7 to 106.4 ps and hold buffers from 3,375 to 2,954, but clock gates
  rose from 1,331 to 1,991 and tree buffers from 1,021 to 1,295. At about
  5.7 uW a gate on the workload (run r15) that costs some 3.8 mW, against
  a power target that is already missed.
* P1: timing-driven placement that gives slack beyond the target to area
  and power (set_opt_config -spend_slack 1) on run r16's scan netlist: 218
  fewer cells and 40 um2 less after placement, with setup slack 25.8 ps
  against 48.4. Too little to pay for the lost margin.

The whole flow
--------------

The three changes taken (``flow/cts.tcl``, ``flow/grt.tcl``,
``flow/checks.tcl``) ran from synthesis to the repair on extracted wires in
a clone on 8 threads. The clock-tree stage reported a tree of 53.1 ps of its
own skew (367.9 to 421.0 ps) and 108.7 ps by the timer with derates.

.. list-table:: Whole flow against run r16
   :header-rows: 1

   * - Figure
     - Run r16 (``c129fb6``)
     - Run r17 (``b780310``)
   * - Hold buffers at the clock-tree stage
     - 3,962
     - 3,375
   * - Hold buffers, final
     - 6,814
     - 5,164
   * - Routed standard cells
     - 120,709
     - 118,883
   * - Standard-cell area (um2, ``scripts/area_budget.py``)
     - 20,505
     - 20,288
   * - Clock gates and copies, tree buffers
     - 1,359 and 604
     - 1,335 and 541
   * - ``clk`` at SS, flow's extraction: earliest, latest, skew (ps)
     - 354.9, 504.9, 150.0
     - 332.4, 454.5, 122.1
   * - SRAM clock pins at SS (ps)
     - 442 to 505
     - 414 to 451
   * - Setup and hold slack after the repair on extracted wires (ps)
     - +32.3 and +7.4
     - +10.9 and +10.1
   * - Standard-cell power on the workload at TT (mW, sign-off's power
       check)
     - 77.22 (run r16)
     - 76.54 (power check alone)

Before its repair on extracted wires, run r17 read -135.1 ps of setup on
the routed wires (-3.16 ns in total); the repair's rounds closed it. The
earliest and latest ``clk`` pins now both belong to the lanes' load words.
Each load word's gate has 123 registers spread over about 150 um (half
perimeter, before the tree) and is copied into two groups, so each copy
reaches about 62 registers over some 75 um; that spread inside one group is
the likely cause, and was not traced further.

The figures are the flow's; none of this run has been through sign-off.
The skew target is read on sign-off's extraction in the layout report of
the release run.

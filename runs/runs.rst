Runs
====

One row for each run that decided something. Figures are at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty; clocks are ideal
until a clock tree is built. Overflow and DRC count are for routed runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r01
     - before the first RTL commit
     - synthesis
     - -209 (estimate)
     - -84.2
     -
     -
     -
     - 19,075 cells, 121,494 cells
     - r01_first_synthesis.rst
   * - r02
     - ``cc27a99``
     - unit synthesis and model
     -
     -
     -
     -
     -
     - branch metric 3,386 cells
     - r02_branch_metric.rst
   * - r03
     - ``c2815d4``
     - placement
     - +38.9 (-86.6 before repair)
     - 0 (-1.81 before repair)
     - -35.5
     -
     -
     - 30,515 placed, core 52,647
     - r03_placement.rst
   * - r04
     - ``320d137``
     - placement
     - +40.2 (-2.5 before repair)
     - 0 (-0.006 before repair)
     - -35.4
     -
     -
     - 31,098 placed, core 53,531
     - r04_placement_pipelined.rst
   * - r05
     - ``f41c893``
     - clock tree, hold repair
     - +7.8 (SS)
     - 0
     - +4.8 (FF)
     -
     -
     - utilisation 61.7%, 18,559 hold buffers
     - r05_clock_tree.rst
   * - r06
     - ``598c974``
     - global route
     - -7.5 (estimate)
     -
     - +10.0
     - 196 tracks over the reserve, none short
     -
     - 7,111 hold buffers
     - r06_global_route.rst
   * - r07
     - ``160ec0f`` (working tree)
     - detailed route, ECO, trial sign-off
     - met (sign-off)
     -
     - -2.6 (FF)
     - 0 short
     - 0 router, 20 M4.S.2
     - IR 9.9%, 116 mW
     - r07_first_route.rst
   * - r08
     - ``6f5b517``
     - full sign-off
     - +18.1
     - 0
     - -11.5 (FF)
     - 0 short
     - 0
     - IR within 3%, 144 mW
     - r08_signoff.rst
   * - r09
     - ``5a30de1`` (working tree before it)
     - ECO on sign-off's extraction, trial sign-off of timing
     - +8.2 (sign-off)
     - 0
     - +3.9 (FF, sign-off)
     - 389 gcells over the reserve after repair
     - 0 router
     - die 186.03 x 297.54 um, 12,520 hold buffers
     - r09_timing_agreement.rst

r09: flow timing against sign-off, and the fixes of the r08 misses
==================================================================

Run r08 missed hold at FF by 11.5 ps on ports where the ECO had read +6.1 ps.
Before changing the repair we timed the r08 database in several sessions to
find where the 17 ps went. The path is ``scan_in[9]`` into the scan input of
``u_lanes.u_q_delay.g_stage[12].held[34]``.

.. list-table:: Hold at FF on the r08 database (ps)
   :header-rows: 1

   * - Session
     - Input reference
     - Path slack
     - Worst
   * - sign-off run r08
     - 183.8
     - -11.5
     - -11.5
   * - sign-off's SPEF, FF alone
     - 183.8
     - -11.2
     - -11.2
   * - sign-off's SPEF, SS and FF loaded
     - 186.3
     - -8.7
     - -8.7
   * - flow extraction without a SPEF (as the ECO's report)
     - 95.1
     - +38.7
     - no wires
   * - flow extraction handed to the timer, SDC read before it, both corners
     - 211.7
     - +21.0
     - +6.1
   * - flow extraction by SPEF, SDC read after it, FF alone
     - 182.5
     - -8.2
     - -10.0

Three faults added up:

* The layout tool's extraction reaches the timer only through a SPEF that is
  written and read back. The ECO's reports, and the layout report, had timed
  without wires.
* The port budgets count from the mean clock arrival, and the SDC picks a
  reference register for it when it is read. The stages read the SDC before
  any wire existed, and at FF that register sat 46 ps off the real mean.
* The repair's own extraction priced only the nets near the worst slack
  exactly, so it read the rest up to a few percent better.

The same cause hid the slew of the ``scan_en`` tree: both modes hold
``scan_en`` by case analysis, the flow's timer then carries no slew on the
tree, and sign-off still holds its pins to 320 ps (24 pins at 369 ps in the
first trial of this run). The clock-slew miss of r08 had another cause: the
SRAM clock pins (25 fF each, two on each metrics register file) were hung on
flop leaf nets after the tree was built, and the two leaves with a register
file reached 80 ps at TT.

Fixes
-----

* Route and ECO extract as sign-off does (one model of the platform's rules,
  the platform's cut resistances), write a SPEF and read it at each corner,
  and read the SDC after it. The ECO's repair prices every net exactly.
* The clock-tree and global-route stages read the SDC again once estimates
  exist.
* Repairs run with ``scan_en`` free of its case analysis.
* Each SRAM clock pin gets its own BUFx12, fed from the net that feeds the
  leaf buffer of its nearest flop.
* The die is derived at 1.6:1 (186.03 x 297.54 um, 1.5994:1, 55,351 um2).

Agreement after the fix, on the r09 trial database (``signoff run --only
slack,electrical,clocks,sdc``; ps):

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO report
     - Sign-off
   * - setup at SS
     - +0.9
     - +8.2
   * - hold at FF
     - +5.0
     - +3.9
   * - hold at TT
     -
     - +18.3
   * - hold at SS
     -
     - +27.8

Hold now agrees within 1.1 ps. Setup reads about 7 ps worse in the flow,
because the layout tool's extraction gives about 14% more wire capacitance
than sign-off's (measured by the per-corner layout report on the r08
database). That side errs safe and is kept.

Clock tree
----------

With the same placement, three trees were built and taken to global route.
Copying clock gates lets the Q delay line's 5,290 flops hang on several gate
copies near them instead of one deep branch.

.. list-table:: Clock trees at the clock-tree and global-route stages
   :header-rows: 1

   * - Tree
     - Tree skew + routing reserve (ps)
     - Latency (ps)
     - Spread by the timer (ps)
     - Hold buffers at global route
     - Setup at global route (ps)
   * - skew limit 80 ps
     - 121.9 + 31.9
     - 360 to 482
     - 180.6
     - 12,520
     - -16.3
   * - limit 80 ps, gates copied
     - 69.5 + 30.8
     - 374 to 444
     - 126.4
     - 12,003
     - -18.2
   * - limit 40 ps, gates copied
     - 81.3 + 30.8
     - 466 to 547
     - 146.2
     - 11,375
     - -22.8

We kept the limit of 80 ps with copied gates. A limit of 40 ps bought 5% fewer
hold buffers for 90 ps more insertion and a worse tree. Most hold buffers
(2,464 chains) sit between lane registers in different gated branches, not
on the scan links.

Not checked in this run: the clock-slew item (the run was stopped before its
clocks check ended), power, IR, DRC and the own checks. The release run r10
takes all of them.

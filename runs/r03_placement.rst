r03: placement of the committed RTL
===================================

The flow through placement (``make place``) on commit ``c2815d4``, with
``APP_RF_DEPTH`` = 6: synthesis at SS with the 1.0 ns clock, floorplan at
52%, power grid, scan flop swap and timing-driven global placement with
repair, all at SS (0.63 V, 100 C), 5% OCV and 30 ps setup uncertainty, with
ideal clocks. Eight threads. The whole flow took 71 s.

.. image:: ../doc/images/placed.png
   :width: 300

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Worst hold (ps)
     - Cells
     - Utilisation
   * - synthesis (estimate)
     - -247
     - -93.3
     -
     - 103,760
     -
   * - floorplan
     - -27.6
     - -0.48
     -
     - 103,760
     - 52.0%
   * - placement, before repair
     - -86.6
     - -1.81
     -
     -
     -
   * - placement, after repair
     - +38.9 (worst slack)
     - 0
     - -35.5
     - 113,844 (taps aside)
     - 58.1%

The floorplan and scan check passed on the placed DEF: 29,128 scan flops and
none without scan, SLVT at 5.3% of the cells, every pin on its edge in the pin
file's order, macros in their places and orientations, no row or cell in a
macro halo, and no signal above M7.

Paths
-----

Before repair the worst paths were in the first-pass detector's LLR unit,
from its pair minimum to its output register (-86.6 ps):

::

   Startpoint: u_det_first.u_llr.bit_minimum[0][0]$_DFF_P_
   Endpoint: u_det_first.u_llr.llr_data[2]$_DFF_P_
            -86.56   slack (VIOLATED)

In the earlier run on the uncommitted tree, the bank arbiter's source register
through about 17 levels of decode and a 224-bit fan-out into the banks'
``wd_in`` pins came next (-74.5 ps). Repair closed both by sizing and a little
SLVT.

Diagnosis and next steps
------------------------

Placed timing meets our bar for placement (WNS no worse than -50 ps) with 39 ps
to spare, but only after repair. Both path families are fixed in the RTL next
by registering the decoded selects a cycle earlier and by splitting the LLR
sum from its minimum. Hold is -35.5 ps with ideal clocks; hold is repaired
after the clock tree, which is not built yet.

Not run
-------

No clock tree, routing or parasitic extraction. The shift mode is not timed by
the flow; the early sign-off check times it.

r04: placement after the bank-write and LLR pipelining
======================================================

The flow through placement on commit ``320d137``, the same settings as r03
(SS, 5% OCV, 30 ps setup uncertainty, ideal clocks, eight threads). The RTL
change between r03 and r04 moved the register file's drain choice onto flops,
gave each bank port its own owner flops and split the LLR unit's sums from its
minima (specification and timetable unchanged; the bench passes cycle for
cycle).

.. image:: ../doc/images/placed.png
   :width: 300

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r03 (``c2815d4``)
     - r04 (``320d137``)
   * - synthesised cells
     - 103,760
     - 107,452
   * - WNS before placement repair
     - -86.6 ps, 69 endpoints
     - -2.5 ps, 3 endpoints
   * - TNS before placement repair
     - -1.81 ns
     - -0.006 ns
   * - worst setup slack after repair
     - +38.9 ps
     - +40.2 ps
   * - worst hold slack (ideal clocks)
     - -35.5 ps
     - -35.4 ps
   * - placed cells, taps aside
     - 113,844
     - 119,099
   * - core
     - 181.4 x 290.3 um
     - 182.9 x 292.7 um
   * - utilisation after placement
     - 58.1%
     - 58.2%
   * - SLVT share
     - 5.3%
     - 5.2%

Paths
-----

Before repair the three failing endpoints are now the turbo packer's buffer to
the arbiter's auxiliary address (-2.47 ps) and a register-file bank flag to
``u_bank2`` write data (-2.27 and -1.17 ps). After repair the closest paths are
the first-pass detector's backward ACS recursion:

::

   Endpoint: u_det_first.u_backward_acs.metrics[52]$_DFF_P_

Repair inserted 4 buffers, against 2,406 in the run on the integration tree.
The placed netlist was proved equal to the RTL with ``scan_en`` held at 0 in
36 s, and the floorplan and scan check passed (29,540 scan flops, none
without scan).

Cost
----

The four per-bank drain selectors add about 3,700 cells; the bank write-data
units grew from about 720 to about 1,460 cells each.

Not run
-------

No clock tree, hold repair, routing or extraction.

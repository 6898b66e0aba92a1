r05: first clock-tree run
=========================

The flow through the new clock-tree stage (``make cts``) on commit
``f41c893``, whose RTL is that of r04. The stage reads the stitched
database, takes the twelve SRAM clock pins off their nets, builds both trees
from BUFx12 with the M5 wire resistance and an 80 ps skew bound, hangs each
SRAM clock pin on the leaf net of its nearest flop, sources the SDC again
with the tree built, and repairs setup at SS and hold at SS and FF in one
session. Parasitics are placement estimates; nothing is routed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - setup worst slack, clk / s_axi_aclk
     - +7.8 / +472.0 ps
     - +281.8 / +714.2 ps
   * - hold worst slack, clk / s_axi_aclk
     - +21.1 / +87.7 ps
     - +4.8 / +10.3 ps
   * - clk latency at registers
     - 312.9 to 458.1 ps
     - 162.3 to 271.5 ps
   * - s_axi_aclk latency at registers
     - 120.2 to 142.9 ps
     - 62.6 to 77.1 ps
   * - worst SRAM input hold slack
     - +82.8 ps
     - +12.4 ps

The tree builder reported 29,266 sinks and 1,610 buffers on ``clk`` (skew
87.2 ps, largest register clock slew 64.2 ps at SS) and 274 sinks and 19
buffers on ``s_axi_aclk``. Each SRAM clock pin lies 2.7 to 5.0 um from the
flop whose leaf it joined and arrives within about 5 ps of it. Before repair
hold was -119.3 ps with 12,328 failing endpoints; setup and hold TNS are 0
after it. Utilisation rose to 61.7%.

Diagnosis
---------

Repair inserted 18,559 hold buffers. Of the 15,150 endpoints under the hold
margin at FF before repair, 9,142 were scan inputs (SI) of chain links,
whose Liberty hold check stands even with ``scan_en`` at 0; 3,626 were D pins
of the Q delay line, whose stages each have their own clock gate and arrive
about 38 ps apart; and the AXI inputs carry a 60 ps hold uncertainty.

Five tree settings were tried, one run each:

.. list-table::
   :header-rows: 1

   * - Tree
     - Skew
     - Hold buffers
     - Setup / hold worst
   * - BUFx12, 40 ps bound
     - 71.7 ps
     - 22,431
     - +12.8 / +9.9 ps
   * - same, hold margin 0
     - 71.7 ps
     - 21,977
     - +15.6 / +3.5 ps
   * - BUFx4 to BUFx12, 40 ps
     - 65.3 ps
     - 21,664
     - +17.5 / +10.0 ps
   * - BUFx4 to BUFx12, 80 ps
     - 65.2 ps
     - 18,785
     - +4.6 / +8.6 ps
   * - BUFx12, 80 ps (kept)
     - 87.2 ps
     - 18,559
     - +7.8 / +4.8 ps

Next
----

The hold buffers are the cost to attack before routing: chain order by
clock-tree leaf so that each SI link stays inside one leaf, and one clock
gate for the whole Q delay line. Shift mode was not timed in this stage. The
fast SIMPLE RVT library lacks the XOR2 and XNOR2 A-to-Y arcs as the slow one
groups them (STA-1122), so hold through those cells may be unchecked at FF.
The tree's skew (87.2 ps) exceeds its 80 ps bound while the tool reports it
met. The netlist after the tree is not yet proved equal to the RTL.

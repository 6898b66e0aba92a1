Lawu-JDD integration notes
==========================

The SoC holds two copies of ``lawu_jdd``, one for each actuator. Each copy is
a flat hard block on ASAP7 with its clocks, resets, AXI4-Lite slave and scan
chains, and the two copies share no signal. Each slave decodes a 12-bit
address, and the interconnect gives each copy a 4 KiB window. The figures
below describe release 1.1 (functional ECO 1 on release 1.0's routed
database), from its sign-off run r13 (commit ``6d8183c``), unless they name
run r10 (release 1.0, commit ``df28fd3``). Release 1.1 passed sign-off in
run r13 (section Sign-off), and its views are the ones for hand-off. The
ECO left the outline, pins, macros, supply straps and scan chains as they
were (sign-off's frozen check), so the figures of those sections are release
1.0's and hold for both releases.

.. image:: images/block_r13.png
   :width: 420

The picture shows the routed block of run r13 (release 1.1), drawn by
``scripts/block_picture.py`` from that run's DEF: the standard cells coloured by
unit, the ten SRAM macros, and the pin groups on the die edge. Routing is left
out.

Release 2.0, not yet signed off
-------------------------------

Release 2.0 rebuilds the block from the RTL, and main's block adds repairs
of the RTL to it: no flush slot starts in the cycle in which a pair is
taken, a commit no longer waits past the last turbo pass on its set, and the
output stage keeps every position of up to 16 waiting sectors however long
both streams stall, dropping only whole sectors of zeros beyond that
(interface note, section Output streams). Its release run (run r22, commit
``e11b086``) is not signed off (SIGNOFF OPEN on the cell and area goals),
so nothing below changes for hand-off yet. What the SoC team should expect
from it, on run r22's layout:

* The die keeps 52% and 1.6:1 and comes out at 186.084 x 297.810 um
  (55,418 um2, 1.6004:1), against 186.03 x 297.54 um.
* Every pin keeps its edge, layer and order. Against run r21's layout
  (185.976 x 297.540 um) the north pins move up by 0.270 um and along the
  edge by 0 to +0.144 um, the south pins by 0 to +0.144 um, and the west
  pins up by 0 to +0.288 um; run r21's north and south pins stood 0 to
  -0.096 um from release 1.1's, and its west pins on them.
* The feed points of ``signoff/lawu_jdd.common.toml`` hold for this die, and
  ``make check-feed`` passes on them.
* One copy draws 132.3 mW on the workload at TT (standard cells 71.32 mW,
  SRAM models 61.0), against 143.2 mW. The static drop is VDD 1.62% and
  VSS 1.47% at the same feed points.
* ``clk`` insertion at SS runs from 357.7 to 488.4 ps on sign-off's
  extraction (layout report of run r22), against 363.8 to 568.3 ps, and at
  FF from 190.0 to 273.2 ps. A top that balances its own registers to the
  block's clock pin should take these figures, not release 1.1's.
* The scan chains keep their ports. 15 chains carry 1,975 flops each on
  ``clk`` (release 1.1: 1,938 to 1,952) and one 274 on ``s_axi_aclk``, so a
  full load takes 1,975 shift cycles (19.75 us at 100 MHz).

The views, outline and timing figures for hand-off will come from the run that
signs release 2.0 off.

Outline and pins
----------------

The wide interfaces are on the west edge, AXI4-Lite, clocks and resets on the
north edge, and scan on the south edge. The east edge has no pin.

.. list-table:: Outline (run r10)
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Die
     - 186.03 x 297.54 um (55,351 um2, 1.5994:1)
   * - Core, 2.16 um inside the die edge
     - 181.71 x 293.22 um
   * - Die in placement sites (0.054 x 0.27 um)
     - 3,445 x 1,102
   * - Signal pins
     - 344, of which 194 are west on M4, 117 north and 33 south on M5, each
       0.084 um deep and 0.024 um wide at the die edge
   * - Supply pins
     - VDD and VSS straps on M8 and M9 (section Supply)
   * - Layers used
     - M1 to M7 for signals and clocks, M8 and M9 for supply only

The pins follow the bus order of the neighbouring channel front end and
formatter. Slots count from the south end of the west edge and from the west
end of the north and south edges. A bus has its most significant bit in its
lowest slot.

.. list-table:: Pins in slot order (positions of run r10)
   :header-rows: 1
   :widths: 8 10 50 20 12

   * - Edge
     - Slots
     - Pins
     - Centres (um)
     - Pitch (um)
   * - west
     - 0 to 25
     - ``smp_valid``, ``smp_sof``, ``smp_r0[11:0]``, ``smp_r1[11:0]``
     - y 8.124 to 106.188
     - 3.92
   * - west
     - 26 to 93
     - ``hd_data[63:0]``, ``hd_first``, ``hd_last``, ``hd_valid``,
       ``hd_ready``
     - y 110.700 to 182.988
     - 1.08
   * - west
     - 94 to 193
     - ``so_data[95:0]``, ``so_first``, ``so_last``, ``so_valid``,
       ``so_ready``
     - y 184.044 to 290.844
     - 1.08
   * - north
     - 0 to 58
     - ``s_axi_awaddr[11:0]``, ``s_axi_awprot[2:0]``, ``s_axi_awvalid``,
       ``s_axi_awready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``,
       ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_bresp[1:0]``,
       ``s_axi_bvalid``, ``s_axi_bready``
     - x 6.924 to 93.036
     - 1.48
   * - north
     - 59 to 62
     - ``s_axi_aclk``, ``s_axi_aresetn``, ``clk``, ``rst_n``
     - x 94.524 to 98.940
     - 1.48
   * - north
     - 63 to 116
     - ``s_axi_araddr[11:0]``, ``s_axi_arprot[2:0]``, ``s_axi_arvalid``,
       ``s_axi_arready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``,
       ``s_axi_rvalid``, ``s_axi_rready``, ``irq``
     - x 100.428 to 179.148
     - 1.48
   * - south
     - 0 to 32
     - ``scan_en``, then ``scan_in[k]`` and ``scan_out[k]`` for k = 0 to 15
     - x 8.796 to 177.228
     - 5.26

The order comes from the pin plan, ``flow/pins.csv``, which lists each pin
with its edge and slot. The floorplan spreads the sample pins along the ingest
macros, the output streams over the rest of the west edge, and the north and
south pins evenly between points 4 um in from the core corners. Each centre is
then moved onto the nearest 48 nm track, and two neighbours may stand up to
48 nm closer or farther apart than the mean pitch in the table. A new outline
therefore moves the positions but keeps the order. To change the order, we
edit the pin plan and rebuild from the floorplan. The pin file for the SoC is
the LEF abstract that ``make views`` writes from the routed block, and
``make check-routed`` fails when a pin has left its edge or its place in the
order.

Placing the two copies
----------------------

The block may be mirrored and turned by 180 degrees. It must not be turned by
90 degrees, because ASAP7's fins and gates keep one direction over the whole
die, and our rows, pin layers and straps are drawn for it.

.. list-table:: Orientations
   :header-rows: 1
   :widths: 16 14 16 12 42

   * - DEF (OpenAccess)
     - Wide interfaces
     - AXI, clocks, resets
     - Scan
     - Use
   * - N (R0)
     - west
     - north
     - south
     - The first copy, as planned.
   * - FN (MY)
     - east
     - north
     - south
     - A second copy back to back with the first, east edges facing, with
       its front end and formatter east of it. The order along the edge
       stays as planned, slot 0 at the south.
   * - FS (MX)
     - west
     - south
     - north
     - A second copy above or below the first, both served from the west.
       The order along the west edge is reversed, slot 0 at the north, so
       the neighbour's bus order must be reversed too.
   * - S (R180)
     - east
     - south
     - north
     - Allowed, with the order reversed as for FS.

Only the mirror about the x axis (FS, or MX) keeps the wide interfaces on the
west edge. We would place the second copy as FN, back to back with the first,
because it keeps the neighbour's bus order and needs no channel between the
copies. Where both neighbours must sit west of the copies, FS is the choice.

Our M4 and M5 tracks start 12 nm from our origin at a 48 nm pitch, the kit's
default, and the pin centres lie on them. With the SoC on the kit's default
tracks and rows, the origins below keep each copy's pins on the SoC's tracks
and its outline on the SoC's site grid. A mirrored copy's pins land at the die
height (or width) less their offset. The rule therefore changes with the
orientation and with the outline.

.. list-table:: Origin grid for the outline of run r10
   :header-rows: 1
   :widths: 30 35 35

   * - Orientation
     - x of the lower left corner
     - y of the lower left corner
   * - N
     - multiple of 0.432 um
     - multiple of 2.16 um
   * - FN
     - 0.378 um plus a multiple of 0.432 um
     - multiple of 2.16 um
   * - FS
     - multiple of 0.432 um
     - 1.62 um plus a multiple of 2.16 um
   * - S
     - 0.378 um plus a multiple of 0.432 um
     - 1.62 um plus a multiple of 2.16 um

We ask for a placement halo of 2 um round each copy, the same as we keep round
the macros inside the block. No cell of ours comes closer than 2.16 um to the
die edge, and the halo keeps the SoC's cells and their pin access clear of our
pins on M4 and M5.

Our LEF abstract blocks M1 to M7 over the whole outline, and no SoC wire may
cross the block on those layers. M8 and M9 hold only our supply straps (run
r10 has no signal wire above M7). The SoC's grid on M8 and M9 should run on
our strap positions and connect to them. SoC signals may cross the block on
M8 and M9 in the 5.8 um gaps between strap pairs, where the SoC's grid and
bumps leave room.

Clocks
------

``clk`` runs at 1.0 GHz and ``s_axi_aclk`` at 500 MHz. The two are
asynchronous, and the SoC may take them from unrelated sources. Each path
between them passes a ``sync_2ff`` with held data and is bounded to one core
period, clock latency ignored. Both enter on the north edge (``clk`` at x =
97.452 um, ``s_axi_aclk`` at x = 94.524 um, run r10) and drive trees of
BUFx12 inside the block. The tree builder may copy clock gates to bring a
gated branch closer to its flops. In run r13 the ``clk`` tree holds 1,147
buffers (1,140 in release 1.0 and the 7 that ECO 1 added to give 62 of its
registers a later clock, each a BUFx12) and 67 clock gates in 9 levels, and the
``s_axi_aclk`` tree 20 buffers in 3 levels (layout report).

Each of the twelve SRAM clock pins (two on each metrics register file) has a
BUFx12 of its own. The buffer is placed beside the nearest flop on the same
clock net and fed from the net that feeds that flop's leaf buffer. The macro
is thus clocked with its flops, and the SRAM's typical-only pin capacitance
loads only that buffer and no flop leaf.

The insertion delay below is the arrival at a register clock pin after the
edge at the clock port, midway between early and late with the 5% derates,
over the rising-edge registers of the clock. SRAM clock pins and clock gates
are left out. No SRAM pin loads a net that reaches these registers, and we do
not count these figures as estimates.

.. list-table:: Routed clock trees (mean: run r13, sign-off timing; earliest, latest and spread: run r13, layout report on sign-off's extraction)
   :header-rows: 1
   :widths: 16 10 18 18 18 18

   * - Clock
     - Corner
     - Insertion, mean (ps)
     - Earliest (ps)
     - Latest (ps)
     - Spread (ps)
   * - ``clk``
     - SS
     - 432
     - 364
     - 568
     - 185
   * - ``clk``
     - TT
     - 309
     - 254
     - 419
     - 153
   * - ``clk``
     - FF
     - 239
     - 192
     - 333
     - 136
   * - ``s_axi_aclk``
     - SS
     - 137
     - 124
     - 164
     - 26
   * - ``s_axi_aclk``
     - TT
     - 95
     - 87
     - 113
     - 20
   * - ``s_axi_aclk``
     - FF
     - 72
     - 65
     - 84
     - 17

The mean is sign-off's clock arrival figure of run r13 (release 1.0's, run
r10, was 431, 308 and 238 ps on ``clk``): the ECO moved the clock of 62 of
the 29,266 ``clk`` registers, none of them on a port path. The latest arrivals and the spread on ``clk`` grew with those 62
registers, which the ECO clocks one buffer later on purpose (useful skew).
The layout report takes the earliest and latest over rise and fall with
the derates, where the mean column takes the midpoint of early and late, so
the columns differ in method. The same report on release 1.0's layout
(with the sign-off extraction of the base configuration's run r12) gives
363.5 to 548.8 ps and a spread of 167.6 ps on ``clk`` at SS.

The registers on port paths lie within 47.1 ps of the mean on ``clk`` at SS,
41.7 at TT and 37.7 at FF (224 registers, limit 50 ps), and within 4.1 ps on
``s_axi_aclk`` (96 registers, limit 100 ps) at all three corners (run r13). The port budgets below count
from that mean. The SoC therefore balances the flops of the front end, the
formatter and the AXI interconnect to the mean insertion, not to our clock
pins. For its tree builder, each copy's ``clk`` and ``s_axi_aclk`` pins are
sinks with the insertion above as their pin delay. The Liberty views carry
the trees inside their arcs, but without the 5% derates (section Views).

Resets
------

Both resets are active low and asynchronous at the pin. Each reaches only the
``sync_2ff`` of its domain and then acts synchronously there, and the SoC may
assert and release them at any time. The constraints bound the path from each
pin to its synchroniser to one period of its clock (10 ns in shift mode), with
no hold check.

.. list-table:: Resets
   :header-rows: 1
   :widths: 20 20 30 30

   * - Pin
     - Domain
     - Minimum low time
     - Bound, pin to synchroniser
   * - ``rst_n``
     - ``clk``
     - 16 ``clk`` cycles (16 ns)
     - 1.0 ns
   * - ``s_axi_aresetn``
     - ``s_axi_aclk``
     - 8 ``s_axi_aclk`` cycles (16 ns)
     - 2.0 ns

* Both clocks must run throughout either reset.
* The two resets may come in any order and overlap, each keeping its
  minimum.
* After ``rst_n`` rises, the first sample pair may arrive at the third ``clk``
  edge, or at the fourth when the pin changes inside the setup window of its
  synchronizer, so a source that cannot tell waits for the fourth. The first
  pair after a reset must carry ``smp_sof``.
* A core reset clears both target sets, so software commits a set again once
  ``CORE_RESET`` reads 0.

The interface note, section Resets, gives the behaviour of each reset in both
domains and the edges at which the bus and the core come out of reset.

Port budgets
------------

The constraints give each port's delay outside the block as a share of its
clock period. The share counts from the mean clock arrival at our registers,
not from the edge at our clock pin. The constraints hang the port delays on
the register whose arrival is closest to that mean, and a budget therefore
follows the tree of the layout it is timed with.

.. list-table:: Port budgets, outside the block
   :header-rows: 1
   :widths: 10 40 14 18 18

   * - Mode
     - Ports
     - Clock
     - Input and output, max
     - Min
   * - func
     - ``smp_*``, ``hd_ready``, ``so_ready`` in, ``hd_*``, ``so_*`` out
     - ``clk``
     - 400 ps, 40%
     - 0
   * - func
     - ``s_axi_*`` in and out, ``irq``
     - ``s_axi_aclk``
     - 1,000 ps, 50%
     - 0
   * - func
     - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 300 ps, 30%
     - 0
   * - func
     - ``scan_in[15]``, ``scan_out[15]``
     - ``s_axi_aclk``
     - 600 ps, 30%
     - 0
   * - shift
     - the stream ports and ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 3,000 ps, 30%
     - 0
   * - shift
     - ``s_axi_*``, ``irq``, ``scan_in[15]``, ``scan_out[15]``
     - ``s_axi_aclk``
     - 3,000 ps, 30%
     - 0

For the SoC this means the following.

* A stream input may take up to 400 ps from the launching edge of a SoC flop
  to our pin, counting the flop's clock to output, the wire and any logic,
  provided that edge comes at our mean insertion. A stream output leaves the
  SoC 400 ps from our pin to its capturing flop, setup included, on the same
  terms.
* Any skew between the SoC's flops and our mean insertion comes out of the
  SoC's share. A SoC that balances its flops to our clock pin instead loses
  our whole insertion (431 ps at SS, run r10) on the outputs, and its inputs
  then break hold inside the block.
* The minimum delays are 0. An input must not change before our mean
  insertion, and our outputs do not change before it.
* We timed each input driven by a BUFx4_ASAP7_75t_R and each output into
  5 fF. A weaker driver or a larger load at the top takes its difference out
  of the SoC's share. Each port has a buffer beside its pin (run r10).
* ``scan_en`` is held constant in each mode (0 in func, 1 in shift), and no
  path from it is timed. We assume the tester changes it with the clocks
  stopped.

The scan ports carry no data in func mode. They keep a shift budget there to
keep their paths timed.

Scan
----

There are 16 chains with their ports on the south edge. Chains 0 to 14 are on
``clk`` and chain 15 holds the flops of ``s_axi_aclk``. In shift mode
``scan_en`` is 1, which selects the scan input of the scan flops and opens the
clock gates through their test pins, and both clocks run at 100 MHz.

.. list-table:: Chains (run r10, chain report of the clock-tree stage)
   :header-rows: 1
   :widths: 30 30 40

   * - Chains
     - Clock
     - Flops each
   * - 0 to 13
     - ``clk``
     - 1,952
   * - 14
     - ``clk``
     - 1,938
   * - 15
     - ``s_axi_aclk``
     - 274

A full load takes 1,952 shift cycles, 19.5 us at 100 MHz. The shift
constraints keep the func uncertainties (30 ps setup and 8 ps hold on
``clk``, 60 ps both ways on ``s_axi_aclk``), give each port 30% of the 10 ns
period each way, and bound the resets and the paths between the clocks to one
shift period.

* Each chain takes its flops leaf by leaf of its clock tree, and neighbours in
  a chain share a clock leaf.
* Each link inverts, since the scan flop has only an inverted output. The
  test patterns must follow the netlist's polarity.
* No chain ends on a synchroniser's first stage.
* A gate-level shift of 256 bits through each of the 16 chains of the routed
  netlist passed on run r10 and again on release 1.1's ECO netlist (runs
  r12 and r13), with no mismatch and no unknown bit.

Supply
------

The block has no ring. Its supply pins are the M8 and M9 straps of its grid,
each 2.0 um wide, in VSS and VDD pairs every 10.8 um with the VSS strap 3.0 um
west of (or below) its VDD strap. Below them, M7, M6 and M5 straps and the M1
and M2 rails carry the supply down to the cells and the SRAM pins.

.. list-table:: Supply straps (run r10, block coordinates)
   :header-rows: 1
   :widths: 16 10 10 32 32

   * - Layer
     - Net
     - Straps
     - Centres (um)
     - Extent (um)
   * - M9, vertical
     - VDD
     - 17
     - x = 10.56 + 10.8 k
     - y 2.15 to 295.39
   * - M9, vertical
     - VSS
     - 17
     - x = 7.56 + 10.8 k
     - y 2.15 to 295.39
   * - M8, horizontal
     - VDD
     - 27
     - y = 10.56 + 10.8 k
     - x 2.16 to 183.87
   * - M8, horizontal
     - VSS
     - 27
     - y = 7.56 + 10.8 k
     - x 2.16 to 183.87

The specification allows a static drop of 3% of the 0.7 V typical supply
(21 mV) on each rail, at the average power of the workload. We model the SoC's
flip-chip micro-bumps as in the specification, section Supply feed. They form
a checkerboard of VDD and VSS bumps at a 40 um pitch from (13.4, 8.2) um. Each
bump is moved onto the nearest M9 strap of its net and feeds it through a
16 um pad at points 4 um apart. The die holds 20 bumps of each net with 95
feed points, and the supply is ideal at those points.

.. list-table:: Static drop on the workload (run r13, sign-off, estimate)
   :header-rows: 1
   :widths: 20 30 50

   * - Rail
     - Drop
     - Worst at
   * - VDD
     - 1.63% (11.4 mV)
     - ``u_det_turbo.u_metrics.u_macro``
   * - VSS
     - 1.48% (10.4 mV)
     - ``u_det_first.u_metrics.u_macro``

The drop is an estimate, because it rests on the SRAM power below. The drop in
the SoC's grid, bumps and package up to our M9 straps comes on top of our 3%
and is the SoC's to budget. The real bump map will differ from our model, and
a mirrored copy sees its bumps at mirrored places. Once the map is known, we
rerun the drop of each copy with its bump sites (``make feed-points`` takes
the pitch, pad and origin) and report both.

Power
-----

The power below is for one copy on the workload bench run, counted from 2,000
to 38,400 ns while both sectors stream through every unit, at TT with ``clk``
at 1.0 GHz. It is an estimate. The SRAM models carry only the power that their
typical Liberty states, to which we add 2.5 mW for each SRAM, and the activity
comes from a simulation without cell delays, which leaves out glitch power.

.. list-table:: Power of one copy at TT on the workload (run r13, sign-off,
   estimate)
   :header-rows: 1
   :widths: 60 40

   * - Group
     - mW
   * - SRAM macros, Liberty and 2.5 mW each
     - 60.7
   * - Sequential cells
     - 40.7
   * - Combinational cells
     - 28.5
   * - Clock network
     - 13.4
   * - Total
     - 143.2
   * - of which leakage
     - 1.5

Two copies draw 286 mW, and one copy comes to 2.6 W/mm2 over its die (run
r13, estimate). Release 1.0 drew 141.6 mW a copy (run r10).

Views
-----

``make signoff`` writes release 1.1's hand-off views from the ECO's routed
database and its GDS into ``build/flow/eco1/views`` (``make views`` writes
release 1.0's into ``build/flow/views``); neither folder is committed. The
views must be written again after a change to the layout.

.. list-table:: Views
   :header-rows: 1
   :widths: 14 16 70

   * - View
     - Corners
     - Contents
   * - GDS
     - 
     - The routed block with the cells' layouts, as sign-off reads it. The
       ten SRAM cells are empty, because the kit's SRAM models have no
       layout.
   * - LEF
     - 
     - Outline, signal pins on their edges and layers, obstructions on M1 to
       M7, and the M8 and M9 straps as VDD and VSS pins.
   * - Verilog
     - 
     - The routed netlist, once with the fill, decap and tap cells and once
       without them.
   * - SPEF
     - SS, TT, FF
     - Sign-off's own extraction, one file a corner, so that the views, the
       layout report and sign-off read the same parasitics;
       ``spef_source.txt`` beside the views says which was taken. ASAP7 has
       one set of RC rules, so the three files are equal: 196.9 pF of net
       capacitance at SS, TT and FF alike, against 215.1 pF (9.3% more) in
       the router's own extraction of the same layout (run r13). Release
       1.0's views (run r10) carried the router's extraction, 208.8 pF
       against sign-off's 191.4 pF.
   * - SDC
     - func, shift
     - The constraints of each mode as our timer reads them on the routed
       block, with the port delays resolved. For flat timing only (see
       below).
   * - Liberty
     - SS, TT, FF
     - Timing models of the ports, each written with the libraries of its
       corner only. Any arc through an SRAM is an estimate.

The corners are SS at 0.63 V and 100 C, TT at 0.70 V and 25 C, and FF at
0.77 V and 0 C. The SRAM models have a typical view only (0.70 V, 25 C), which
serves at all corners with its delays derated by 10% each way.

The written SDC keeps ``-reference_pin`` on the port delays, and the pins it
names are clock pins of registers inside the block. It therefore serves only
flat timing of the netlist with its SPEF. A top that holds the block as a
Liberty cell must constrain the block's ports with its own SDC.

The models' clock-to-output and clock-tree arcs are written without the SDC's
5% derates (0.95 early and 1.05 late, on cells and nets). The top's global
derates must therefore reach the model cell. OpenSTA applies them to the
model cell's arcs by itself. A timer that does not must derate the model cell
by hand, with ``set_timing_derate -cell_delay`` on its library cell. With the
derates in place, the SS and FF models match flat timing of the netlist and
SPEF within 2.1 ps, setup and hold, on the paths of every data and scan port
(run r13, worst at SS on the hold of ``s_axi_bready``, 2.0 ps, and 0.8 ps at
FF).

The models cannot express the resets' bound. ``rst_n`` and ``s_axi_aresetn``
are timed by ``set_max_delay -ignore_clock_latency`` alone, while the model's
setup arc at a reset pin counts the clock tree up to the synchroniser. Both
therefore read optimistic at the top (``rst_n`` by 355 ps at SS in run r13,
and ``s_axi_aresetn`` by 112 ps at SS in run r10). Both pins are asynchronous and
reach only a synchroniser inside the block (section Resets). The SoC
therefore does not time them against our clocks, and the bound of section
Resets is the one that counts.

Sign-off
--------

Run r13 passed sign-off for release 1.1: SIGNOFF PASS, 29 checks passed and
the rest not applicable. Setup, hold, data slew, capacitance and the clock-pin
slew pass at all three corners in both modes, and the scan ports' func
budgets are part of the sign-off limits. No port needs more hold from the
SoC than the budgets above. Run r10 passed sign-off for release 1.0 (27
checks passed and the rest not applicable).

.. list-table:: Worst margins (run r13, sign-off; run r10 in brackets)
   :header-rows: 1
   :widths: 26 18 12 44

   * - Check
     - Worst
     - Limit
     - Where
   * - Setup, SS (estimate)
     - +9.6 ps (+10.0)
     - 0
     - from a register-file entry into an APP bank SRAM
   * - Hold, FF
     - +0.6 ps (+6.2)
     - 0
     - between two lanes registers; the capture clock arrives 69.5 ps after
       the launch clock
   * - Clock slew, TT
     - 46.3 ps (46.2 ps)
     - 60 ps
     - clock pin of a lanes register
   * - Slew, SS
     - 270.8 ps (234.5 ps)
     - 320 ps
     - input of a scheduler gate

The hold margin at FF lies inside the block, between two registers on the
same clock, and both clock paths share the tree up to the clock port. The
SoC's tree ahead of the port adds the same delay to both and does not move
it. A top that times the block flat should still see this path at about
+0.6 ps; it has not been timed at a top.

The setup margin is an estimate, because the path ends at an SRAM and rests
on its typical view.

* Sign-off's DRC ran its deck on 114 of the die's 570 windows (runs r10, r12 and r13),
  and the SRAM cells have no layout to check.
* Power and static drop rest on the SRAMs' typical Liberty and 2.5 mW a macro
  (section Power), and the drop on our model of the bumps (section Supply).

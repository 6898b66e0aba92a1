r06: hold buffers and the first global routes
=============================================

The flow from synthesis to global route on the RTL of commit ``598c974`` (the
Q delay line with one clock gate), with the tree stage taking each scan chain
leaf by leaf. Parasitics are placement and global-route estimates. Each row of
the second table is one run of ``make grt`` in a scratch copy; the settings
that decided were then committed in ``160ec0f``.

Hold buffers
------------

Run r05 needed 18,559 hold buffers, 9,142 endpoints of which were scan links
between flops on different leaves of the clock tree and 3,626 the Q delay line's
stage-to-stage paths under 24 separate clock gates. With one gate for the line
and the chains taken leaf by leaf after the tree (links across leaves fell from
14,677 to 2,125), the tree stage inserted 7,111 hold buffers. Setup after the
tree stage is +17.2 ps and hold +9.9 ps, both by placement estimate.

Global-route overflow
---------------------

The first global route left 631 tracks of overflow on 614 gcell edges, none of
them short of real tracks, but over the capacity that the 25% reserve leaves.
Two places carried it: the gcells along the application banks' pin edge
(x = 151 to 153 um), and the east edge of the register-file region 9 um west of
it (x = 142 um). Each bank has 523 pins, one on every M4 track of its west
edge, and the cells in front of the pins (scheduler, bank wrappers, repair
buffers; about 1,200 cells per um of width in the 10 um strip) take the lower
layers there.

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow (tracks / edges)
     - Note
   * - none, reserve 0.25 on M2 to M7
     - 631 / 614
     - hot spots at x = 142 and 151 um
   * - pin channel 6 to 10 um
     - 596 / 564
     - x = 142 cleared
   * - no reserve in a 2.4 um strip at each macro's pin edge
     - 1881 / 1085
     - worse; dropped
   * - 40% partial blockage in front of the pins
     - placement failed
     - taps and end caps lie under it (DPL-0033)
   * - the same blockage, soft
     - 1782 / 1743 (channel 6), 5075 / 4697 (channel 10)
     - wire length +27%; dropped
   * - reserve 0.4, 0.3, 0.25 on M2 to M4 and 0.15 on M5 to M7, channel 6
     - 321 / 316
     -
   * - the same, channel 10
     - 187 / 183
     -
   * - the same, banks 20 um apart, channel 10 (kept)
     - 218 / 209
     - wire length 1.90 m against 2.06 m, WNS before repair -144 ps

The reserve now follows the layers' use: the lower layers also serve pin
access, and the upper layers carry only long wires. The banks stand 20 um
apart so that nets can also reach the pins through the gaps. What remains (196
tracks on 196 edges after repair, none short of tracks) sits in single gcells
along the bank edges. The route stage goes on only if the router's own
routability check passes on the repaired global route, and it did.

Timing at global route
----------------------

Before repair the worst setup path ran from a register-file entry's bank select
through the bank wrapper's write-data mux to ``u_bank3``'s ``wd_in`` (-143.7 ps),
with two inverters driving 26 and 32 fF of wire and the bank clocked 97 ps
ahead of the register file. Repair at global route took it to -7.5 ps, with hold
at +10.0 ps; r07 continues from there.

r11: functional ECO 1, the late snapshot after a 257- or 258-cycle gap
======================================================================

Result: the cause is traced and fixed in the RTL, and the fix passes every
bench run and a SAT proof of the arbiter. The ECO met timing in the flow and at
sign-off, but its netlist is not equal to the patched RTL, so release 1.1 is not signed
off (section Sign-off).

Release 1.0 listed a weakness: after a sector of five or more positions and
257 or 258 idle cycles, the turbo feeder's assertion that the snapshot of
``P-2`` ends by cycle 47 fired in the next sector's first slot. This run
traced it, fixed it in the RTL as functional ECO 1, and took release 1.0's
routed database to release 1.1 by a scripted ECO.

Test first
----------

The ``gaps`` run now ends with sectors of four, five and six positions (case
``sizes3``), each followed by 256, 257, 258 and 259 idle cycles, under the
run's random readies. On the frozen RTL sign-off's bench check fails it
(``signoff run signoff/lawu_jdd.toml --only lock,design,bench,coverage,mutants``
on commit ``65a4f3a``):

.. code-block:: text

   fail run/test=gaps: %Error: turbo_feeder.sv:363: Assertion failed in
   lawu_jdd_tb.dut.u_sched.u_feeder: turbo_feeder: snapshot of P-2 not done
   by cycle 47

With the assertion stopping nothing, the frozen RTL misses in four slots of
the run (five- and six-position sectors, gaps of 257 and 258), the written
flags complete in cycle 51 each time, and every output beat still matches the
model. The coverage check fails with it, since it collects only over passing
runs; both stand on the base configuration's pending list.

The model's register-file study has a slot timetable. For these gaps it puts
the next sector's first slot 1, 2 and 3 cycles after the flush slot, finds 12
dirty write-backs after a pause of 1 cycle, 8 after 3 and none after 2, and
ends the snapshot by cycle 16. It starts the snapshot in cycle 0 above the
merges and has neither the drain reservation nor the rule that a losing
request keeps its bank, so it cannot foretell the RTL's late end. The RTL
trace below agrees with its pauses and write-back counts.

Cause
-----

A scratch trace of the scheduler, cycle by cycle, in the failing slots. The
slot after a 257-cycle gap starts one cycle after the flush slot's last
cycle, the one after a 258-cycle gap two cycles after it. In both, the
snapshot's even CBs and CBs 1 and 3 are copied in cycles 246 to 0, and then
the snapshot stops:

.. code-block:: text

   cycle  requests (above the snapshot)         snapshot
   2      layer b2, W0 b2 (misses), merge APP   write of CB 1 (bank 1) refused,
          read b2 (refused), update read b1      both write buffers full
          (refused, waits for the APP read)
   3-8    layer and W0 alternate banks 0 and 2;  write refused every cycle
          drains owed on banks 0 and 2 keep the
          APP read out; the update read still
          asks for bank 1
   9      APP read granted                        write granted
   10-16  drains owed on banks 1 and 3           no odd CB can be read
   49     last snapshot write                     flags complete in cycle 51

The update read of the merge's next CB may only be granted together with the
APP read of the CB before. The arbiter lets a request that loses keep its
bank from the requests below it, which is meant to cost at most a cycle, but
an update read that waits for its APP read loses for as long as that read
does. Here it held the snapshot's write for seven cycles, and with both
write buffers full the snapshot could read nothing either. What keeps the
APP read waiting differs:

* After a pause of 1 cycle, the last write-backs of the slot before (W0, new
  cycles 0 to 13) meet the first layer reads in their banks. All 12 miss and
  stay dirty, and their drains reserve banks 0 and 2, then 1 and 3.
* After a pause of 2 cycles no write-back misses, but the merge's own W1
  write finds its bank taken, and that bank's reservation and the layer reads
  keep the next APP read out for seven cycles.

With no pause the write-backs meet no read, and with 3 cycles (a 259-cycle
gap) the snapshot copies its odd CBs during the pause, so the chain does not
form. A sweep of pauses of 0 to 15 cycles before every slot and of gaps of
250 to 275 cycles found no other failing case; the frozen RTL's latest end
inside a sector is cycle 46 (flags in 48) after a 1-cycle pause.

Can a late snapshot give other data? No. Layers touch ``P-2``'s CBs from
cycle 144 on (``a(P-3)``), merges touch ``P-4``, first-pass writes ``P-1``,
and the snapshot's own upper half is written by the turbo update only after
the prior read of the same CB, which waits for that CB's written flag. The
failing runs matched the model on every beat, and a constructed input (the
``gaps`` phase) reaches the case in all four failing slots. The bound of 47
is still the timetable's, so the fix is in the arbiter, not in the
assertion.

Fix
---

``eco/eco1.patch`` changes one rule of ``bank_arbiter.sv``: an update read
that waits for its APP read keeps no bank without that read's grant. The
APP read is requester 6 and the update read 7, so the grant is final when the
rule reads it. The specification (section Cycle timetable) states the rule,
and the change was read by one reviewer with the specification and the
change alone; the findings are rows ECO1-1 to ECO1-6 of the design review.

``make eco1-proof`` proves by SAT, over every input and register state, that
the patched arbiter grants the requesters above the snapshot exactly as
release 1.0's, never gives a bank two owners, and changes the snapshot and
output grants only where an update read waits for its APP read; with the
rule broken so that a granted update read keeps no bank, the proof finds two
owners.

On the patched RTL every bench run passes, and the latest snapshot end over
all twelve runs is cycle 42 (flags in 44). The sweep of pauses and gaps gave
no failure and no end later than cycle 42.

The ECO
-------

``make eco1`` applies the patch to a copy of the RTL, synthesizes it with the
release's script, and runs ``scripts/eco_patch.py``. The script simulates the
old netlist, the new one and the routed netlist on 16,384 random patterns
with the same register and port values in all three, checks that the routed
netlist agrees with the old one at every register and macro input, finds the
inputs whose values changed, and copies their fan-in cones from the new
netlist, reusing every old net that the layout still drives and that gives
the same values (or the opposite, behind a new inverter). In run r11 both
decisions rested on the patterns alone; section Sign-off gives what that
cost. ``flow/eco1.tcl``
makes the edit in release 1.0's repaired database, sweeps the gates left
driving nothing, places the new cells with every other cell locked, gives
the changed registers with room at their outputs one clock buffer more,
repairs the new paths before routing, routes the changed nets, and repairs on
exact extraction.

.. list-table:: The ECO (``make eco1``, on commit ``006c196``; the release run repeats it)
   :header-rows: 1

   * - Step
     - Result
   * - Changed endpoints
     - 61 register inputs: the arbiter's grant, address and bank registers
       (38), the turbo feeder's snapshot state (16) and the R2 access tag (7)
   * - Cone copied
     - 330 cells of the new netlist and 39 inverters; 186 cone inputs are
       release 1.0 nets
   * - Sweep
     - 273 gates of release 1.0 left driving nothing and removed
   * - Useful skew
     - 44 of the registers on 7 clock leaves take one BUFx2 more
   * - Setup at SS, flow timing
     - -17.8 ps after the new nets were routed (-6.9 ps before routing),
       +0.7 ps after one round of repair
   * - Hold at FF, flow timing
     - -62.4 ps after routing, +6.5 ps after repair
   * - Cells
     - 2,155 added (the cone, the skew buffers, repair and hold buffers),
       273 removed, 33,602 resized, most of them threshold swaps by the
       repairs; 130,093 cells against 128,211
   * - Wiring
     - 20,246 of 137,838 nets wired anew, on M1 to M7 (M2 19,329, M3
       19,014, M1 13,975, M4 13,041, M5 7,926, M6 5,010, M7 3,058); the M8
       and M9 straps and every special net unchanged (``make eco1-changes``)

Three settings of the repair were tried before this one, on the same edit:
repair on the routed design alone left -64 ps, a repair before routing that
may rebuild logic left -22 ps, and the highest effort left -47 ps. The late
paths ran from the layer and merge requests through the new grant logic into
the arbiter's bank address registers, which release 1.0 had closed with 17 to
40 ps while their own outputs to the banks had over 450 ps. The useful skew
takes that room. A variant of the edit that reused every layout net of the
same function, the repairs' own nets included, was slower (-76 ps), since
those nets carried their own loads and hold buffers; the script now reuses
only nets of the release's synthesis.

Two other fixes were simulated and dropped: an update read that keeps no bank
only while its APP read's bank is reserved for drains (snapshot ends up to
cycle 48, the assertion still fired in ``gaps`` and ``drains``), and a merge
that stops asking for the next update while its APP read waits (ends at cycle
46 in every run, the assertion still fired).


Sign-off
--------

``make signoff`` in a clean clone of commit ``006c196`` beside the locked
limits, with an empty build folder: release 1.0's flow to GDS, ``make eco1``,
then ``signoff run signoff/lawu_jdd_eco1.toml -j 3 --record`` and the own
checks on the ECO's layout. The flow and the ECO took about 25 minutes.

.. code-block:: text

   PASS  lock         1 of 1 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   FAIL  frozen       4 of 7 items passed
   FAIL  equiv        5 of 6 items passed
           fail registers: 23 of 29542 registers' next states differ from
           the synthesised netlist
   FAIL  rtl          4 of 6 items passed
   PASS  grid         7 of 7 items passed
   FAIL  gatesim      12 of 24 items passed
   ERROR power        the workload test=workload fails on the final netlist
   ERROR ir           (the same)
   PASS  placement    4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed

Antenna and rebuilt had nothing to judge. When this record was written, after
two hours and 35 minutes, macros, routing, crossings, clocks, sdc,
constrained, exceptions, levels, goals, faults and record had not yet
reported, and the own checks had not started. Slack passed at every corner
in both modes, with setup +6.3 ps at SS, +195.5 at TT and +277.4 at FF, and hold
+18.1, +15.0 and +3.3 ps (func mode), so the ECO's layout meets timing at
sign-off. The own checks passed on the identical ECO layout built in the
working tree (same DEF and netlist), with the layout tool's own SPEF in
place of sign-off's.

The ECO's netlist is not the patched RTL. Sign-off's equivalence found 23
registers whose next states differ from the patched RTL's synthesis:
``access[9]``, ``access[10]``, the four ``bank_taken`` and ``bank_writer``
bits and four ``source`` bits of the arbiter, ``snapshot_access`` and nine
``snapshot_pending`` bits of the turbo feeder. Five of those pending bits
(8, 9, 11, 13, 15) were not among the 61 changed inputs at all: their
difference needs the lower CBs of the snapshot done and the arbiter's new
case at once, which no uniform pattern met. The others had their new cones,
but some cone inputs were release 1.0 nets that matched on every pattern and
differ in some state. The RTL comparison, the gate-level runs (every run
of the final netlist fails at the first CB of the first position) and the power
and drop checks,
which need the workload to pass on the netlist, fail with it.

The frozen check failed for two reasons of its own: the exceptions for
names with brackets were written with ``?``, which matches nothing, and the
clock tree names a register with its cell suffix. A frozen-only run on the
same layout with the brackets written literally left only the second, now
mended; neither corrected list has been through a full run.

With weighted patterns (each bus shares one weight per block of patterns)
the script finds 64 changed inputs, pending bits 8, 9 and 11 among them, but
still not 13 and 15, so patterns alone cannot be trusted here. The script now
proves each reuse and each unchanged register that the arbiter reaches by
SAT, with a 2-second limit a claim. A trial run left 159 bank inputs unproved
within the limit after some minutes, each of which would have its whole cone
copied, and was stopped; a faster proof, with the two netlists' common
points merged first, is the next step.


Not done
--------

* Release 1.1 is not signed off: the ECO has to be made again with a cone
  copy whose matches are proved, and its sign-off run repeated.
* The base configuration's full sign-off run did not fit in the same
  working window as the ECO's; its last verdict is from the partial runs
  above (bench and coverage open as listed, mutants passed).

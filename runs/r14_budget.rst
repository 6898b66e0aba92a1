Run r14: where release 1.1's area and power go, register polarity and clock-tree trials
=======================================================================================

Result: release 1.1's standard cells spend most of their power in registers
whose clocks run every cycle, and most of their extra cells in repair and
hold buffers. The hold buffers come from gated clock branches that end 40
to 90 ps after the rest of the tree, because each clock gate sits at one end
of the column that its registers span. Copying every large gate into groups
of up to 100 registers brings the clock-tree stage from 5,394 to 3,221 hold
buffers on the same placement. Registers stored inverted are not used:
synthesis stores registers inverted only under its free register policy,
and sign-off's RTL check does not prove such a netlist, at full size or on
the register file alone.

The budget
----------

``scripts/area_budget.py`` classifies every cell of a routed DEF (fill and
taps left out, as sign-off's ``placed_cells`` leaves them) and sums sign-off's
per-instance power on the workload at TT. On release 1.1 (run r13, its ECO
layout and sign-off power table) it gives:

.. list-table:: Release 1.1 by kind of cell (run r13)
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
     - Power (mW)
   * - Registers
     - 29,540
     - 10,768
     - 40.71
   * - Clock gates and clock-tree buffers
     - 67 and 1,160
     - 33 and 271
     - 0.24 and 13.07
   * - Hold buffers
     - 10,643
     - 888
     - 2.07
   * - Repair buffers (placement, routing, ECO)
     - 11,522
     - 936
     - 7.78
   * - Inverters behind a register's QN
     - 11,106
     - 498
     - 1.44
   * - Inverters that only feed register inputs
     - 1,683
     - 75
     - 0.32
   * - Multiplexers that hold a register's value
     - 4,464
     - 540
     - 0.08
   * - Other logic and port buffers
     - 60,665
     - 7,208
     - 16.84
   * - Standard cells
     - 130,850
     - 21,216
     - 82.56

The standard-cell total equals sign-off's sequential, combinational and
clock-network figures (40.7 + 28.5 + 13.4 mW).

By clock activity, 19,641 registers see a clock edge every cycle (no gate,
or a gate that the workload holds open) and take 33.3 mW, 1.70 uW each;
5,128 registers behind gates that open under 10% of cycles take 0.80 mW,
0.16 uW each. Of the registers with a hold multiplexer and no clock gate
(3,723 bits, 4.8 mW with their multiplexers), the largest groups are in the
scheduler and the output stage:

.. list-table:: Held registers without a clock gate (run r13)
   :header-rows: 1

   * - Group
     - Bits
     - Output toggles per cycle
     - Power (mW)
   * - ``u_sched.u_feeder.held_data``
     - 448
     - 0.015
     - 0.51
   * - ``u_sched.u_first_packer.value``, ``u_sched.u_turbo_packer.value``
     - 384 each
     - 0.015
     - 0.44 each
   * - ``u_sched.u_merge.update``, ``w1_data``; ``u_sched.u_turbo_packer.update_write_data``
     - 224 each
     - 0.027 to 0.030
     - 0.27 each
   * - ``u_sched.u_feeder.cur_prior``, ``next_prior``, ``channel``
     - 192 each
     - 0.028 to 0.030
     - 0.23 each
   * - ``u_out.u_so_skid``, ``u_out.u_hd_skid`` (out and skid words)
     - 98 and 66
     - 0.032 to 0.079
     - 0.08 to 0.13 each
   * - ``u_det_*.u_samples.word0``, ``word1``, ``spare``
     - 48, 48, 24
     - 0.124
     - 0.03 to 0.07 each
   * - ``u_regs_core.target_taps_0``, ``target_taps_1``
     - 48 each
     - 0
     - 0.06 each

The plan, largest item first:

.. list-table:: Budget of release 2.0
   :header-rows: 1

   * - Change
     - Cells
     - Area (um2)
     - Power (mW)
   * - Clock gate copies, so the gated branches end with the rest and
       hold repair shrinks (section Clock tree)
     - -5,000 hold buffers
     - -450
     - -1.0
   * - No ECO repair: release 2.0 is built from the RTL, so the ECO's 2,544
       buffers and 5,901 resized cells do not arise
     - -2,500
     - -300
     - -1.5
   * - Clock gates on the held groups above (about 3,100 bits), which also
       drop their hold multiplexers and stop the tree's leaves behind them
     - -2,800
     - -350
     - -4.0
   * - Registers stored inverted, where that absorbs the inverter
       (section Register polarity)
     - -4,500
     - -200
     - -0.6
   * - Total against release 1.1
     - -14,800
     - -1,300
     - -7.1

Register polarity
-----------------

The ASAP7 flip-flops have a QN output only. Synthesis runs with the register
policy ``keep``, its kept registers and the same-polarity rule, so that the
equivalence checks pair registers by name. The netlist of this commit has
106,513 cells, 29,540 registers and 23,697 inverters; 12,300 registers drive
an inverter from QN, and for 6,640 of them every reader is an inverter.

.. list-table:: Synthesis of the same RTL (ECO 1 folded in)
   :header-rows: 1

   * - Settings
     - Cells
     - Registers
     - Inverters
     - Stored inverted
     - Sign-off's RTL check
   * - keep policy, kept registers, same polarity (the flow)
     - 106,513
     - 29,540
     - 23,697
     - none (one polarity for all)
     - pass (every release)
   * - the same without the same-polarity rule
     - identical netlist
     -
     -
     -
     -
   * - free policy, kept registers
     - 105,830
     - 29,541
     - 23,436
     - none (one polarity for all)
     - pass, 7 of 7 items, 1,404 s
   * - free policy, nothing kept
     - 100,032
     - 29,206
     - 19,186
     - 22,959 of 29,206
     - fail

The policy decides polarity: under ``keep``, or with kept registers, every
register takes one polarity, whatever the same-polarity rule says. Only the
free policy with no kept registers lets synthesis store a register inverted
where that absorbs an inverter, and it also removes 561 registers (constant
or unread) and merges 174. On that netlist the equivalence checker proved the netlist equal
to the RTL (exit 0, registers not paired one to one), and sign-off's
equivalence check against its own synthesis passed. Sign-off's RTL check
failed:

.. code-block:: text

   FAIL  rtl          4 of 7 items passed
     fail outputs: 2 of 208 outputs differ from the RTL: s_axi_bresp[1], s_axi_rresp[1]
     fail registers: 25472 of 29314 registers' next states differ from the RTL
     fail macros: 1112 of 1776 macro inputs differ from the RTL
   points.txt: 23,525 registers differ, 1,947 unmatched, 7 undecided, 254 only in one design

Small cases, each synthesized under the free policy and given to
``signoff run --only equiv,rtl`` on a DEF of the synthesized netlist:

.. list-table:: Small cases of stored-inverted registers
   :header-rows: 1

   * - Design
     - Registers
     - Stored inverted
     - RTL check
   * - Four 8-bit stages, one with an enable, one with a reset value
     - 32
     - 16
     - pass (fails, as it must, with one inverter made a buffer)
   * - The same with a merged copy and a constant register
     - 40 (8 merged, 8 removed)
     - 16 and the 8 merged
     - pass
   * - The register file unit (``app_regfile``, depth 8)
     - 1,924
     - 791
     - fail: 1,924 of 1,924 registers and 1,359 of 1,403 outputs differ
   * - The register file unit under the flow's settings
     - 1,924
     - none
     - pass

The register file is the small failing case: all its registers are kept,
so the failure comes from the stored polarity and the logic built for it,
not from removed registers. Under the free policy it also came out larger
(13,513 cells and 1,839 inverters, against 11,657 and 583). Polarity stays
as it is, and the equivalence checks stay closed. The inverter saving of the
budget is not taken, and the cell target carries that cause.

The free policy with kept registers passes the RTL check and has 683 fewer
cells. Through the whole flow it came to 123,213 cells and 20,744 um2
against 123,331 and 20,720 for the flow's settings (flow C below), so the
flow keeps its settings.

Clock tree
----------

Release 1.1's worst hold paths at FF run from the Q delay line
(``u_lanes.u_q_delay.g_stage[22].held[*]``) to the lanes' aligned words
(``g_lane[*].delayed_q``): the align gate's branch ended later than the
delay line's. Sign-off's clock arrivals at SS, by the gate in front of the
register:

.. list-table:: Release 1.1 clock arrival at SS by gate (sign-off, run r13)
   :header-rows: 1

   * - Branch
     - Registers
     - Mean (ps)
     - Latest (ps)
   * - ``u_lanes.u_align_gate``
     - 262
     - 486.5
     - 504.9
   * - ``u_lanes.u_wb_gate``, ``u_update_gate``, ``u_snapshot_gate``
     - 224, 230, 1,728
     - 470 to 476
     - 481
   * - ``u_app_rf.g_entry[*].u_gate``
     - 235 each
     - 452 to 468
     - 481
   * - ``u_lanes.u_q_delay.u_gate``
     - 5,290
     - 446.8
     - 459.3
   * - No gate (seven or eight buffers)
     - 5,362
     - 416 to 424
     - 454
   * - ``u_det_first.u_gate``
     - 4,217
     - 414.7
     - 427.4

Placement puts a clock gate near its enable logic. The gates of the lanes
and the register file sit at one end of their columns (the Q delay line's
gate at y = 258 um, its registers from 2 to 289 um, middle at 99 um; each
register-file entry's gate at the top of a 245 um column), so each gated
branch needs a long, deep tree of its own and ends late. The tree builder
balances gated branches, but cannot start them earlier than the gate.

Trials on one placement of this commit's RTL, at the clock-tree stage
(placement parasitics, before routing):

.. list-table:: Clock-tree trials (clock-tree stage)
   :header-rows: 1

   * - Trial
     - Tree's own skew (ps)
     - Spread with derates, timer (ps)
     - Hold buffers
   * - Flow as in release 1.1 (80 ps limit, gate copies by the tree builder)
     - 78.1
     - 140.8
     - 5,394
   * - and a tree repair pass (``repair_clock_tree -no_timing``)
     - 78.1
     - 140.8
     - 5,358
   * - 40 ps limit
     - 78.1
     - 140.8
     - 5,394
   * - 50 ps slew aim at the registers
     - 78.1
     - 140.8
     - 5,394
   * - Gate copies for groups of up to 200 registers
     - 66.5
     - 120.7
     - 3,932
   * - Gate copies for groups of up to 100 registers
     - 51.1
     - 106.1
     - 3,221
   * - Gate copies for groups of up to 50 registers
     - 53.1
     - 106.1
     - 3,010
   * - Copies of 100 put in their unit's region group
     - 75.2
     - 132.3
     - 4,932

The flow now copies every gate with more than 100 registers before the
tree is built (``flow/cts.tcl``, section GATE COPIES); 307 copies, and the
tree builder adds 815 of its own. Groups of 50 cost twice the copies for 7%
fewer hold buffers and a later tree (389 to 442 ps), so 100 stands.

Flow C, the whole flow with the copies (this commit's RTL, kept polarity):

.. list-table:: Flow C against release 1.1
   :header-rows: 1

   * - Figure
     - Release 1.1 (r13)
     - Flow C
   * - Standard cells
     - 130,850
     - 123,331
   * - Standard-cell area (um2)
     - 21,216
     - 20,720
   * - Hold buffers (clock-tree stage, after global route)
     - 10,643 (6,866 and 10,063 in release 1.0)
     - 5,488 (3,221 and 5,488)
   * - Repair buffers
     - 11,522
     - 8,541
   * - Clock gates and copies
     - 67
     - 1,170 (374 um2)
   * - Setup and hold slack, flow timing (ps)
     - +2.4 and +5.3
     - +13.3 and +9.0

Of the 5,488 hold buffers, 1,062 start at registers of the AXI block. Its
clock carries 60 ps of hold uncertainty (the specification's limit), so
every register-to-register link there, scan links included, needs about
30 ps more than a flop gives.

What was not done
-----------------

- Timing-driven placement keeps some 4,300 buffers of its own repair. A
  placement without it, or with that repair turned off, came to 1,100 fewer
  cells and 85 to 120 um2 less area but swapped 40,000 to 44,000 cells to a
  lower threshold voltage, so the flow keeps it.
- ``repair_timing -recover_power 100`` on the clock-tree stage changed no
  cell.

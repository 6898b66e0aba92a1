Run r18: the Q delay line, by the power report
===============================================

Trials of the Q delay line on the flow of run r17, aimed at the power target
of release 2.0 (at most 74.3 mW of standard cells on the workload at TT).
Each trial is the whole flow in a clone, from synthesis to the repair on
extracted wires, then sign-off's power check alone (``signoff run
signoff/lawu_jdd.toml --only power``) on that layout.

Result: four lines by phase, each shifting in one cycle of four, bring the
standard cells from 76.54 to 69.35 mW for 689 more routed cells and 216 um2
more cell area. That is taken (commit ``f66a6c6``; the trial clone ran a
trial commit with the same RTL and flow). A ring of 23 entries saves
0.95 mW more but costs 5,123 cells and 707 um2, and is not taken. The power
target is met on these trials; no release run has signed it off yet.

The cause
---------

The line holds a layer's Q values (230 bits with the shift and absent flags)
for the 23 cycles until their write-back. Until now it was one line of 23
stages behind one gate that opens in every cycle while a word is in flight,
which on the workload is nearly always. Its 5,290 flops took 9.0 mW in
release 1.1 (run r13) and 9.04 mW in run r17, the most of any group of
registers, with 0.60 mW more in its 64 gate copies.

The trials
----------

Ring (a trial branch, not kept): 23 entries, one
written in each advancing cycle through its own gate, read through a
23-way AND-OR multiplexer on a one-hot slot register.

Four lines (taken): the word that enters in a cycle of phase
``p`` (a free-running count modulo 4) goes into line ``p``. A line shifts only
in the cycles of its phase while a word is in flight, so a word makes six
shifts, the last 20 cycles after it entered, and is read 23 cycles after it
entered through a four-way multiplexer on the phase. Each line keeps the
alternating polarity of its stages, so the flops still chain QN to D without
inverters. The lines hold 5,520 flops, 230 more than 23 stages, since 23 is
no multiple of four.

Both versions passed the bench (16 of 16 runs), coverage, and sign-off's
design check. The four lines also passed the mutants check (survivors 91,
95 and 106, none in this module, the same as on the RTL before) and the equivalence check
on the placed netlist (``make equiv``).

.. list-table:: Whole flow and sign-off power (mW on the workload at TT)
   :header-rows: 1

   * - Figure
     - Run r17 (shifting line)
     - Ring of 23
     - Four lines
   * - Synthesised cells
     - 102,540
     - 105,861
     - 103,365
   * - Registers
     - 29,540
     - 29,563
     - 29,772
   * - Routed standard cells
     - 118,883
     - 124,006
     - 119,572
   * - Standard-cell area (um2)
     - 20,288
     - 20,995
     - 20,504
   * - Hold buffers
     - 5,164
     - 6,033
     - 5,033
   * - Flow timing after the repair on extracted wires: setup, hold (ps)
     - +10.9, +10.1
     - +6.1, +9.5
     - +15.8, +10.4
   * - Q delay line: flops, gates (mW)
     - 9.04, 0.60
     - 1.33, 0.18
     - 2.60, 0.24
   * - Registers
     - 38.49
     - 30.75
     - 31.97
   * - Clock gates and copies
     - 7.97
     - 6.02
     - 6.58
   * - Clock-tree buffers
     - 5.73
     - 6.15
     - 5.86
   * - Repair buffers
     - 4.65
     - 5.02
     - 4.75
   * - Other logic
     - 17.00
     - 17.57
     - 17.55
   * - Standard cells (sequential, combinational and clock network)
     - 76.54
     - 68.40
     - 69.35
   * - Whole block, SRAM models included
     - 137.51
     - 129.48
     - 130.34

The ring's read multiplexer and the 23-way fan-out of each input bit cost
3,321 cells in synthesis and 5,123 after layout, and its hold buffers rose
by 869, because each input bit now reaches 23 entries on different gate
copies. The four lines keep the stage-to-stage paths of the old line and add
one 4-way multiplexer per bit.

On the flow's extraction at SS the four-line layout has ``clk`` from 334.1
to 457.0 ps, a skew of 122.9 ps, as in run r17.

The figures of the last two columns are those of trial clones; the release
run on main gives the figures that the README reports.

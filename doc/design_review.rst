Design review
=============

The plan was reviewed before design work by reading and arithmetic, on
ordinary operation, on limits, errors and mode changes, and on budgets. A
second reading of the plan against the requirements added five cases (R2-1 to
R2-5), writing the specification added our own (OWN-1 onwards), and functional
ECO 1 was read by one reviewer who had the specification and the change
alone (ECO1-1 onwards). Each row
gives the failing case, its severity, the fix or the reason for none, and the
test or run that covers it. Bench runs are named as ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 8 36 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - 240 write-backs, 16 merges and 16 first-pass writes a slot against one
       drain port overflow an 8-entry register file in the first slot.
     - high
     - Writes go through to a free bank in the same cycle and stay as clean
       copies. Only dirty entries drain, on R1 or an idle R2. First-pass
       writes go straight to the banks.
     - Model's register-file study for depths 6 to 12; RTL overflow
       assertion; the depth-6 bench outside sign-off.
   * - DR-2
     - A global stall freezes the write-back that the stalled read waits for,
       and the block deadlocks.
     - high
     - A hazard only delays a layer's first read. Reads of a layer are back to
       back, and the lanes, the Q delay line, W0 and the drains never stop.
     - Scoreboard assertion (no read meets a CB in flight) in every run.
   * - DR-3
     - Layer L+2 reads from the bank a CB that layer L has not yet written
       back, and its later write-back erases L's update.
     - high
     - The scoreboard holds every CB read and not written back, by layers L
       and L+1 and by a merge in progress. The CB order of the base matrix
       makes every such read come at least one cycle after the write-back.
     - Model's hazard-distance check of the base matrix; scoreboard
       assertion.
   * - DR-4
     - Stalls move the turbo detector's reads against the layers, so results
       are not bit-exact.
     - high
     - Static timetable. Snapshot and merge are events of the layer sequence,
       in fixed windows where the position is quiet.
     - ``backpressure`` runs with two patterns give identical data.
   * - DR-5
     - A merge's read-modify-write window is open to a layer read.
     - medium
     - Merges run in cycles 0 to 47, before any layer of the slot touches the
       position, and stay in the scoreboard until their W1 write.
     - Scoreboard assertion; model's merge-window check.
   * - DR-6
     - An output overrun inside a position breaks the stream framing.
     - high
     - A position that is sent is sent in full, with zero data from its
       first overwritten CB, and with its markers. A sticky flag keeps the
       first damaged position.
     - ``overrun``.
   * - DR-7
     - Detector state at a sector's ends depends on power-up state and on the
       gap.
     - high
     - Zero metrics at ``smp_sof``, no warm-up past a sector, zero priors
       outside it.
     - ``gaps`` with gaps of 0, 1, 255, 256 and about 3,000 cycles; gate
       simulation from random starts.
   * - DR-8
     - A target change has no correct moment in gap-free traffic.
     - medium
     - Two target sets with a one-bit tag on every position.
     - ``targets``.
   * - DR-9
     - 8-bit modulo metrics overflow with unscaled branch metrics.
     - medium
     - The branch metric sums 4-bit absolute errors and is clipped to 42. Any state is
       reached from any other in two radix-4 steps, so the spread stays at or
       below 84, and the candidates of one compare within 126.
     - Spread assertions in the model and the RTL; ``saturate``.
   * - DR-10
     - Handshakes after a reset, a 255-cycle gap, a sector that stops inside a
       position.
     - medium
     - Flush slots never start while a position is partly received. A
       partial position is discarded after 256 idle cycles or at
       ``smp_sof``. Handshakes are gated by the synchronised reset (R2-5).
     - ``reset_core``, ``reset_axi``, ``reset_both``, ``gaps``, ``cut``.
   * - DR-11
     - The cell plan is above 50,000 and its lever is small.
     - medium
     - The first synthesis counts cells by unit and sets ``APP_RF_DEPTH``;
       no unit is padded or cut.
     - Synthesis cell count by unit in the run records.
   * - DR-12
     - The throughput figure jitters by one cycle; 41 to 43-bit messages need
       11 or more words a layer.
     - low
     - The figure is taken between first beats of whole sectors. Messages
       are 41 bits, three to a word, 11 reads and 11 writes in 24 cycles.
     - ``workload`` FIGURE line; model's check-memory access count.
   * - R2-1
     - A target commit soon after ``smp_sof`` overwrites the set that the
       previous sector's last positions still need.
     - high
     - Targets are staged in the AXI domain. A commit fills the idle set
       only once no position still to be detected carries its tag.
     - ``targets`` (commit 100 cycles after ``smp_sof``).
   * - R2-2
     - After an idle period, stale register-file copies replace the channel
       LLRs of the next sector.
     - high
     - The start of first-pass writing into a ring slot invalidates every
       register-file entry of that slot.
     - ``idle``; model's register-file study with an idle period.
   * - R2-3
     - Dropping a position on overrun shifts the formatter's count of
       positions.
     - high
     - No position that holds data is ever omitted, and no sector is sent
       in part (DR-6). A whole sector of zeros is omitted only when a 17th
       sector would wait at the output (interface note, section Output
       streams). The markers delimit sectors.
     - ``overrun``, ``stall``, ``stall_short``, ``stall_drop``.
   * - R2-4
     - An aborted sector corrupts the good sector that follows.
     - high
     - ``smp_sof`` discards a partial position and restarts the framing.
       Edges whose next position is empty, of another sector, or past index
       74 are absent.
     - ``cut``.
   * - R2-5
     - Gating handshakes with the raw reset pin is unsafe at both ends of a
       reset.
     - high
     - Each handshake output is gated by its own domain's synchronised reset.
     - ``reset_core``, ``reset_axi``, ``reset_both``.
   * - OWN-1
     - The termination system of the last position is singular: ``a(74)`` and
       ``b(74)`` have the same support, and ``a(73) + b(73) + a(74)`` sums to
       zero as well.
     - medium
     - Both dependencies hold for the whole code, so the system is
       consistent. Its rank is 126, and the two free bits are zero.
     - Model's encoder test (every codeword satisfies every check).
   * - OWN-2
     - The kit ships only an empty stub for ``fakeram7_64x256`` and a model
       with the wrong ports for ``fakeregfile_64x64``.
     - medium
     - Own models with the macros' pins, under ``models/``.
     - Every bench run; sign-off's macro check.
   * - OWN-3
     - With 7-bit APP values and 6-bit message magnitudes, a message of 62
       against an APP saturated at 63 leaves ``Q`` = 1, and a noiseless
       sector decodes with whole positions inverted in the model.
     - high
     - Edge magnitudes are limited to 15, so ``|R|`` is at most 14 and a
       saturated APP keeps ``|Q|`` of 49 or more.
     - Model's noiseless decode test; every bench run compares bit for bit.
   * - OWN-4
     - A first-draft clip of 63 on the branch metric lets the four candidates
       of one compare differ by up to 189, beyond the modulo range.
     - high
     - Clip at 42 (DR-9).
     - Model's candidate-spread assertion; ``saturate``.
   * - OWN-5
     - Every layer has 16 or 8 edges into a position, an even number, so
       inverting all 512 bits of one position satisfies every check. The
       decoder cannot see such an error.
     - low
     - None. It is a codeword of weight 512, and the detector would have to
       invert 512 bits in a row, which the targets and the sector-edge
       metrics make unlikely. The model's tests list it.
     - Model's code tests (by reasoning only; no bench run).
   * - OWN-6
     - The output stage queues 16 leaving positions. A stall of both streams
       for about 16 slots (4,000 cycles) fills the queue, and the next
       position is then dropped whole and flagged, against R2-3.
     - low
     - Closed. The output stage keeps a record for each waiting sector,
       with the ring slots that still hold data of its positions. A waiting
       position without one is sent as zeros, with its markers. At most 16
       sectors wait; for a 17th, the oldest whole sector of zeros that is not
       being read is dropped whole, so no position with data is dropped and
       no sector is sent in part.
     - ``stall``, ``stall_short``, ``stall_sixteen``, ``stall_ring``,
       ``stall_drop``, ``overrun``.
   * - OWN-7
     - Both streams stall together and their stalls add, so a bursty ready
       pattern with lows of 250 cycles on each stream overran the two-slot
       margin in a bench trial.
     - medium
     - None yet. The bench's bursty pattern keeps lows to about 110 cycles,
       and ``overrun`` checks what happens beyond the margin.
     - ``backpressure``, ``overrun``.
   * - OWN-8
     - The mutant front end writes a part-select write with a variable base
       as a select that can start below bit 0, which the bench simulator
       reads wrongly, so the bench failed with no mutant on.
     - low
     - The RTL writes each half word as a whole. No other write of that form
       is left.
     - The mutant check's run with no mutant on, in CI.
   * - ECO1-1
     - An update read that waits for its merge's APP read loses its bank for
       as long as that read does, and still keeps the bank from the snapshot
       below it, so the snapshot of ``P-2`` ends in cycle 49 after a pause of
       one or two cycles between slots (run r11).
     - medium
     - ECO 1: without its APP read's grant, the update read keeps no bank.
       The APP read ranks above it (requester 6 before 7), so that grant is
       final when the rule reads it.
     - ``gaps`` with sectors of four to six positions and 256 to 259 idle
       cycles; a sweep of pauses 0 to 15 and gaps 250 to 275 (run r11).
   * - ECO1-2
     - The change lets output reads take banks earlier, and the zero fill of
       an overrun depends on the cycle of each output read, so both streams
       could move against the model.
     - high
     - None needed: ``overrun`` checks every damaged position's fill start
       against the specification's rule and passes on the patched RTL with
       the same fill starts.
     - ``overrun`` (run r11).
   * - ECO1-3
     - A snapshot read that waits for its write buffer still keeps its bank
       from the output reads, the same pattern as ECO1-1.
     - low
     - None: only the output reads rank below it, and they have until the
       slot's end. The specification states it (section Cycle timetable).
     - Every bench run; the output checks.
   * - ECO1-4
     - The stated trigger, a pause of one or two cycles, does not follow from
       the timetable alone: write-backs meet layer reads in the same bank
       only after odd pauses (12 for a pause of 1, 8 for 3, 4 for 5).
     - medium
     - The record of run r11 gives both mechanisms. After a pause of 1 the
       APP read waits behind the reservations of twelve dirty write-backs;
       after a pause of 2 it waits behind the reservation of its own merge's
       W1 write, which found its bank taken, and behind the layer reads.
     - Run r11 trace; pause sweep.
   * - ECO1-5
     - The arbiter's path from the merge grant through the update read to
       the snapshot and output grants grows, on paths that release 1.0
       closed with 17 to 40 ps.
     - medium
     - The ECO repairs the new cone before routing and gives the arbiter's
       address and bank registers a later clock where their outputs have the
       room (run r11).
     - Sign-off slack of release 1.1.
   * - ECO1-6
     - The bench result for the grant rule rests on simulation alone.
     - low
     - A SAT proof over every input and register state: the patched arbiter
       grants requesters 0 to 7 as release 1.0's does, never gives a bank
       two owners, and changes the snapshot and output grants only where an
       update read waits for its APP read (``make eco1-proof``, with a
       broken rule that must fail, ``make eco1-proof-bad``).
     - ``make eco1-proof`` in CI.

==================
Lawu-JDD interface
==================

The block has one sample input stream, two output streams, an AXI4-Lite slave
for control and status, two clocks with their resets, and scan. Every wide
interface is on the west edge, in the bus order of the neighbouring channel
front end and formatter. AXI4-Lite, clocks and resets are on the north edge,
and scan on the south edge.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 12 48

   * - Port
     - Dir
     - Clock
     - Edge
     - Use
   * - ``clk``
     - in
     - 
     - north
     - Core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - async
     - north
     - Core reset, active low
   * - ``s_axi_aclk``
     - in
     - 
     - north
     - AXI4-Lite clock, 500 MHz, asynchronous to ``clk``
   * - ``s_axi_aresetn``
     - in
     - async
     - north
     - AXI4-Lite reset, active low
   * - ``smp_valid``
     - in
     - clk
     - west
     - A sample pair of both readers is present
   * - ``smp_sof``
     - in
     - clk
     - west
     - With ``smp_valid``: first pair of a sector
   * - ``smp_r0[11:0]``
     - in
     - clk
     - west
     - Reader 0: sample of bit ``2k`` in [5:0], of bit ``2k+1`` in [11:6]
   * - ``smp_r1[11:0]``
     - in
     - clk
     - west
     - Reader 1, packed alike
   * - ``hd_data[63:0]``
     - out
     - clk
     - west
     - 64 hard decisions, bit ``i`` of a beat in ``hd_data[i]``
   * - ``hd_first``, ``hd_last``
     - out
     - clk
     - west
     - First and last beat of a sector
   * - ``hd_valid``, ``hd_ready``
     - out, in
     - clk
     - west
     - Handshake of the hard-decision stream
   * - ``so_data[95:0]``
     - out
     - clk
     - west
     - 16 soft values of 6 bits, value ``i`` in ``so_data[6i+5:6i]``
   * - ``so_first``, ``so_last``
     - out
     - clk
     - west
     - First and last beat of a sector
   * - ``so_valid``, ``so_ready``
     - out, in
     - clk
     - west
     - Handshake of the soft-output stream
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - 
     - s_axi_aclk
     - north
     - AXI4-Lite slave, 12-bit address, 32-bit data
   * - ``irq``
     - out
     - s_axi_aclk
     - north
     - Level interrupt, high while an enabled sticky status bit is set
   * - ``scan_en``
     - in
     - 
     - south
     - Scan shift enable; also the test enable of every clock gate
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - clk, s_axi_aclk
     - south
     - Scan chains 0 to 14 on ``clk``, chain 15 on ``s_axi_aclk``

Sample stream
=============

The front end cannot stall, so the sample stream has no ready. Within a
sector ``smp_valid`` stays high for every pair. A sector is 75 positions of
256 pairs, 19,200 pairs in all. The first pair of a sector carries
``smp_sof``. A sector may be cut short, and the gap between sectors may have
any length, zero included.

* A position completes with its 256th pair. A slot starts in the next cycle.
* ``smp_sof`` inside a position discards the partial position, sets the
  discard flag, and starts the new sector with that pair.
* A position left partial by 256 cycles of ``smp_valid`` low is discarded and
  flagged.
* After ``rst_n`` rises, the first pair of a sector may arrive at the third
  ``clk`` edge, or at the fourth when the pin changes inside the setup window
  of its synchronizer, so a source that cannot tell waits for the fourth. The
  first pair after a reset must carry ``smp_sof``.

Output streams
==============

Each position leaves as 8 hard-decision beats and 32 soft beats, in bit order.
Both streams are fed from the same reads and stall together: the number of
soft beats taken stays between 2 below and 11 above four times the number of
hard-decision beats taken. The markers delimit
sectors: ``hd_first`` and ``so_first`` on the first beat of position 0,
``hd_last`` and ``so_last`` on the last beat of the sector's last position.
A formatter that counts beats between the markers therefore keeps its framing
after an overrun.

* The output may fall two slots behind. A position that is not sent in time
  is still sent in full, with its markers, unless its sector is dropped
  (next item). Its data end with the first first-pass write of the position
  that takes over its ring slot, which lands 95 cycles after the last sample
  pair of that position. The CBs that the output stage has read before that
  cycle keep their data, and the CB read in that cycle or later, with every
  CB after it, is sent as zeros. A position that is still waiting then is
  all zeros. The overrun flag is set with the number of the first damaged
  position.
* However long both streams stall, a position that is sent is sent in full
  with its markers, a position is sent with its data while its ring slot
  still holds them, and a sector is sent whole or not at all. A sector waits
  at the output from the leave of its first position until the last CB of
  its last position has been read, and at most 16 sectors wait. When the
  first position of another sector leaves the window while 16 wait, the
  oldest waiting sector is dropped whole that has left the window whole,
  each of whose positions has had its ring slot overwritten since it left,
  and of which no position is being read or is the next to be read. Such a
  sector always exists, since at most eight waiting positions hold data, one
  in each ring slot. Its positions were counted and flagged when they were
  damaged.
* ``hd_valid`` and ``so_valid`` are low while the core is in reset. A beat is
  transferred in a cycle with valid and ready high.

Registers
=========

The register block is an AXI4-Lite slave with a 12-bit address and 32-bit data, clocked by
``s_axi_aclk``. It holds the staged detector targets, the sticky status, the interrupt enables and
two counters. The core keeps two complete target sets of its own and a commit copies the staged
set into one of them, so a sector never runs on a set that is still being written.

Register map
------------

Offsets are byte addresses. Reserved bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 12 54

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4C4A0100
     - [31:16] 0x4C4A, [15:8] major version 1, [7:0] minor version 0
   * - 0x004
     - ``STATUS``
     - see fields
     - 0x00000000
     - [0] ``OVERRUN`` (W1C), [1] ``DISCARD`` (W1C), [2] ``COMMIT_PENDING`` (RO),
       [3] ``CORE_RESET`` (RO), [31:17] ``OVERRUN_POSITION`` (RO)
   * - 0x008
     - ``IRQ_ENABLE``
     - RW
     - 0x00000000
     - [0] enables ``OVERRUN``, [1] enables ``DISCARD``
   * - 0x00C
     - ``TARGET_COMMIT``
     - WO
     - reads 0
     - [0] ``COMMIT``: writing 1 sends the staged set to the core
   * - 0x010
     - ``TARGET_READER0``
     - RW
     - 0x00000000
     - Reader 0 taps, signed 6-bit: [5:0] h0, [13:8] h1, [21:16] h2, [29:24] h3
   * - 0x014
     - ``TARGET_READER1``
     - RW
     - 0x00000000
     - Reader 1 taps, same layout
   * - 0x018
     - ``SECTOR_COUNT``
     - RO
     - 0x00000000
     - [15:0] sectors with at least one position, each counted when its last position leaves the
       window, wrapping
   * - 0x01C
     - ``DROP_COUNT``
     - RO
     - 0x00000000
     - [15:0] positions damaged at the output, wrapping

Status fields:

- ``OVERRUN`` is set when the output stage damages a position. ``OVERRUN_POSITION`` holds
  the first such position since ``OVERRUN`` was last clear: the number of the sector modulo 256,
  counting from 0 after a core reset the sectors that complete at least one position, in [31:24]
  and the position index (0 to 74) in [23:17]. It reads 0 while ``OVERRUN`` is 0. A damaged position is reported when the write that damages it
  lands, before it is sent.
- ``DISCARD`` is set when a partial position is discarded.
- ``COMMIT_PENDING`` is 1 from the commit write until the core has copied the set and the
  handshake has returned to idle. A commit that a core reset drops also clears it, by the time
  ``CORE_RESET`` reads 0 again.
- ``CORE_RESET`` is 1 while the core is in reset as seen from the AXI clock.

``DROP_COUNT`` counts every damaged position once, whether or not ``OVERRUN`` is already set. A
dropped position is always damaged first, so it is counted then. The counters count from the last AXI reset and are not cleared by a core reset.

Bus behaviour
-------------

- AW and W are accepted in either order, with any number of cycles between them. One write and
  one read may be outstanding at a time. ``AWREADY``, ``WREADY`` and ``ARREADY`` are high when
  their channel is idle, drop after a handshake, and return in the cycle after the B or R
  handshake.
- The register is written at the end of the cycle after the later of the AW and W handshakes, and
  ``BVALID`` rises in the next cycle. ``RDATA`` is sampled in the cycle after the AR handshake and
  ``RVALID`` rises in the next cycle. Reads have no side effects.
- ``AWADDR[1:0]``, ``ARADDR[1:0]``, ``AWPROT`` and ``ARPROT`` are ignored. A byte lane is written
  only when its ``WSTRB`` bit is 1. Each tap sits in its own byte, and the W1C bits and
  ``COMMIT`` sit in byte 0.
- Responses are OKAY, except SLVERR for an offset from 0x020 to 0xFFC (a write has no effect, a
  read returns 0) and for a commit that is refused. Writes to read-only registers are answered
  OKAY and ignored.
- ``irq`` is a level in the ``s_axi_aclk`` domain. It is the OR of ``STATUS[1:0] &
  IRQ_ENABLE[1:0]`` through one register, so it follows a change of either one cycle later.

Committing targets
------------------

Software writes both staging registers and then writes 1 to ``TARGET_COMMIT``. The commit copies
both readers' taps, as they are in that cycle, into a holding register and sends them to the core.
Staging writes after the commit do not change the set in flight. A commit is refused with SLVERR,
and has no effect, while ``COMMIT_PENDING`` or ``CORE_RESET`` is 1. Software polls
``COMMIT_PENDING`` before the next commit. We refuse a second commit rather than queue it, because
the holding register still carries the first set and a queue would need a second copy of it.
Both core sets are 0 after a core reset, so software commits a set before the first sector.

The core holds set 0 and set 1 and a pointer to the newer complete one, ``sof_set_select``. The
scheduler samples ``sof_set_select`` once per sector, at the second clk edge after the one that
takes the last pair of the sector's first position (the one that began with ``smp_sof``), and tags
every position of the sector with it. Both detectors use the set named by the tag of the position they process. A commit
is copied into the other set, the idle one, in a single clk cycle, and ``sof_set_select`` then names
it. The copy waits while ``busy_set_mask`` marks the idle set as used by a position still to be
detected, which can last up to the end of the previous sector's turbo pass.

.. list-table:: Core-side signals of the target sets (clk domain)
   :header-rows: 1
   :widths: 22 12 66

   * - Signal
     - Direction
     - Meaning
   * - ``target_taps_0[47:0]``, ``target_taps_1[47:0]``
     - out
     - Set 0 and set 1. Reader 0 in [23:0] and reader 1 in [47:24], each as h0 in the low six
       bits up to h3 in the high six bits. Both are 0 after a core reset.
   * - ``sof_set_select``
     - out
     - The newest complete set, sampled by the scheduler once per sector. 0 after a core reset.
   * - ``busy_set_mask[1:0]``
     - in
     - Bit t is 1 while any position still to be detected carries tag t.
   * - ``overrun_event``, ``overrun_position[14:0]``
     - in
     - One-cycle pulse for each damaged position, with its sector count modulo 256 in
       [14:7] and index in [6:0].
   * - ``discard_event``, ``sector_done``
     - in
     - One-cycle pulses.

The scheduler must raise ``busy_set_mask[t]`` no later than the eighth clk cycle after the cycle in
which it sampled ``sof_set_select`` = t. A copy never goes into the set that the sampling cycle
selects, and two copies are at least 14 clk cycles apart because each needs a full handshake, so
that delay cannot let a copy hit a set in use.

When the idle set is free, the copy follows the commit write by at most 5 clk cycles, and
``COMMIT_PENDING`` reads 0 within 30 ns after the copy.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - A read and a write of the same register
     - A read whose AR handshake is in the same cycle as the later of the write's AW and W
       handshakes, or earlier, returns the old value. A read whose AR handshake is at least one
       cycle later returns the new value, so every read issued after ``BVALID`` does.
   * - A W1C clear of ``OVERRUN`` or ``DISCARD`` in the cycle that a new event is applied
     - The event wins and the bit stays 1. For ``OVERRUN``, ``OVERRUN_POSITION`` takes the new
       event's position.
   * - Commit while ``COMMIT_PENDING`` or ``CORE_RESET`` is 1
     - SLVERR, no effect.
   * - Staging writes while a commit is pending
     - Accepted. They change only the next commit.
   * - Commit while the idle set is busy
     - The set waits in the holding register and ``COMMIT_PENDING`` stays 1 until
       ``busy_set_mask`` releases the idle set.
   * - A copy in the clk cycle in which the scheduler samples ``sof_set_select``
     - The new sector takes the set that was newest before the copy. The next sector takes the
       copied set.
   * - Several commits between two sectors
     - Each lands in the set that is idle at its turn, and the sector takes the newest complete
       one. A commit that waits for a busy set lands after the sector that holds it has been
       detected.
   * - Events of the same kind in close succession
     - Each is counted. They reach ``STATUS`` and the counters within 40 ns of the pulse, in the
       order of arrival.


Clock crossing and resets
=========================

Crossing
--------

``u_regs`` holds only ``s_axi_aclk`` flops and ``u_regs_core`` holds the ``clk`` half of the
crossing. Two four-phase handshakes with held data connect them, one in each direction. Every
request and acknowledge passes a ``sync_2ff`` synchronizer, and the data never does: the sender
changes the data only at a launch, which waits until the previous handshake has returned to idle.

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Signal
     - From
     - Content
   * - ``config_req``, ``config_data[47:0]``
     - AXI half
     - A committed set in the ``target_taps`` packing.
   * - ``config_ack``
     - core half
     - Raised after the copy, so the set stays held until it is complete in the core.
   * - ``status_req``, ``status_data[22:0]``
     - core half
     - Events since the last transfer: overrun flag [22] with the first overrun position [21:7],
       discard flag [6], completed sectors [5:3] and dropped positions [2:0].
   * - ``status_ack``
     - AXI half
     - Raised when the data are captured, after which they are added to the status and counters.
   * - ``axi_reset_n``, ``core_reset_n``
     - each half
     - The synchronized resets, each synchronized again into the other domain.

The core half launches a status transfer whenever an event is waiting and the previous transfer
is idle. Its counts hold up to 7 events of a kind, far more than can arrive during one handshake
while both clocks run. We send events as counts and keep the sticky bits and counters in the AXI
domain, so a W1C clear acts at once and needs no transfer to the core.

Every path between the two domains must be held to 1.0 ns, so that held data settle before the
request leaves its synchronizer.

Resets
------

``rst_n`` and ``s_axi_aresetn`` are active low and asynchronous at the pins. Each is synchronized
in its own domain by a ``sync_2ff`` and then acts synchronously. Each half of the crossing is held
in reset by either synchronized reset, so a reset on one side returns both halves of both
handshakes to idle. The AXI handshake outputs (``AWREADY``, ``WREADY``, ``ARREADY``, ``BVALID``,
``RVALID``) are gated by the synchronized AXI reset, the same signal that resets the logic behind
them, so no transfer is accepted while that logic is in reset. Both clocks must run throughout
either reset.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Own domain
     - Other domain
   * - ``s_axi_aresetn`` alone
     - Every register, ``irq``, the bus state and the AXI half of the crossing return to their
       reset values. A transfer whose handshake is incomplete is dropped without a response. A write
       whose register write falls at the first or second edge after the pin fell is still
       performed, whether or not its response comes. The reset then clears the registers, so of
       such writes only a commit can last, if the core copies it in time.
     - The core half of the crossing is held in reset from 2 or 3 clk cycles after the AXI logic
       enters reset until 2 or 3 clk cycles after it leaves. A commit the core has not copied by
       then is dropped, and one it has copied stays. Target sets and ``sof_set_select`` keep
       their values and sectors run on. Events in that window are not counted.
   * - ``rst_n`` alone
     - The core and both target sets return to reset, and ``sof_set_select`` to 0.
     - ``CORE_RESET`` reads 1 and the AXI half of the crossing is held in reset. Every commit
       made before ``CORE_RESET`` rose is lost, including one still in flight and one answered
       OKAY up to 3 ``s_axi_aclk`` cycles before, so software commits again once ``CORE_RESET``
       reads 0. Registers, counters and ``irq`` keep their values and the bus keeps working.
   * - Both
     - As for each alone.
     - Each half of the crossing stays in reset until the later of the two resets has left it.

Minimum lengths:

- ``s_axi_aresetn`` must be low for at least 8 ``s_axi_aclk`` cycles (16 ns). The AXI logic must
  stay in reset until the core half has seen the reset (up to 3 clk cycles), dropped
  ``status_req`` (1 clk cycle) and that drop has crossed back (up to 3 ``s_axi_aclk`` cycles).
  That is 10 ns, or 6 cycles at the pin, and 8 leaves a margin of two.
- ``rst_n`` must be low for at least 16 clk cycles. The core half must stay in reset until the
  AXI half has seen the reset (up to 3 ``s_axi_aclk`` cycles), dropped ``config_req`` (1 cycle)
  and that drop has crossed back (up to 3 clk cycles). That is 11 ns, or 12 cycles at the pin,
  and 16 leaves a margin of four.
- Together, each reset keeps its own minimum, in any order and with any overlap.

Edges below count rising edges after the pin changes, and each count grows by one when the pin
changes inside the setup window of a synchronizer.

- After ``s_axi_aresetn`` falls, a handshake can still complete at the first and second
  ``s_axi_aclk`` edges. From the second edge on, the handshake outputs are low and ``irq`` falls
  at the third. A master in reset must ignore a response in those two cycles.
- After ``s_axi_aresetn`` rises, the readies are high from the second ``s_axi_aclk`` edge, so the
  first handshake completes at the third edge. Core events are counted from two clk edges after
  that second edge.
- After ``rst_n`` falls, a beat can still be taken at the first and second ``clk`` edges. From the
  second edge on, ``hd_valid`` and ``so_valid`` are low, and ``CORE_RESET`` reads 1 from two
  ``s_axi_aclk`` edges later.
- After ``rst_n`` rises, the core half leaves reset at the second clk edge and counts events from
  that cycle on. ``CORE_RESET`` reads 0, and a commit is accepted, from two ``s_axi_aclk`` edges
  later.

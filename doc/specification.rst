Lawu-JDD specification
======================

Lawu-JDD takes the samples of two read heads that fly over one track, detects
them jointly and decodes a spatially coupled LDPC code with a sliding window.
It is one flat block, ``lawu_jdd``, built on ASAP7 for a 1.0 GHz core clock.
A coupling position of 512 code bits arrives every 256 cycles, so the block
sustains 2 code bits per cycle, which is the channel's 2.0 Gb/s at half rate.
The SoC holds two copies, one per actuator.

This note fixes the code, the arithmetic, the slot timetable, the memories and
the sizes. The ports and registers are in the interface note. The reference
model in ``model/`` follows this note event for event, and the RTL must match
it bit for bit on both output streams.

Code
----

Structure
~~~~~~~~~

We use a rate-7/8 spatially coupled quasi-cyclic code with circulant size
Z = 32 and coupling memory one.

* A position holds 16 column blocks (CB) of 32 bits, 512 bits in all. Bit
  ``32*j + i`` of a position is bit ``i`` of CB ``j``.
* Each position owns two layers of 32 checks, called ``a`` and ``b``. The
  layers of position ``q`` touch CBs of positions ``q`` and ``q+1`` only.
* Every CB of position ``q`` has one edge in ``a(q)``, one in ``b(q)``, and one
  in a layer of ``q-1``: even CBs in ``a(q-1)``, odd CBs in ``b(q-1)``. The
  column degree is therefore 3 and the row degree 24.
* A sector is 75 positions, numbered 0 to 74 by their index in the sector.
  No layer touches two sectors. The edges of ``a(74)`` and ``b(74)`` that
  would reach position 75 are absent.

Base matrix
~~~~~~~~~~~

An edge with shift ``s`` joins check ``i`` of the layer to bit ``(i + s) mod 32``
of the CB. A layer reads its 24 CBs in the order of the table below, one a
cycle. The order is chosen so that a CB written back by one layer is read by
the next layer no earlier than the cycle after its write-back (see Slot
timetable), which gives a sweep without hazard bubbles.

.. table:: Edges of layer ``a(q)``, in read order

   ====  ========  =====  =====
   edge  position  CB     shift
   ====  ========  =====  =====
   0     q         0      15
   1     q         2      29
   2     q         4      2
   3     q         6      3
   4     q         8      30
   5     q         10     21
   6     q         12     5
   7     q         14     4
   8     q         1      1
   9     q         3      12
   10    q         5      18
   11    q         7      23
   12    q         9      14
   13    q         11     16
   14    q         13     17
   15    q         15     16
   16    q+1       0      0
   17    q+1       2      10
   18    q+1       4      13
   19    q+1       6      23
   20    q+1       8      12
   21    q+1       10     17
   22    q+1       12     29
   23    q+1       14     10
   ====  ========  =====  =====

.. table:: Edges of layer ``b(q)``, in read order

   ====  ========  =====  =====
   edge  position  CB     shift
   ====  ========  =====  =====
   0     q+1       1      19
   1     q+1       3      7
   2     q+1       5      17
   3     q+1       7      4
   4     q+1       9      21
   5     q+1       11     24
   6     q+1       13     19
   7     q+1       15     31
   8     q         0      0
   9     q         2      30
   10    q         4      25
   11    q         6      5
   12    q         8      5
   13    q         10     13
   14    q         12     1
   15    q         14     19
   16    q         1      30
   17    q         3      26
   18    q         5      6
   19    q         7      18
   20    q         9      27
   21    q         11     28
   22    q         13     10
   23    q         15     14
   ====  ========  =====  =====

The shifts were chosen by a seeded search that rejects 4-cycles between any
two of four consecutive layers, and that keeps the termination system at its
largest possible rank (126, see below). The model checks both properties.

Encoding and termination
~~~~~~~~~~~~~~~~~~~~~~~~

The code is systematic and is encoded position by position.

* In position ``q`` of 1 to 73, CB0 to CB13 carry 448 information bits. CB14
  is solved from the checks of ``a(q-1)`` and CB15 from those of ``b(q-1)``.
  Each is the only unknown of its layer and enters through one circulant, so
  the solution is a rotation of the layer's syndrome.
* Position 0 has no layers before it, so all 16 of its CBs carry information,
  512 bits.
* In position 74, CB0 to CB11 carry 384 information bits. CB12 to CB15 are
  solved together from the 128 checks of ``a(73)``, ``b(73)``, ``a(74)`` and
  ``b(74)``. These checks have two dependent rows in any base matrix of this
  shape, so the system has rank 126. Its two free bits are set to zero, taking
  the free variables of a Gaussian elimination in column order.

The information bits total 512 + 73 x 448 + 384 = 33,600, which is the
75 x 448 of a rate-7/8 sector. The 32,768 user bits fill them in order,
starting at bit 0 of position 0, and the last 832 are zero.

Channel
-------

Each code bit ``b`` is written as ``x = 1 - 2b`` (bit 0 is +1). Each reader
``r`` sees the bits through its own four-tap target ``h[r][0..3]``:

``y[r][n] = h[r][0]*x[n] + h[r][1]*x[n-1] + h[r][2]*x[n-2] + h[r][3]*x[n-3] + noise``

Samples are 6-bit two's complement (-32 to 31). Bits before position 0 of a
sector count as +1 in the target. Taps are 6-bit two's complement as well.
One cycle carries bits ``2k`` and ``2k+1`` of a position, as two samples per
reader: ``smp_r0[5:0]`` is reader 0's sample of bit ``2k``, ``smp_r0[11:6]``
that of bit ``2k+1``, and ``smp_r1`` likewise for reader 1.

The model's channel draws Gaussian noise from a seeded generator, rounds to the
nearest integer and clips to the sample range. It is a test-vector source only;
the decoder's results do not depend on how the samples were made.

Detector
--------

Both detectors run the same radix-4 max-log-MAP algorithm. The first-pass
detector sees no prior. The turbo detector sees a prior taken from the
decoder.

Trellis
~~~~~~~

A trellis step ``k`` takes two bits, ``b[2k]`` and ``b[2k+1]``, so a position is
256 steps. The state before step ``k`` is ``(b[2k-1], b[2k-2], b[2k-3])``,
coded as ``state = 4*b[2k-1] + 2*b[2k-2] + b[2k-3]``. Each state has four
successors, one per value of the two new bits. All metrics are costs: smaller
is better.

Branch metric
~~~~~~~~~~~~~

For a branch, each reader's two expected samples follow from the state and the
two new bits through the target. With ``d`` the sample minus its expected
value, each sample gives an error term ``q = min(|d|, 31) >> 1``, from 0 to 15.

* channel term: ``c = q0[0] + q0[1] + q1[0] + q1[1]``, a sum over both readers
  and both bits of the step, from 0 to 60;
* prior term (turbo detector only): for each of the two bits, ``|p|`` when the
  branch's bit disagrees with the sign of the prior ``p`` (bit 1 when ``p < 0``,
  bit 0 when ``p >= 0``), else 0;
* branch metric: ``g = min(c + prior term, 42)``, 6 bits.

The expected value of a sample uses the target set named by the position's
tag (Sector edges and configuration).

We use the absolute error rather than the squared error because it needs no
squares and leaves 4-bit terms, which takes between a fifth and a quarter of
the cells out of each detector. At this scale a right branch averages about 10
at a noise sigma of 7. With the targets (14, 10, 3, 1) and (12, 11, 4, 2), a
wrong first bit puts a branch at 47 before noise, so the clip acts mostly on
wrong branches. In the model, full sectors with these targets decode without
residual errors up to a sigma of 7.5, where the squared error scaled by 1/16
left residual errors from a sigma of 7 on.

Recursions
~~~~~~~~~~

State metrics are 8-bit and wrap modulo 256.

* Forward: ``A[k+1](s') = min over predecessors s of A[k](s) + g``, computed
  modulo 256. Two metrics are compared by the sign bit of their 8-bit
  difference. On a tie the predecessor with the smaller state number wins.
* Backward: ``B[k](s) = min over successors s' of B[k+1](s') + g`` in the same
  way.
* Spread bound: any state at step ``k+2`` is reached from any state at step
  ``k`` in two steps, so the spread of the eight metrics never exceeds twice
  the largest branch metric, 2 x 42 = 84. The four candidates of one compare
  then differ by at most 84 + 42 = 126, which is below 128, so every modulo
  comparison is exact. The model and an RTL assertion check the spread on
  every step. A clip of 63 would let candidates differ by up to 189, and the
  model saw wrong winners at a noise sigma of 4.

Windows
~~~~~~~

A position is cut into eight windows of 32 steps. The forward recursion runs
over the whole sector without a break. For window ``w`` (steps ``32w`` to
``32w+31``), the backward recursion starts at step ``32w+32`` from the metric
that a warm-up recursion reaches:

* The warm-up starts from all zeros at step ``32w+64`` and runs backward over
  the 32 steps of the next window, using the channel term alone (no prior).
* For the last window of a position, the next window is the first window of
  the next position of the same sector. When that position is not there (the
  position is the sector's last, the sector was cut short, or the next
  position belongs to another sector), the backward recursion of the last
  window starts from all zeros, with no warm-up.
* At ``smp_sof`` the forward recursion starts from all zeros.

Output LLRs
~~~~~~~~~~~

For each step the detector forms, from ``A[k]``, ``g`` and ``B[k+1]``, the sum
``m = (A[k](s) - A[k](0)) + g + (B[k+1](s') - B[k+1](0))`` for every branch, with
each difference taken as a signed 8-bit number, so ``m`` fits 10 bits signed.
For each of the two bits, ``L = (min of m over branches with bit 1) - (min of m
over branches with bit 0)``. A positive ``L`` favours bit 0.

* First pass: the channel LLR is ``e = clip(L, -31, 31)``, 6 bits.
* Turbo pass: with prior ``p``, the extrinsic is ``e2 = clip(L - p, -31, 31)``.

Decoder
-------

Arithmetic
~~~~~~~~~~

* APP values are 7-bit and saturate at -63 and +63.
* A position's APP values start as its first-pass channel LLRs, sign-extended.
* A layer reads each of its 24 CBs and forms ``Q = sat7(APP - R_old)`` for
  every edge. Each edge's magnitude is ``m = min(|Q|, 15)``. The layer keeps the
  smallest and second smallest ``m`` (in 6-bit fields), the edge index of the
  smallest (5 bits, the first one on a tie), and the 24 signs (sign is 1 for a
  negative ``Q``).
* The magnitude limit keeps ``|R|`` at 14 or less, so a saturated APP still
  gives ``|Q|`` of at least 49. Without it a message can reach 62 against an
  APP that saturates at 63, the next ``Q`` loses the check's information, and
  the model decodes a noiseless sector with whole positions inverted.
* The new message of an edge is ``R = s * max(m - 1, 0)``, where ``m`` is the
  second smallest magnitude for the edge of the smallest and the smallest for
  every other edge, and ``s`` is the product of the other 23 signs. The offset
  is one LSB.
* Write-back: ``APP = sat7(Q + R_new)``.
* A check message is stored compressed as 41 bits: two 6-bit magnitudes, a
  5-bit index and 24 signs. The old message of a layer that runs for the first
  time on its position is zero on every edge.
* An absent edge (``q+1`` empty, in another sector, or ``q`` the last position
  of its sector) reads the constant +63 and is never written back. This is
  exactly a known zero bit.

Window and sweep
~~~~~~~~~~~~~~~~

The window holds five positions. Each slot runs one sweep of their ten layers,
oldest first, so every position sees its layers five times before it leaves.
A layer whose position is empty is skipped. The turbo detector re-detects each
position once, two slots after its first pass, and its result is merged into
the APP values two slots later.

Turbo prior and merge
~~~~~~~~~~~~~~~~~~~~~

* Snapshot: in the slot where a position ``p`` is ``P-2``, the APP values of
  all 16 of its CBs are copied before any layer of that slot touches them. The
  prior of each bit is ``sat6(snapshot - e)``, where ``e`` is the first-pass
  channel LLR. Here and below ``sat6`` clips to -31 to 31.
* The turbo detector produces ``e2`` for every bit, and the update
  ``u = e2 - e`` (7 bits, -62 to 62) is stored.
* Merge: in the slot where ``p`` is ``P-4``, before any layer of that slot
  touches ``p``, every APP value of ``p`` becomes ``sat7(APP + u)``.

The turbo detector's forward recursion continues from its own run on the
previous position when that position is of the same sector, and starts from
all zeros otherwise.

Slot timetable
--------------

Slots
~~~~~

A slot is 256 cycles. A slot starts in the cycle after the last sample pair of
a position is taken, and that position is called ``P`` for the slot. When no
position is arriving and the window still holds positions, a flush slot with
no ``P`` starts 256 cycles after the previous slot started. A flush slot never
starts in a cycle in which a sample pair is taken, nor while a position is
partly received. Slots therefore start at least 256 cycles apart, and the next
sector's first position always completes after a flush slot ends.

The entries of a slot are named by their age: ``P-1`` is the entry that was
``P`` one slot earlier, and so on. An entry is empty after a flush slot.

.. table:: What happens to each entry in slot ``s``

   ==========  ==================================================================
   entry       work in the slot
   ==========  ==================================================================
   P+1         its samples arrive and are written to the ingest ring
   P           the first-pass detector runs on it
   P-1         its first-pass channel LLRs are written; layers of P-2 touch it
   P-2 .. P-6  window: ten layers, oldest first; P-2 is snapshot for the turbo
               detector, which runs on it in this slot
   P-4         its turbo update is merged, before layer 2
   P-6         leaves the window after its own layers and is streamed out
   ==========  ==================================================================

Event order
~~~~~~~~~~~

The model applies the work of slot ``s`` in this order, and the RTL must give
the same results:

1. The first-pass channel LLRs of ``P-1`` become its APP values.
2. Merge of ``P-4``.
3. Snapshot of ``P-2``.
4. Layers ``a(P-6)``, ``b(P-6)``, ``a(P-5)``, ... ``b(P-2)``.
5. Turbo detection of ``P-2``, whose update waits for step 2 two slots later.
6. Output of ``P-6``.

Cycle timetable
~~~~~~~~~~~~~~~

Cycle ``c`` counts from 0 at the start of the slot. The RTL keeps this
timetable for every kind of slot: sector start, middle, end and flush differ
only in which layers are skipped and which edges are absent.

.. table:: Layer timetable

   =====================================  =======================================
   event                                  cycle
   =====================================  =======================================
   layer ``l`` (0 to 9), read of edge k   ``24*l + k``
   write-back of edge k                   ``24*l + 31 + k``, readable one cycle later
   merges of ``P-4``                      0 to 47
   snapshot of ``P-2``                    246 of the slot before, to 47
   first-pass writes of ``P-1``           done by 160
   turbo update of ``P-2``                done by cycle 224 of the next slot
   output reads of ``P-6``                from 79, lowest bank priority
   =====================================  =======================================

The snapshot starts before its slot because the scheduler can reach every CB
of ``P-2`` once the last write-back of the slot before has landed (cycle 246
for the even CBs, 254 for the odd ones). Started at cycle 0, it would finish as
late as cycle 64 in slots that follow a drain-heavy one.

Bank ports go, in each cycle, to the layer read, then the W0 and W1
write-throughs, the drains, first-pass writes, turbo update writes, prior
reads, merge reads, the snapshot and, last, the output reads.

A request that loses its bank, to a request above it or to a drain
reservation, still keeps that bank from the requests below it in that cycle,
which costs them at most a cycle. A dirty entry reserves its bank against the
first-pass writes and every request below them until its drain is done. A
merge reads the turbo update of a CB and then its APP value, in the same
bank, and holds one update at a time, so the update read of the next CB is
granted only together with the APP read of the CB before (the APP read ranks
above it). Since functional ECO 1, an update read that waits for
that APP read keeps no bank. Before, it kept its bank for as long as the APP
read waited, and in a slot that starts one or two cycles late (a sector after 257
or 258 idle cycles) it held the snapshot's write for up to seven cycles, so
the snapshot of ``P-2`` ended in cycle 49 (run r11). A snapshot read that
waits for its write buffer still keeps its bank from the output reads below
it, which have until the end of the slot. The snapshot's written flags are complete by cycle 49,
and the turbo detector's first prior read of ``P-2`` waits for the flag of
its CB.

With the CB order of the base matrix every layer reads a CB that the previous
layer writes back exactly in the cycle after the write-back, or later. No
hazard bubble is needed when the register file holds every dirty entry. The
model counts, for each ``APP_RF_DEPTH`` from 6 to 12, the register file's
occupancy, the idle drain cycles and the static bubbles that a smaller depth
would need. The sweep ends by cycle 240 plus those bubbles, and a slot that
needs more than 256 cycles is a design error.

Bubbles
~~~~~~~

A bubble delays a layer's first read. A layer's 24 reads are always back to
back, and the lanes, the Q delay line, W0 and the drains never stop. A
scoreboard holds every CB that has been read and not yet written back, by the
current layer and the next, and by a merge in progress. Bubbles come from the
base matrix and ``APP_RF_DEPTH`` alone, so the timetable is static and no stall
depends on data or backpressure.

Memories
--------

.. table:: Memories

   ============  ====================  ==========================================
   instance      macro                 contents
   ============  ====================  ==========================================
   u_ingest      2 x fakeram_256x64    per reader, a ring of four positions of
                                       64 words, 8 samples a word
   u_det_first,  fakeregfile_64x64     forward metrics of two windows, 8 states
   u_det_turbo   each                  x 8 bits a word
   u_ext_mem     fakeram_256x128       first-pass channel LLRs of eight
                                       positions, 16 LLRs of 8 bits a word
   u_chk_mem     fakeram_256x128       check messages, three 41-bit checks a
                                       word, 11 words a layer
   u_bank0..3    4 x fakeram7_64x256   APP ring and turbo staging ring
   ============  ====================  ==========================================

* Ingest: word ``w`` of position ring slot ``r`` (``r = position number mod 4``)
  sits at address ``64*r + w`` and holds the reader's samples of cycles
  ``4w`` to ``4w+3``, sample ``n`` of the word in bits ``[8n+5:8n]``.
* APP banks: CB ``j`` of the entry in ring slot ``r`` (``r`` = slot number mod 8)
  lives in bank ``j mod 4`` at address ``4*r + j/4``. The upper half of each
  bank (addresses 32 to 63) holds, at the same offsets, the turbo snapshot and
  then the turbo update of that entry. A word is 32 values of 7 bits, bit ``i``
  of the CB in bits ``[7i+6:7i]``.
* Extrinsic memory: CB ``j`` of ring slot ``r`` is at addresses ``32*r + 2*j``
  and ``32*r + 2*j + 1``, the low 16 bits first.
* Check memory: layer ``x`` (0 for ``a``, 1 for ``b``) of ring slot ``r`` starts
  at address ``11*(2*r + x)``, checks ``3w`` to ``3w+2`` in word ``w``.

Register file
~~~~~~~~~~~~~

The APP register file sits beside the lanes and holds ``APP_RF_DEPTH`` entries
(6 to 12) of one CB each, with a tag (ring slot and CB), a valid bit and a
dirty bit.

.. table:: Register file ports

   ====  =================================================================
   port  use
   ====  =================================================================
   W0    lane write-back after the inverse rotator
   W1    turbo merge result
   R0    layer operand, chosen over the bank read when its tag matches
   R1    drain of a dirty entry to its bank
   R2    snapshot and merge operand, and a second drain when idle
   ====  =================================================================

* A W0 or W1 write also goes to its bank in the same cycle when that bank's
  port is free, and the entry stays as a clean copy. Otherwise it stays dirty
  until R1, or R2 when idle, drains it.
* Every APP read checks the tags first. A write is readable on every read
  port in the next cycle.
* First-pass writes go straight to the banks. The start of first-pass writing
  into a ring slot invalidates every entry tagged with that ring slot, so no
  stale copy of an older entry can serve a later read.
* A clean entry is replaced before a dirty one, the oldest first.
* Assertions check that the register file never overflows and that no read
  meets a CB in flight.

.. list-table:: Register file after routing (run r10; slack in ps, timed one corner at a time on sign-off's parasitics)
   :header-rows: 1

   * - Port
     - Setup at SS
     - Hold at SS
     - Hold at FF
   * - W0
     - +55.1
     - +72.6
     - +23.8
   * - W1
     - +55.1
     - +78.6
     - +14.2
   * - R0
     - +37.9
     - +105.0
     - +49.4
   * - R1
     - +16.3
     - +194.4
     - +102.7
   * - R2
     - +16.3
     - +75.9
     - +33.1
   * - R1 and R2 drains
     - +10.0
     - +83.6
     - +26.8

The register file's own region holds 3,834 cells of 782 um2, of which scan
flops are 67% of the area and the write multiplexers 21%. The region spans
(133.52, 25.17) to (138.62, 272.37) um and the lanes' region (98.43, 2.16) to
(133.52, 295.38) um, so the lanes abut the register file's west edge over
247.2 um. A pin counts for a port when its register lies in that port's
fan-in or fan-out cone in the RTL; W0 and W1 share 465 of their input
registers, so their rows may include each other's paths.

Output streams
--------------

Each entry that leaves the window is streamed out in full, unless its sector
is dropped (interface note, section Output streams): 8 beats of 64 hard
decisions and 32 beats of 16 soft values. Beat ``k`` of the hard-decision
stream holds bits ``64k`` to ``64k+63`` of the position, bit ``i`` in
``hd_data[i]``, with 1 for a negative APP. Beat ``k`` of the soft stream holds
the APP values of bits ``16k`` to ``16k+15`` clipped to -32 to 31, value ``i``
in ``so_data[6i+5:6i]``.

* ``hd_first`` and ``so_first`` mark the first beat of a sector, ``hd_last``
  and ``so_last`` its last beat. A sector's last position is position 74, or
  the last position received before a cut.
* Both streams are read from the same CB reads and stall together. The number
  of soft beats taken stays between 2 below and 11 above four times the number
  of hard-decision beats taken.
* Overrun: the output can fall up to two slots behind. A position whose ring
  slot is overwritten by the first pass before it has been sent is still sent
  in full, unless its sector is dropped, with zeros from the CB that section
  Sector edges and configuration gives, and with its markers in place. A sticky flag keeps the number of the first damaged
  position (its sector count modulo 256 and its index).

Sector edges and configuration
------------------------------

* At ``smp_sof`` both detectors start from zero metrics, and a partial position
  still being received is discarded and flagged. The new sector's framing
  starts with that sample pair.
* A position left partial by 256 cycles of ``smp_valid`` low is discarded and
  flagged.
* Each position carries its sector count, its index in the sector and a
  one-bit tag that names its target set.
* The core holds two target sets. A commit from the register block fills the
  idle set once no position still to be detected carries its tag, and a
  sector takes the newest complete set when its first position completes.
* Overrun fill. A position is damaged when the first first-pass write of the
  position that takes over its ring slot lands before the output has read all
  of its CBs. That write, of CB 0, lands in cycle 94 of the slot in which the
  new position is ``P``. The output reads a position's CBs in order. Every CB
  read before that cycle is sent with its data. The CB read in that cycle or
  later, and every CB after it, is sent as zeros, because a read in the cycle
  of the write can already return the new CB. A position not yet read then is
  all zeros, and one read in full before the write is whole and not counted.

Clocks and resets
-----------------

.. table:: Clocks

   ========  ============  =======  ======================================
   clock     port          period   domain
   ========  ============  =======  ======================================
   core      clk           1.0 ns   everything but the AXI4-Lite slave
   AXI       s_axi_aclk    2.0 ns   u_regs only, asynchronous to clk
   ========  ============  =======  ======================================

Both resets are active low and asynchronous at the pin. Each is synchronised
in its own domain by ``sync_2ff`` and then acts synchronously, since ASAP7's
scan flops have no reset pin. Datapath flops have no reset. Every handshake
output is gated by its own domain's synchronised reset, which is the signal
that resets the logic behind it. The register and crossing behaviour of each
reset is in the interface note.

Floorplan
---------

The die is a rectangle 1.6 times as tall as it is wide, at most 55,700 um2.
Its core is sized so that the synthesised standard cells and the macros fill
52% of it, and a 2.16 um margin lies between core and die edge. The die width
W is the root of (W - 4.32)(1.6 W - 4.32) = core area, and the core is then
snapped to the site width (0.054 um) and the row height (0.27 um).

.. table:: Outline, from run r10

   ==============================  ==================
   item                            value
   ==============================  ==================
   standard-cell area (synthesis)  16,817 um2
   macro area (ten macros)         10,906 um2
   core area at 52%                53,314 um2
   core, snapped                   181.71 x 293.22 um
   die                             186.03 x 297.54 um
   die area                        55,351 um2
   die aspect                      1.5994:1
   ==============================  ==================

The macros are placed from the data flow:

* The four APP banks stand in a column on the east edge, flush with the core,
  with their pins facing west and 20 um between banks. Each bank has a pin on
  every M4 track of its west edge, so the gaps let nets also come in from
  above and below (run r06). Each CB bus of 224 bits runs only between the
  banks, the register file and the lanes, so those three sit side by side.
* The register file's region lies against the banks' pin edge, 12 um away so
  that the banks' hold buffers and the nets into the pins have room, over the
  height of the bank column.
  The lanes' region abuts it on the west and runs the full core height.
* The check memory stands west of the lane band, mirrored so that its pins
  face east into it. The extrinsic memory stands below it in the same column,
  between the detectors that write and read it.
* The west band holds both detectors with their forward-metric macros and the
  two ingest macros, 4 um in from the west edge so that the sample pins reach
  their logic. Only two LLRs a cycle from each detector, two priors a cycle
  and the output beats cross from this band to the lanes.

Each region's width follows its unit's synthesised cell area at a density of
50%. Every macro keeps a 2 um halo and 12 um free of other macros beside its
pin edge.

Power
~~~~~

M1 and M2 carry the rails. M5 (0.12 um) and M6 (0.288 um) straps run over the
core every 2.7 um and cross the SRAMs' M4 supply pins. M7 (0.544 um every
5.4 um), M8 and M9 (2.0 um every 10.8 um) form a mesh whose M8 and M9 straps
are the block's supply pins. The via arrays between M6 and M9 use widened cut
pitches so that they keep the cut spacing.

The first grid (M5 and M6 every 5.4 um, M7 every 10.8 um, 1.6 um M8 and M9
straps every 21.6 um) dropped 9.9% on VDD at the workload's 116 mW (run r07),
with the drop spread over the whole stack. The pitches were halved and the
top straps widened to the generator's limit of 2 um (run r08).

Supply feed
~~~~~~~~~~~

The block takes both supplies from the SoC's flip-chip micro-bumps, which land
on its M9 straps. We model them as a checkerboard of VDD and VSS bumps at a
40 um pitch, each with a 16 um square pad. A bump site is moved in x onto the
centre line of the nearest M9 strap of its net, and its pad then feeds the net
at points 4 um apart along every strap of the net under it, as a pad lies on
the straps over its whole width rather than at one point. The die holds 20
bumps of each net. Bumps beyond our edge that feed the SoC mesh are left out,
so the figure errs on the safe side.

The sources in the sign-off configuration are written by
``scripts/feed_points.py`` from the power-grid DEF (its command line heads the
list), and must be written again whenever the die or the strap offsets
change. The script's check mode rejects a list whose points have left their
straps.

The static drop on each rail must stay within 3% of the 0.7 V typical supply
(21 mV), at the average power of the workload run between 2,000 and
38,400 ns, while both sectors stream through every unit, with 2.5 mW for
each SRAM.

Clocking
~~~~~~~~

``clk`` and ``s_axi_aclk`` enter on the north edge. Their trees are built from
BUFx12 on M4 to M7. From the clock tree on, wires are estimated from the
extraction rules and cut resistances that the repair on routed wires and
sign-off use; on the platform's wire values the lanes' load words ended about
50 ps ahead of the rest of the tree once routed, and global route added 2,852
hold buffers to those of the clock-tree stage, against 1,789 on the rules (run
r17). Placement puts
each clock gate beside its enable logic, often at one end of the column that
its registers span, so before the tree is built every gate with more than
100 registers is copied, one copy in the middle of each compact group of up
to 100 of them (each of the Q delay line's four lines of 1,380 flops hangs on
16 gates). A copy of 32 registers or more whose registers span more than 50 um
(half perimeter) is halved again: the copies of the lanes' load words held
both the earliest and the latest ``clk`` pins of the block (run r19). The tree
builder may copy gates further. Without the copies the gated branches of the
lanes and the register file ended 40 to 90 ps after the rest of the tree
(release 1.1), and most hold buffers sat between them (run r14).

The SRAM clock pins are taken off before the tree is built, or the macros get
a tree of their own that clocks them well ahead of the flops that feed them.
Each pin then gets a BUFx12 of its own, fed from the net that feeds the leaf
buffer of the nearest flop that shared its clock net, so the macro is clocked
with those flops. Where that flop hangs straight on a clock gate (the
detectors' metric memories), the pin gets a copy of the gate instead: a buffer
behind the gate clocked those two macros 40 to 60 ps after the other eight and
gave the tree its latest arrival (run r16). An SRAM clock pin loads 25 fF (a register file has two),
which on a flop leaf slowed its edges to 80 ps at TT (run r08) against the
60 ps limit at register clock pins.

The tree is built for 80 ps of skew, of which the builder keeps about 30 ps
for routing. With the gate copies the built tree has 51 ps at the clock-tree
stage, against 78 ps without them; a limit of 40 ps changes nothing (run
r14). The figures of the release run are in the README.

Scan
~~~~

There are 16 chains, stitched by location after the first global placement
with their ports on the south edge: chain 15 holds the 274 flops of
``s_axi_aclk`` and chains 0 to 14 the rest, about 1,950 each. Once the tree is
built, each chain keeps its flops but takes them leaf by leaf, so that
neighbours in a chain share a clock leaf and need no hold buffers between
them, and the leaves from the latest clock arrival to the earliest in steps of
10 ps, so that a link between leaves launches no earlier than it captures
(1,341 hold buffers on such links in run r16, 915 in run r17). No chain ends on a synchroniser's first stage. ``scan_en`` reaches every
scan flop and every clock gate's test enable through a buffer tree, and each
scan port has a buffer beside its pin. Every link inverts, since the scan flop
has only an inverted output.

Size
----

The plan estimated about 56,000 logic cells and 58,000 placed, against a
size estimate of about 50,000 placed cells in the statement of work. The first synthesis (run r01) gave
121,494 cells, of which the two detectors were 63,000. The branch metric was
then changed to 4-bit absolute errors (run r02), and the register-file depth
was set to 6, the smallest allowed, because the model's study shows that
depth changes no bubble and the design is above 50,000 at any depth.

The corrected planned size, from run r04, is 107,452 synthesised cells and
119,099 placed cells, taps aside. By unit: detectors 22,838 and 25,940, lanes
25,728, scheduler 15,867, register file 3,275, output stage 3,030, APP bank
write-data selectors 5,859, top-level operand multiplexers 2,631, and the
rest 2,284. ASAP7's scan flops have an inverting output only, and registers
keep their polarity for the equivalence proof, so 31,212 of the placed cells
(a quarter) are inverters, most of them behind flops. Synthesis stores a
register inverted only under its free register policy, and sign-off's RTL
check does not prove such a netlist (run r14), so the polarity stays. No unit
is padded or cut to meet the statement of work's size estimate.

RTL freeze
----------

The RTL is frozen at commit ``598c974``, the last RTL change (one clock gate
for the Q delay line, called for by the hold repair of run r05). Runs r06 to
r08 took it to a routed block without a further change. From here on, an RTL
change needs a reason from a report, a review or a failing test, and is
recorded with that reason in its commit and in the run that follows it.

Functional ECO 1 was the first change since the freeze. Release 1.1 carried
it as a patch that the build applied to a copy of the RTL and copied into
release 1.0's routed database; from release 2.0 on it is part of the RTL. It
changes one rule of the bank arbiter (section Cycle timetable). Its reason is
the turbo feeder's assertion that the snapshot of ``P-2`` ends by cycle 47,
which failed on a legal input, and its run is r11.

For release 2.0 the registers that the power report of release 1.1 shows
clocked in every cycle while they hold their value got clock gates: the turbo
feeder's write buffers, channel halves and priors, the packers' LLR buffers
and turbo update word, the merge engine's update and W1 words, the sample
windows' captured words and the crossing's two tap sets. Their enables are
the conditions under which each register loaded before, so the function is
unchanged. On the workload they open in 3 to 6% of cycles (25% for the
sample windows, and only at configuration for the tap sets). The reason is
run r14's budget: these groups took 3.3 mW of flops and hold multiplexers.

The Q delay line holds a layer's Q values for the 23 cycles until their
write-back. Up to release 1.1 it was one line of 23 stages that shifted in
every cycle while a word was in flight, and its 5,290 flops took 9.0 mW on the
workload at TT, the most of any one group of registers (sign-off power, run
r13; 9.0 mW again in run r17). For release 2.0 it deals the words out over
four lines of six stages by the phase of the cycle in which they enter (a
free-running two-bit count), and each line shifts only in the cycles of its
own phase, behind a gate of its own. A word still leaves 23 cycles after it
entered, read from its line through a four-way multiplexer. The four lines
hold 5,520 flops, one stage more than the 23 that the delay needs, since 23
is no multiple of four. Run r18 has the trial, and a ring of 23 entries
that was measured and not taken.

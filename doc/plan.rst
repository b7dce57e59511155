===================================
IM2 canceller (im2c): specification
===================================

The im2c block removes transmitter-leakage IM2 from one receive chain of an
FDD LTE/NR transceiver. It squares the transmit envelope, adapts a 128-tap
complex filter once per 128-sample block in the frequency domain
(overlap-save block LMS with 256-point transforms), and subtracts the
replica from the receive samples. It runs at 7.68 Msps on a 90 MHz core
clock and is built flat as one level, ``im2c``, in sky130hd with seven
SRAM macros. Revision 2 holds every SRAM deselected in scan shift in the
RTL and gates the clocks of the SRAM ports and of most register groups
(see *SRAM wrappers (revision 2)* and *Clock gating (revision 2)*).

The ports, registers and packet formats are in *IM2 canceller: interface*.
This document covers the algorithm, the arithmetic, the block schedule,
the units, the memories, the clocks and the floorplan.

Algorithm
=========

A block is 128 new envelope samples. Block ``n`` has a window of 256
envelope samples, the 128 samples of block ``n-1`` followed by the 128 of
block ``n``. Per block we run five 256-point transforms on one shared
engine:

.. list-table::
   :header-rows: 1

   * - Transform
     - Direction
     - Input, natural order
     - Output use
   * - T1
     - forward
     - window ``x_n``
     - ``X_n`` stored, bin power ``P_n`` updated
   * - T2
     - inverse
     - ``W(k) X_n(k)``
     - replica ``y_n`` (points 128 to 255), ``e_n = d_n - y_n``
   * - T3
     - forward
     - 128 zeros, then ``e_n``
     - ``E_n`` stored
   * - T4
     - inverse
     - ``mu_n(k) conj(X_n(k)) E_n(k)``
     - ``phi_n`` (points 0 to 127) stored over ``X_n``
   * - T5
     - forward
     - ``phi_n``, then 128 zeros
     - ``G_n``, and ``W += G_n``

``mu_n(k)`` is the step numerator ``MU0`` divided by the smoothed bin power
``P_n(k)`` plus ``DELTA``. The update from block ``n`` is applied to the
weights before T2 of block ``n+2`` reads them and after T2 of block
``n+1`` has read them, so a block's error first shapes the block after
next, as the requirements fix.

Bin 0 takes its update around the constraint, straight from its own T4
input. Through T4 and T5 the constraint adds a share of every other bin's
update to ``W(0)``. Because ``W(0)`` multiplies ``X(0)``, the envelope
mean, which is about 24 times the other bins, that leak disturbed the DC
term of the replica whenever the envelope spectrum changed.

Transform engine arithmetic
===========================

The engine is a radix-2\ :sup:`2` single-path delay feedback (SDF)
pipeline with decimation in frequency. It takes 256 points in natural
order and delivers them in bit-reversed order: output ``t`` (0 to 255) of
a frame carries bin ``k = bitrev8(t)``. Nothing is reordered inside the
engine. Spectra are stored at the address of their output index, and
every consumer reads them by address, so the order costs nothing except
on the T3 to T4 link (see the schedule).

Samples are 16-bit two's complement, real and imaginary. Every stage
halves, so a forward frame gives ``FFT(x)/256``.

Stages 1 to 8 have spans 128, 64, 32, 16, 8, 4, 2 and 1. For a stage of
span ``S`` the frame splits into groups of ``2S`` consecutive points, and
within each group point ``m`` (``m < S``) pairs with point ``m + S``:

* odd stages (1, 3, 5, 7): ``a' = (a + b) >>> 1`` and ``b' = (a - b) >>> 1``;
* even stages (2, 4, 6, 8): the same, except that in the second half of
  every group of ``4S`` points the partner is first multiplied by ``-j``:
  ``a' = (a - j b) >>> 1`` and ``b' = (a + j b) >>> 1``, computed directly
  on the components (``a.re + b.im``, ``a.im - b.re`` and so on), so no
  negation can overflow.

``>>>`` is an arithmetic shift, that is rounding toward minus infinity.
The halved sum or difference of two 16-bit numbers always fits 16 bits.

After stages 2, 4 and 6 the points are multiplied by twiddle factors.
After stage ``2s`` (s = 1, 2, 3) the frame holds groups of ``M = 256/4^(s-1)``
points (256, 64, 16). Within a group, point ``p`` lies in quarter
``q = p div (M/4)`` at offset ``r = p mod (M/4)`` and is multiplied by
``W_M^(r * bitrev2(q))`` with ``W_M^m = exp(-2 pi j m / M)``. The factor is
read from one table of 256 entries, ``W_256^(m * 256/M)``, with components
``c = round(32767 cos(2 pi m/256))`` and ``s = round(32767 sin(2 pi m/256))``
as 16-bit numbers, so ``W = c - j s``. The product is

* ``re = (z.re c + z.im s + 2^14) >>> 15``
* ``im = (z.im c - z.re s + 2^14) >>> 15``

and each is saturated to 16 bits. Rounding here is half up. Saturation
can only occur for inputs near full scale on both components.

An inverse frame is taken through the same pipeline with the imaginary
part negated on the way in and on the way out, with ``-(-32768)``
saturated to 32767. With the per-stage halving this gives exactly
``IFFT(Z)`` up to rounding, with no further scaling.

Block data path arithmetic
==========================

All fixed-point steps are listed here once. ``sat16`` clamps to
[-32768, 32767], ``sat12`` to [-2048, 2047] and ``usat16`` to [0, 65535].
The named shifts are constants of the design, set in ``im2c_pkg``; the
values below are those chosen with the reference model (see
*Fixed-point choices*).

.. list-table::
   :header-rows: 1

   * - Step
     - Definition
   * - Envelope
     - ``x = min((I*I + Q*Q) >> ENV_SHIFT, 32767)``, real, imaginary 0; ``ENV_SHIFT`` is a register (default 6)
   * - T1 input
     - window point ``i``: the ``i``-th oldest of the last 256 envelope samples; in block 0 after ``rst_n`` or a transmit lane reset, points 0 to 127 are 0
   * - T1 output
     - ``X_n`` at address ``t`` of the block's bank of ``u_tx_spectra``
   * - Bin power
     - ``pw = usat16((X.re^2 + X.im^2) >> PW_SHIFT)``; ``P_n = P_(n-1) + ((pw - P_(n-1)) >>> POWER_SHIFT)``; after a clear, ``P_n = pw``
   * - T2 input
     - ``Z = sat16((W X) >>> WX_SHIFT)``, a full complex product of 16-bit ``W(k)`` and ``X_n(k)``
   * - Error
     - output ``t`` odd carries ``y_n(j)``, ``j = bitrev8(t) - 128``; ``e = sat12(d - y)`` per component
   * - T3 input
     - points 0 to 127 are 0; point ``128 + j`` is ``e_n(j) << E_SHIFT``
   * - Step
     - ``q = P_n + DELTA`` (17 bits, 0 taken as 1); ``b = floor(log2 q)``; ``f`` the six bits below the leading one; ``r = RECIP[f]``; ``m = (MU0 r) >> 15``
   * - T4 input
     - ``C = conj(X_n) E_n`` (32-bit components); ``Cs = sat18(C >>> C_SHIFT)``; ``Z = sat16((Cs m) >>> (M_SHIFT + b))``
   * - T4 output
     - output ``t`` even carries ``phi_n(bitrev8(t))``, stored at address ``bitrev8(t)``
   * - T5 input
     - points 0 to 127 are ``phi_n``; points 128 to 255 are 0
   * - Update
     - ``W(k) = sat16(W(k) + G(k))`` for ``k`` = 1 to 255; ``W(0) = sat16(W(0) + (Z4(0) >>> DC_SHIFT))``, where ``Z4(0)`` is point 0 (bin 0) of the same block's T4 input; after a clear, ``W = 0``

``RECIP[f] = round(2^15 / (1 + (f + 0.5)/64))`` for ``f`` = 0 to 63, so
``1/q`` is close to ``RECIP[f] 2^-(15+b)`` and ``mu = MU0/q`` close to
``m 2^-b``. The exponent ``b`` is applied as the right shift in the T4
input, so no divider is needed.

The weights and the bin power are stored in bit-reversed order too
(address ``t`` holds bin ``bitrev8(t)``), so every per-bin step works on one
address at a time.

Fixed-point choices
-------------------

We chose the shifts and the register defaults with the reference model on
the generated LTE uplink waveform (see *Verification*). At the nominal
transmit level of -12 dBFS RMS and ``ENV_SHIFT`` = 6 the envelope has a
mean near 4,100 and peaks near 22,000, so ``X(0)`` is about 4,100 and the
other bins of ``X`` are about 170 RMS.

* ``PW_SHIFT`` = 10 puts the power of the DC bin near 16,600 (18,800 in the
  highest block), which leaves about 3 dB of transmit level before
  ``usat16`` clips it. The other bins have a power of about 25.
* ``WX_SHIFT`` = 7 puts the weights of the modeled path near 900 RMS and
  1,730 at the peak, about 25 dB below saturation.
* ``C_SHIFT`` = 5 keeps ``Cs`` of the DC bin within 18 bits while the DC
  error is large. It reaches 89,000 at most, in the first blocks.
* ``DC_SHIFT`` = 9 is the gain from ``Z4(0)`` to ``G(0)`` through T4 and T5
  when every other point is zero, since T4 spreads ``Z4(0)/256`` over the
  256 points and T5 sums 128 of them and divides by 256. Bin 0 keeps the
  step it would have had through the constraint, without the leak.
* ``DELTA`` = 16 is close to the power of the bins other than DC, which
  are therefore partly normalized. The DC bin, with a power several hundred
  times larger, is normalized by its own power.
* ``MU0`` = 12288 sets the step of the bins other than DC, roughly
  ``MU0/(25 + DELTA)``, to about 300. The search below did best between
  about 250 and 450. With ``M_SHIFT`` = 0 the 16-bit register leaves a
  factor of five above the default.
* ``POWER_SHIFT`` = 2 smooths the bin power over about four blocks. The
  power then settles within a few blocks after ``rst_n`` and after the
  reload that follows an adaptation reset.

.. list-table::
   :header-rows: 1

   * - Constant
     - Value
   * - ``ENV_SHIFT`` (register default)
     - 6
   * - ``PW_SHIFT``
     - 10
   * - ``WX_SHIFT``
     - 7
   * - ``E_SHIFT``
     - 4
   * - ``C_SHIFT``
     - 5
   * - ``M_SHIFT``
     - 0
   * - ``DC_SHIFT``
     - 9
   * - ``MU0`` (register default)
     - 12288 (0x3000)
   * - ``DELTA`` (register default)
     - 16 (0x0010)
   * - ``POWER_SHIFT`` (register default)
     - 2

The older half of the first window after ``rst_n`` or a transmit lane reset
(window points 0 to 127) reads zeros, so the bin power never starts from
unknown memory. Every run below starts from ``rst_n`` in this way.

We searched ``MU0`` from 10,240 to 32,768, ``DELTA`` from 8 to 64 and
``POWER_SHIFT`` from 1 to 5 on the waveform seed of the vectors and ten
others, with ``RX_LAG`` = 0. Each point was judged by the lowest
suppression over the seeds at block 24, at 24 blocks after an adaptation
reset at block 48, 80 or 112, and by any block below 20 dB after the first
block above it, up to block 160. The defaults sit inside a plateau. Moving
one of them to a neighbor (``MU0`` 10,240 or 14,336, ``DELTA`` 8 or 24,
``POWER_SHIFT`` 1 or 3) keeps every figure above 27 dB with no dip below
20 dB. ``DELTA`` = 32 gives a dip to 19.5 dB and ``MU0`` = 20,480 one to
19.8 dB, and ``POWER_SHIFT`` = 4 or 5 lowers the weakest block between 24
and 160 to 26.3 and 24.9 dB.

With the defaults the model reaches 31.4 dB at block 24 with ``RX_LAG`` = 0
and 31.8 dB with ``RX_LAG`` = 96. Over the seed of the vectors and ten
others, at both offsets, block 24 is at least 31.3 dB. Every run first
reaches 20 dB at block 16 or 17 and stays above it through block 160, and
the weakest block from 24 to 160 is at 28.8 dB. After an adaptation reset
in mid-traffic, at block 48, 64, 80 or 112, the suppression 24 blocks later
is at least 29.4 dB, and 20 dB is reached again within 15 to 17 blocks.

Some limits remain.

* ``Z(0)`` of T2 caps the DC term of the replica at 128 LSB per component
  for any ``WX_SHIFT``, because the T2 input saturates at 16 bits and the
  inverse transform divides by 256. The vectors need 72 and 31 LSB, so a
  path with a DC term about 5 dB stronger cannot be cancelled fully.
* The power of the DC bin clips about 3 dB of transmit level above nominal
  (2.7 dB over the highest block). Beyond that the step of bin 0 is no
  longer normalized.
* Since ``W(0)`` is updated outside the constraint, the weights are no
  longer exactly a 128-tap filter. The unconstrained part of ``W(0)`` adds
  the same multiple of the 256-sample window mean to every replica sample
  of a block. The figures above include this effect.
* In the first 15 to 18 blocks after a clear the T4 input saturates on many
  bins (about 290 of the 510 components outside bin 0 in the first paired
  block) and on bin 0 for up to six blocks, which limits the first steps.
  After convergence it saturates rarely.
* Every run uses the nominal transmit level and the one modeled IM2 path.

Block schedule
==============

The block period of block ``n`` starts in the cycle after the envelope
sample that completes its window is written. Periods last 1,499 to 1,501
cycles in steady traffic, since the transmit samples cross from an
asynchronous clock. Every slot is anchored to its own period start.

Timing terms
------------

We count in core cycles.

* A slot issues one point a cycle for 256 cycles. The sequencer's
  registered issue of point ``i`` of a slot starting at ``s`` is in cycle
  ``s + i`` of the period.
* The source of the slot delivers point ``i`` to the engine input in cycle
  ``s + i + P_IN``, exactly. ``P_IN`` = 11 covers the longest source, T4, whose product operands are registered after the select between ``E`` and ``W``.
* The engine delivers output ``t`` of that frame in cycle
  ``s + P_IN + L_E + t``, exactly. ``L_E`` is the built engine's latency.
  We write ``LAMBDA = P_IN + L_E``.
* A write caused by an engine output is presented to its memory at most
  ``P_W`` = 6 cycles after the output. A read presented at least one cycle
  after a write to the same address returns the new word.

Reading a bit-reversed spectrum in natural order needs the writer to lead
by ``max(bitrev8(i) - i)`` = 225 cycles (at ``i`` = 15). The same bound,
225, holds for ``max(2 bitrev7(j) - j)``, which governs the time-domain
halves of T2 and T4.

Slot table
----------

.. list-table::
   :header-rows: 1

   * - Slot
     - Start in the period
     - Block
   * - T1
     - 0
     - ``n``
   * - T5
     - 256
     - ``n-2``
   * - T4
     - ``LAMBDA + 258``
     - ``n-1``
   * - T2
     - ``max(LAMBDA + 514, 1068 - LAMBDA)``
     - ``n``
   * - T3
     - ``T2 start + LAMBDA + 130``
     - ``n``

Each start follows from one constraint:

* T4 starts after T1's power read-modify-write has finished reading
  ``u_bin_power`` on its read port (``LAMBDA + 256``).
* T2 starts after T4 has finished and after T5's weight read-modify-write
  has finished reading ``u_weights``, so it reads every weight after the
  update of block ``n-2`` (``LAMBDA + 514``). It also starts late enough
  that at an alignment offset of 96 every receive sample of block ``n`` is
  in ``u_rx_align`` before the subtraction reads it. The last sample to
  arrive, relative to when it is needed, is ``j`` = 124:
  ``(124 - 126 + 96) 11.72 - (1 + 2 bitrev7(124))`` = 1,039 cycles, plus 5
  for the crossing and 24 (two samples) for drift after pairing, gives
  ``T2 start + LAMBDA >= 1068``.
* T3 reads ``e_n`` on the read port of ``u_rx_align``, which the
  subtraction uses until ``T2 start + LAMBDA + 256``. T3's first read is
  its point 128, so it starts ``LAMBDA + 130`` after T2. This also meets the
  225-cycle lead that ``e_n`` needs.
* T4 of block ``n`` reads ``E_n``, written in bit-reversed order by T3 of the
  previous period, and T5 of block ``n`` reads ``phi_n``, written by T4 of
  the previous period. Both leads hold with hundreds of cycles to spare.
* T5 of block ``n-2`` writes ``W`` in cycles ``256 + LAMBDA`` to
  ``512 + LAMBDA + P_W``, before T2 of block ``n`` reads each address, since
  ``T2 start - 256 - LAMBDA - P_W - 1 >= 225``.

An adaptation reset acts at frame starts, and a reset in the cycle of a
frame start counts as before it. T2 of the running period, if it has not
started, reads zero weights (its ``W`` operand is forced to zero), and its
block's update is kept. T1 and T5 of the first period that starts after the
reset reload the bin power and clear the weights. The updates of blocks
whose T2 had started are dropped.

The table holds for ``LAMBDA`` from 257 to 298, where T3 still ends by
cycle 1,496. The built engine has ``L_E`` = 277 (one input register, eight
stages of span plus one, three twiddle multipliers of four cycles, one
output register), so ``LAMBDA`` = 288 and the slots start at 0, 256, 546,
802 and 1,220. T3 ends at cycle 1,476, 20 cycles before the earliest next
period start.

Memory ports by slot
--------------------

.. list-table::
   :header-rows: 1

   * - Memory
     - Port 0 (read-write)
     - Port 1 (read)
   * - ``u_env_window``
     - envelope writes, one per sample
     - T1 reads
   * - ``u_tx_spectra``
     - T1 writes ``X_n``, T4 writes ``phi_(n-1)``
     - T5, T4 and T2 reads, in that order
   * - ``u_fft_reorder``
     - T3 writes ``E_n``
     - T4 reads
   * - ``u_weights``
     - T5 writes (read-modify-write)
     - T5 reads, then T2 reads
   * - ``u_bin_power``
     - T1 writes ``P_n`` into half ``n mod 2``
     - T1 reads half ``(n-1) mod 2``, then T4 reads half ``(n-1) mod 2``
   * - ``u_rx_align``
     - receive writes, error writes, release reads
     - subtraction reads of ``d``, T3 reads of ``e``
   * - ``u_fft_delay``
     - engine stage 1 writes
     - engine stage 1 reads

No port takes two accesses in one cycle, and every SRAM wrapper asserts it.

``u_bin_power`` holds the power of two blocks, ``P`` of even blocks in bits
15:0 and of odd blocks in bits 31:16, written with the byte mask. T1 of
block ``n`` reads the older half and writes the other, so T4 of block ``n-1``,
which runs after it in the same period, still reads ``P_(n-1)`` unchanged.
The step ``mu`` is formed in the T4 input path from that power, so no step
is stored.

``u_tx_spectra`` holds ``X`` of two blocks in banks selected by ``n mod 2``.
T4 of block ``n`` writes ``phi_n`` over the first 128 words of block
``n``'s bank, after it has read them. T1 of block ``n+2`` overwrites the bank
only after T5 of block ``n`` has read ``phi_n`` (``LAMBDA`` > 256).

``u_env_window`` holds the last 256 envelope samples. T1 reads point ``i``
in cycle ``i + 5`` of the period and holds each word four cycles, so that
it reaches the engine input at ``P_IN``. Point 0 is the address of the next
block's first sample, which at the seven-slot minimum is written ten cycles
after the window's last sample (cycle 9 at the earliest), so T1 reads it
four cycles ahead. Later points are read further ahead of their new
samples. A transmit lane reset restarts the write address in the half that
T1 reads first and leaves the zeroing of the first window to the next
block, so a T1 under way reads its own window.

Receive path and latency
========================

Receive samples cross into the core clock through an 8-word FIFO. A
sample is stamped with the core cycle in which it leaves the FIFO and
written to ``u_rx_align`` at the address given by its receive count modulo
512. The word holds the sample (bits 23:0, ``I`` in 23:12), a cancelled
bit (24) and the low seven bits of the stamp (31:25).

Pairing
-------

At the first sample of every transmit block the envelope takes a snapshot
of the receive count. At a period start, if pairing is pending and the
block is clean (no lane reset, lag write or receive marker since its first
sample, and at least 256 samples since the transmit lane's reset), the
block's base address becomes that snapshot plus ``RX_LAG``, and pairing
stops being pending. Otherwise a paired block takes the previous base plus
128. Block ``n`` is paired if it got a base address. Receive sample
``base + j`` is then the one paired with envelope sample ``j`` of the block.
The snapshot can be off by one sample, since the two lanes are
asynchronous; once taken, the pairing stays fixed until the next lane
reset, lag write or marker.

Only paired blocks are subtracted, and only paired blocks update the
weights. Samples outside a paired block leave as received.

Constant latency
----------------

Sample ``r`` leaves on the output lane exactly ``D`` core cycles after its
stamp. A release engine follows the stamps as follows.

* At the end of every 128-cycle epoch of the core cycle counter, the
  receive count is pushed into a 32-entry log.
* A delayed counter runs ``D - 8`` cycles behind. When it enters a new
  epoch, one log entry is popped, and every sample below that count may be
  read. Reads go through port 0 of ``u_rx_align`` into a two-word queue,
  each tagged with the parity of its epoch.
* The head of the queue leaves when the delayed time, ``D`` behind, is in
  the head's epoch and its low seven bits equal the stamp.

A sample is therefore read at most 135 cycles, and at least 8, before it
leaves. Error writes take at most every other cycle of port 0, so a
release read waits at most two cycles.

``D`` must cover the slowest error. Receive sample ``j`` of block ``n`` is
stamped at least ``(127 - j) 11.72`` cycles before the period start (offset
0), and its error is written by cycle ``T2 start + LAMBDA + 1 + 2
bitrev7(j) + P_W``. The worst case is ``j`` = 3, with 1,647 cycles. Adding
the 135-cycle read lead, 24 cycles of drift and a few cycles of crossing
gives ``D >= T2 start + LAMBDA + 1822`` = 2,912. We set ``D`` = 2,936 in
``im2c_pkg``, which leaves 24 cycles.

The capture-to-output latency at the pins adds the lane capture and the
FIFO crossing, four or five core cycles, so it is ``D + 4`` or ``D + 5`` =
2,940 or 2,941 cycles, within the requirements' 3,200.

Units
=====

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Contents
   * - ``u_tx_lane``, ``u_rx_lane``
     - ``im2c_lane_in``
     - DDR capture at the pins, assembly of ``I`` and ``Q``, 8-word Gray-pointer FIFO into ``core_clk``
   * - ``u_align``
     - ``im2c_rx_align``
     - receive stamps, ``u_rx_align`` and its port arbitration, pairing, epoch log and release engine
   * - ``u_envelope``
     - ``im2c_envelope``
     - ``I^2 + Q^2``, window memory ``u_env_window``, block count, period start
   * - ``u_fft``
     - ``im2c_fft``
     - slot sequencer, input select, radix-2\ :sup:`2` SDF engine, ``u_fft_delay``
   * - ``u_bin_proc``
     - ``im2c_bin_proc``
     - ``X``, power, weights, ``E`` and ``phi`` storage, the T2, T4 and T5 sources, weight update
   * - ``u_constraint``
     - ``im2c_constraint``
     - subtraction, T3 source, output lane with readback and ``out_fclk``
   * - ``u_config``
     - ``im2c_config``
     - packet decoder, registers, readback requests, soft resets

SRAMs, clock gates and synchronizers sit behind the wrappers
``im2c_sram_256x32``, ``im2c_sram_512x32``, ``im2c_clock_gate`` and
``im2c_sync``.

Sizing
======

The sizing parameter is the transform length, ``LOG2N`` in ``im2c_pkg``,
planned 8 (256 points) and accepted 7 or 8. We count cells at the first
synthesis and keep 8.

* At ``LOG2N`` = 8 the flow's synthesis gives 51,685 cells with
  Booth multipliers and Kogge-Stone carries (38,579 with ripple adders,
  which miss the clock by up to 15 ns, see ``runs/``).
* The five complex multipliers (three twiddle stages, the bin product and
  the power square) and the step path make about half of that, and none of
  them shrinks with the transform length. ``LOG2N`` = 7 would remove one
  radix-2 stage and halve the engine's flop delay lines, some 2,100 flops
  and their selects, which we estimate at 3,000 to 4,000 cells. We have not
  built it, because the RTL and the schedule are written for 256 points.
* Neither setting comes near the 38,000 estimate, and 7 would halve the
  filter span and the block, so the 20 dB target would have to be met in
  24 blocks of 64 samples. We keep 8 and record the excess as a miss of the
  estimate.
* Mapping for delay then raised the count without raising the area. With
  ABC's default script and the period as its target, the critical cones
  were mapped for area up to the whole period and placed timing missed by
  2.4 ns. With the delay mapper at a 5 ns target the netlist has 72,041
  cells for 7% more cell area, and placement repair, the clock trees and
  hold repair bring it to about 85,000 placed cells (runs 08 to 10), above
  the 76,000 that the locked limits name as twice the plan. The sign-off
  size check counts synthesized cells against 1.5 times that figure.

Memories
========

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Contents
   * - ``u_env_window``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - envelope window, 256 samples in bits 15:0
   * - ``u_fft_delay``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - engine stage 1 delay line, 128 words used
   * - ``u_fft_reorder``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - ``E_n`` in bit-reversed order for T4
   * - ``u_tx_spectra``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - ``X`` of two blocks, ``phi`` over the older
   * - ``u_weights``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - ``W(k)``, 16-bit ``I`` and ``Q``
   * - ``u_bin_power``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - ``P`` of even and odd blocks
   * - ``u_rx_align``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - receive samples, overwritten in place by their errors

Read data leaves the macro after the falling edge and is registered in the
wrapper on the next rising edge, so every read has half a period and a
read presented in cycle ``c`` gives its word in cycle ``c + 2``.

Clocks, modes and resets
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period (ns)
     - Setup and hold uncertainty (ns)
   * - ``core_clk``
     - ``core_clk``
     - 11.111
     - 0.33, 0.05
   * - ``tx_fclk``
     - ``tx_fclk``
     - 16.276, both edges
     - 0.5, 0.05
   * - ``rx_fclk``
     - ``rx_fclk``
     - 16.276, both edges
     - 0.5, 0.05
   * - ``out_fclk``
     - ``out_fclk``, generated from ``core_clk``
     - 11.111
     - 0.5, 0.05

The modes are ``func`` and ``shift``. In ``shift`` the tester drives all
three clock ports from one 25 MHz scan clock. ``scan_en`` is held at 0 in
``func``, ``test_mode`` is 0 in ``func`` and 1 in ``shift``. There are eight
scan chains, 0 to 5 in ``core_clk``, 6 in ``tx_fclk`` and 7 in ``rx_fclk``.

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer in each domain, which ``test_mode`` bypasses. The soft resets
of the transmit and receive lanes assert the lane domain's synchronizer
from a core register and clear themselves (see *IM2 canceller:
interface*).

Clock gates stop the envelope between samples and each engine stage while
no valid point is in it. A stage's valid bits travel with its data, so a
frame in flight is never frozen. An engine stage's gate opens for a point
entering it and for one cycle after any activity, read from a flop, so the
gate's enable is a two-input OR whatever the stage's span. Revision 2
adds gates on the SRAM ports and on most register groups (*Clock gating
(revision 2)*).

Clock trees
-----------

``core_clk`` enters on the north edge. The flow builds its tree by
location (``flow/lib/clock_tree.tcl``): the flops and SRAM clock pins are
cut by recursive bisection into leaves of at most 24 sinks and at most
250 um of half perimeter, each driven by a ``clkbuf_16`` at its center;
each clock gate is split into clones under the same two limits, each
clone driving its flops through one leaf buffer and taking its scan
enable from the enable tree at its own flops. The leaf buffers and the
gates are grouped, eight to a ``clkbuf_16``, level by level, until at
most 16 remain; those go four to a top buffer, and each top buffer has a
``clkbuf_16`` of its own at the pin, so that no root drives more than one
of the long wires across the die. Leaves that lead the latest leaf by more
than 0.45 ns at ss get delay buffers ahead of their leaf buffer. Each SRAM
clock pin is driven by its port's clock gate alone, which stands beside the
pin where the pin's leaf buffer would stand, so the pin is no deeper in the
tree (*Design review*, P3).

The lanes' capture flops have a buffer of their own, fed from the lane's
clock pin, and are timed at the pins; sign-off lists them as clocked
apart (``[[timing.offset]]``). The rest of each lane domain gets the tree
builder's tree, behind delay buffers that bring its mean arrival to
within 0.7 ns of the core's at ss, since in ``shift`` every register is
held within 1.2 ns of the scan clock's mean. The output lane's launch
flops and the forwarded clock's delay cell share one leaf.

The flow times ``func`` with ``scan_en`` free (``constraints/im2c_flow.sdc``),
so that port buffering and slew repair reach the enable's tree, and
repairs hold in ``shift`` in a session of its own after the tree, where
the lanes and the core share the scan clock.

At ss the tree is about seven cells deep from the pin to the flops, and the
farthest flops are some 3 mm from the pin by Manhattan distance. On run
10's placement its insertion was 4.8 ns at ss, against the 4.0 ns target,
and 2.0 ns at ff (run 11); skew was 0.51 ns and 0.24 ns.

Floorplan
=========

The outline is a 3:2 rectangle. The transmit lane is on the west edge,
the receive lane on the south edge west of the keep-out, the output lane on
the east edge above it, and ``core_clk``, ``rst_n`` and the test ports on the
north edge. The keep-out, a fifth of the width by a quarter of the height
at the south-east corner, holds no rows, cells, macros or signal routing.

The core, less the keep-out, is sized so that cells, taps and macros fill
45% of it: ``(A_cells + A_macros) / 0.45 / (1 - 0.2 x 0.25)``, with
``A_macros`` = 1,522,640 um² and ``A_cells`` the cells and taps. At an
``A_cells`` of 850,000 um² (run 05's placed area with room for the trees
and hold buffers) the core is 2,885.6 x 1,925.8 um and the die 2,904.9 x
1,947.5 um, with a margin of 21 sites and 4 rows.

The north macro row (mirrored, read ports facing the core) holds, west to
east, ``u_env_window``, ``u_fft_delay``, ``u_fft_reorder`` and
``u_rx_align``. The south row holds ``u_tx_spectra``, ``u_weights`` and
``u_bin_power``. Both rows stand 50 um inside the core edge with 60 um
between macros. Each macro's top edge is set above a multiple of the
6.9 um routing grid, 0.8 um in the south row and 3.5 um in the north row,
whose top edge carries the port 0 pins (run 10). The engine sits under
its macros in the upper half of the band between the rows, the bin
processor in the lower half, the transmit lane and envelope at the west
edge, and the subtraction and output lane at the east end.

RTL freeze and outline
======================

The RTL was frozen at commit ``d99672b`` (the engine stages' clock gate
enables from last cycle's activity, the last change that a report called
for). A later RTL change needs a reason from a report, a review finding or
a failing test, and is listed here with it. The only one is revision 2. It
writes release 1.4's ECO 1 into the SRAM wrappers (*IM2 canceller:
integration notes*, *Findings on the RTL*) and adds clock gating for the
power goal that the locked limits set for it, at most 150 mW at tt on the
workload against release 1.4's 171.3 mW (run 45, estimate).

The outline is fixed with it. Its derivation is the one under
*Floorplan*: cells and taps are taken as 850,000 um², the placed area of
run 05 with room for the trees and hold buffers, and with the macros'
1,522,640 um² they fill 45% of the core less the keep-out when the core is
2,885.6 x 1,925.8 um (3:2) and the die 2,904.9 x 1,947.5 um. The frozen
RTL placed on this outline measures 44.1% after the clock tree (run 13:
cells 744,037 um², taps 62,078 um², over 5,284,986 um² of core less
keep-out), within the check's tolerance of five points above the target,
so the outline stands as estimated and needs no rebuild.

SRAM wrappers (revision 2)
==========================

In release 1.3 every macro took ``clk0`` and ``clk1`` from ``core_clk``
leaf buffers with no gate, and each wrapper drove ``csb0``, ``web0`` and
``csb1`` from the unit's request flops, which are scan flops. Every scan
clock in shift therefore read and wrote every macro at whatever address
the chains held. A scan test destroyed the contents, and the accesses
added SRAM power to shift power that was never analysed (*IM2 canceller:
integration notes*, *Findings on the RTL*). This has to be fixed before
tape-out. Release 1.4 fixed it with 14 OR2 gates added to release 1.3's
routed database (ECO 1). Revision 2 has the same function in the RTL of
``im2c_sram_256x32`` and ``im2c_sram_512x32``, and it also gates each
port's clock and each read data register.

Deselect in shift
-----------------

Each wrapper takes ``scan_en``, which the units carry from the top to all
seven instances. While ``scan_en`` is high, both ports are deselected:

* ``csb0 = ~(write_enable | read0_enable) | scan_en``
* ``csb1 = ~read1_enable | scan_en``

``web0``, the addresses and the write data and masks are as in release
1.3, and in ``func`` (``scan_en`` held at 0) so are the selects. A capture
cycle (``scan_en`` low with ``test_mode`` high) still accesses the macros
as in ``func``. That is left to the pattern generator and is stated in the
integration notes.

Port clocks
-----------

Each port's clock passes a clock gate of its own (``im2c_clock_gate``, the
kit's ``sdlclkp``) inside the wrapper, enabled by that port's select:
``write_enable | read0_enable`` for port 0 and ``read1_enable`` for port 1.
A select is a flop output of the cycle before the access, so the gate
passes the access cycle's whole high phase and the read still lands at the
falling edge (*Memories*). A port sees a clock edge only in its own access
cycles.

The test enable of these 14 gates is tied low, because the macros hold no
scan cells and need no clock in shift. A select flop that holds a 1 of
scan data still opens its gate in shift, but ``scan_en`` holds the select
pin high, so no macro is selected while ``scan_en`` is high.

In the layout each port's gate stands beside its macro's clock pin and
drives the pin in place of a leaf buffer (*Clock trees*).

Read data registers
-------------------

Each read data register is clocked through a gate of its own, enabled by
``read0_pending`` or ``read1_pending``, so it loads only in the cycle after
a read. These gates take ``scan_en`` as their test enable, so the
registers shift. The port 0 read data register, its pending flop and its
gate exist only where port 0 reads (parameter ``READ0``, set only in
``u_rx_align``). A wrapper without them asserts that port 0 is never read.

Checks of the deselect
----------------------

Sign-off times and proves ``func`` with ``scan_en`` at 0, where the
deselect cannot be seen, so the project checks it:

* the testbench, built with ``IM2C_INTERNAL_CHECKS``, fails if any macro
  port is selected at a clock edge while ``scan_en`` is high;
* the bench run ``scan_shift`` raises ``scan_en`` in mid-traffic, watches
  every macro select, then resets the block and checks exact output again;
* the gate-level scan shift on the final netlist counts the cycles with
  any select low while it shifts all eight chains. The count must be 0, and
  on the same netlist with one select gate's ``scan_en`` input tied low the
  check must fail.

Clock gating (revision 2)
=========================

Release 1.4's RTL has 11 clock gates, on the engine stages and the
envelope. Revision 2 has 53: those 11, the 22 of the SRAM wrappers and 20
on register groups of the bin processor, the alignment unit, the
configuration unit and the constraint unit. Every new gate follows the
engine's rule. Its enable is a flop or a decode of flops that is high in
every cycle in which a register of its group loads, and a group that holds
a pipe keeps its gate open until its last point has left, so no point is
frozen in flight. ``scan_en`` is the test enable of every register group's
gate.

A pipe's gate is held open by a window counter or by the pipe's own valid
bits. The counter reloads at each point entering the pipe and counts down
to zero, and the gate is open while it is not zero. Its length is a cycle
or two beyond the pipe's depth.

.. list-table::
   :header-rows: 1

   * - Unit
     - Group (gate)
     - Enable
   * - ``u_bin_proc``
     - read addresses (``u_address_gate``)
     - an issue in T2, T4 or T5, a weight read or a late power read
   * -
     - engine output word and the spectra write address and data
       (``u_word_gate``)
     - engine output in T1, T3 or T4
   * -
     - source pipe: product operands, step, scale and pipe to the engine
       (``u_source_gate``)
     - an issue in T2, T4 or T5, then a window of ``P_IN`` + 2 cycles
   * -
     - power update: square, smoothing and power write (``u_power_gate``)
     - engine output in T1, then a window of 8 cycles
   * -
     - weight update: gradient pipe and weight write (``u_weight_gate``)
     - a weight write, then a window of 5 cycles
   * -
     - update tags: parity, clear and index pipes (``u_tag_gate``)
     - the power or the weight update's enable
   * - ``u_align``
     - epoch log (``u_log_gate``)
     - end of a 128-cycle epoch
   * -
     - skid (``u_skid_gate``)
     - a receive write or an accepted sample
   * -
     - queue (``u_queue_gate``)
     - a release due or a release read arriving
   * -
     - release data (``u_release_gate``)
     - a release due
   * -
     - port 0 address and data (``u_port_gate``)
     - an error write, a release read or a receive write
   * -
     - port 1 address (``u_port1_gate``)
     - a subtraction read or a T3 read
   * - ``u_config``
     - packet (``u_packet_gate``)
     - a valid packet
   * -
     - writable registers (``u_register_gate``)
     - a register write, or ``rst_n`` low
   * -
     - period copy of ``MU0``, ``DELTA`` and the shifts (``u_active_gate``)
     - a period start, or ``rst_n`` low
   * -
     - readback staging (``u_staged_gate``)
     - a register read
   * -
     - readback queue (``u_queue_gate``)
     - a push into the queue
   * - ``u_constraint``
     - frame base (``u_frame_gate``)
     - T2's issue of point 0
   * -
     - subtraction pipe (``u_subtract_gate``)
     - an error point, or a valid bit in the pipe
   * -
     - error write registers (``u_error_gate``)
     - the valid bit at the end of the subtraction pipe

The writable registers and the period copy reset to values other than
zero, so their gates also open while ``rst_n`` is low. Their reset then
acts at the clock edges during reset as on a free clock, also in a
two-state simulation whose reset starts low and never falls.

Two groups stay on the free clock:

* The output lane's launch flops (``out_data``, ``out_valid``,
  ``out_flag``) share one leaf with the ``out_fclk`` delay cell, which is
  matched to the launch path. A gate ahead of the flops would put the data
  0.30 to 0.37 ns behind ``out_fclk`` at ss, against a window that ends
  0.1 ns after it (*Design review*, P1). The flops and the delay cell
  therefore stay on their one ungated leaf, and a gate may stop only the
  stage before them.
* The lanes' capture flops keep their one buffer from the lane's clock
  pin, since they are timed at the pins against the lane windows (*Clock
  trees*).

The constraint unit's T3 offset pipe is also left ungated, because
synthesis shares its flops with an equal pipe of the issue index. The
extra bench holds the duty of every new gate outside the engine on the
workload to its share in the power budget.

Power budget
------------

The goal is at most 150 mW at tt on the workload, as sign-off measures it
on the final netlist with extracted parasitics (the locked limits).
Release 1.4 draws 171.3 mW there in run 45 (estimate, since the SRAMs
have a typical model only). Run 46, a clean rebuild of release 1.4's
commit, gives 171.3 mW too: 143.3 mW from the instance table and the
specification's 4 mW for each of the seven macros. ``scripts/power_budget.py``
splits the table by unit, by gate group and by macro, and ``make
gate-duty`` reads the share of core clock edges that each gate passes on
the workload run (the enables are those of revision 2, which release 1.4's
registers load under).

We planned each part as its release 1.4 power times the duty that revision
2 leaves it: a flop's power and its leaf's follow the edges it sees, and
an SRAM port's clock pin energy (9.59 pJ an edge on a 256 x 32 macro,
13.8 pJ on a 512 x 32) follows its access cycles. The plan gates the
largest items first: the SRAM ports, the bin processor and the free core
leaves.

.. list-table:: Power by part at tt on the workload (mW, estimates)
   :header-rows: 1

   * - Part
     - Release 1.4 (run 46)
     - Duty after gating
     - Planned
   * - SRAM clock pins, seven macros
     - 27.4
     - 0.08 to 0.93 a port
     - 8.5
   * - Bin processor flops (1,799)
     - 8.1
     - 0.40
     - 3.2
   * - Alignment flops (591)
     - 2.3
     - 0.19
     - 0.4
   * - Configuration flops (290)
     - 1.1
     - 0.10
     - 0.1
   * - Constraint and output flops (155)
     - 0.8
     - 0.16
     - 0.1
   * - Top-level register names (420)
     - 1.8
     - about 0.6
     - 1.2
   * - Engine, envelope and lane flops
     - 30.9
     - unchanged
     - 30.9
   * - Free core leaves (3,546 sinks in release 1.4, 666 in revision 2)
     - 10.5
     - 0.3 for the 2,880 sinks that move behind gates
     - 4.6
   * - New gate cells (226 more clones)
     - 0
     - free-running clock input
     - 1.8
   * - Other clock buffers and gates
     - 21.8
     - unchanged
     - 21.8
   * - Combinational
     - 38.7
     - slightly lower
     - 37
   * - Assumed SRAM power, 4 mW a macro
     - 28.0
     - fixed
     - 28.0
   * - Total
     - 171.3
     -
     - 137.6

The SRAM ports give most of the saving, 18.9 mW, and the register gating
about 9 mW with its leaves. The duty of each SRAM port on the workload is
0.08 and 0.16 (``u_env_window``), 0.93 and 0.93 (``u_fft_delay``), 0.16
and 0.16 (``u_fft_reorder``), 0.24 and 0.40 (``u_tx_spectra``), 0.15 and
0.31 (``u_weights``), 0.16 and 0.32 (``u_bin_power``) and 0.24 and 0.16
(``u_rx_align``), port 0 first. The extra bench holds each new gate to
its duty plus five points. Leaf drivers are not downsized in revision 2
(*Design review*, P2).

Run 48, revision 2's first full build, measured 138.82 mW (estimate): the
SRAM clock pins 8.59 mW, the bin processor's flops 4.01 mW and the free
core leaves 4.70 mW, close to the plan, and the total 1.2 mW above it.
Release 2.0 (run 51, ``dce9797``) measured the same parts and total.
In release 2.0 the 14 SRAM clock pins arrive at 3.55 to 3.82 ns at ss,
within 0.15 ns of the latest flop (3.964 ns).

Release 1.4's SRAM clock pins arrive at 3.46 to 3.72 ns at ss (run 46,
extracted). Five are later than 3.6 ns: ``clk0`` of ``u_fft_delay``
(3.72), ``u_tx_spectra`` (3.69), ``u_env_window`` (3.65) and
``u_weights`` (3.60), and ``clk1`` of ``u_bin_power`` (3.62). Every port's
gate is fed from the branch that fed the pin's leaf buffer, one level
above the pin, and drives the pin itself, so no pin gains a level (P3).

Sign-off
========

Revision 2 is signed off as one level, ``im2c``. ``signoff/im2c.toml``
includes the locked ``signoff/im2c.limits.toml``, and its extra bench adds
the port 1 clock check and the gate duty budget to the testbench.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make signoff``
     - from a clean checkout: ``make final``, the sign-off run, ``make
       measure``, the gate-level scan shift of the final netlist with no
       select low in any shift cycle, the select count's self-test and the
       four-state reset
   * - ``make signoff-release``
     - ``signoff run signoff/im2c.toml --release`` on the database that
       ``make signoff`` left
   * - ``make check-scan-selects-selftest``
     - the select count on the final netlist with one select gate's
       ``scan_en`` input tied low (the pin in
       ``tests/cases/scan_select_tied.txt``), which must fail
   * - ``make gate-duty``
     - the duty of every clock gate on the workload, from the bench build
       of ``make test-function``
   * - ``make gate-budget-selftest``
     - the duty budget on a copy of the RTL whose source gate opens while
       idle, which must fail
   * - ``make check-keepout-wires``
     - every routed wire of the final database decoded and checked against
       the keep-out (also part of ``make measure`` since ``5743b45``, so
       release 2.0's own run did not include it)
   * - ``make check-keepout-wires-selftest``
     - the same check with one met2 segment added across the keep-out
       (``tests/cases/keepout_met2_wire.tcl``), which must fail

The hand-off views are built from the final database of ``build/im2c``
and sign-off's extraction of it. A release of revision 2 is a commit at
which one clean ``make signoff`` gives SIGNOFF PASS for ``im2c`` with the
project's checks passing. Release 2.0 is ``dce9797`` (run 51). Release 1.4 and the releases before it are built
from their own commits (*im2c: release notes*).

Verification
============

* ``model/`` holds the fixed-point reference model, step by step as
  defined here, and the generator of a 5 MHz LTE uplink waveform (SC-FDMA,
  25 resource blocks) through a modeled IM2 path. Its vectors are in
  ``tests/cases/lte/``, and ``tests/test_model.py`` fails below 20 dB on
  block 24, after a mid-traffic adaptation reset, or anywhere up to block
  160.
* ``tests/unit/`` has one testbench per unit. The engine's compares every
  output with the model's engine at its exact cycle, with gaps of every
  length between frames; the bin processor's runs the real slot table and
  checks every memory word each period and every read request of
  ``u_weights`` and ``u_bin_power``. The first engine stage has a
  testbench of its own that resets it in mid-frame and checks that its
  delay line takes no access while it is in reset.
* ``tb/`` holds the self-checking top-level testbench, written from this
  specification and *IM2 canceller: interface*. Its workload compares every
  output sample with the model and prints the suppression on block 24, the
  sustained cycles per sample and the largest latency; the other runs cover
  lane clock drift, offset 96, packets and readback at the highest rate,
  each reset alone in mid-traffic, lane edge cases, a full-scale replica
  and a stopped core clock.
* ``tests/gate/`` shifts a pattern through every scan chain of a flow
  netlist, counting the shift cycles with any SRAM select low, and checks
  that no output is unknown after reset in a four-state simulation.

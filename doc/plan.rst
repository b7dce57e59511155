===================================
IM2 canceller (im2c): specification
===================================

The im2c block removes transmitter-leakage IM2 from one receive chain of an
FDD LTE/NR transceiver. It squares the transmit envelope, adapts a 128-tap
complex filter once per 128-sample block in the frequency domain
(overlap-save block LMS with 256-point transforms), and subtracts the
replica from the receive samples. It runs at 7.68 Msps on a 90 MHz core
clock and is built flat as one level, ``im2c``, in sky130hd with seven
SRAM macros. ECO 1 (see *ECO 1: SRAMs deselected in scan shift*) is signed
off as a second level, ``im2c_eco1``.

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
gate's enable is a two-input OR whatever the stage's span.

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
most 16 remain; those go four to a top buffer, and the top buffers hang
on a ``clkbuf_16`` at the pin. Leaves that lead the latest leaf by more
than 0.45 ns at ss get delay buffers ahead of their leaf buffer. The SRAM
clock pins are ordinary sinks.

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

The RTL is frozen at commit ``d99672b`` (the engine stages' clock gate
enables from last cycle's activity, the last change that a report called
for). A later RTL change needs a reason from a report, a review finding or
a failing test, and is listed here with it. The only one is ECO 1 (below),
which is applied to a copy and leaves ``rtl/`` as released.

The outline is fixed with it. Its derivation is the one under
*Floorplan*: cells and taps are taken as 850,000 um², the placed area of
run 05 with room for the trees and hold buffers, and with the macros'
1,522,640 um² they fill 45% of the core less the keep-out when the core is
2,885.6 x 1,925.8 um (3:2) and the die 2,904.9 x 1,947.5 um. The frozen
RTL placed on this outline measures 44.1% after the clock tree (run 13:
cells 744,037 um², taps 62,078 um², over 5,284,986 um² of core less
keep-out), within the check's tolerance of five points above the target,
so the outline stands as estimated and needs no rebuild.

ECO 1: SRAMs deselected in scan shift
=====================================

In release 1.3 every macro takes ``clk0`` and ``clk1`` from ``core_clk``
leaf buffers with no gate, and each wrapper drives ``csb0``, ``web0`` and
``csb1`` from the unit's request flops, which are scan flops. Every scan
clock in shift therefore reads and writes every macro at whatever address
the chains hold. A scan test destroys the contents, and the accesses add
SRAM power to shift power that was never analysed (*IM2 canceller:
integration notes*, *Findings on the RTL*). This has to be fixed before
tape-out. We fix it as a functional ECO on the release's routed database,
and the frozen design stays as released.

Function
--------

While ``scan_en`` is high, both ports of every macro are deselected:

* ``csb0 = ~(write_enable | read0_enable) | scan_en``
* ``csb1 = ~read1_enable | scan_en``

Nothing else changes. ``web0``, the addresses, the write data and masks and
the read data registers are untouched, and in ``func`` (``scan_en`` held at
0) the design is logically the release's. A capture cycle (``scan_en`` low
with ``test_mode`` high) still accesses the macros as in ``func``. That is
left to the pattern generator and is stated in the integration notes.

RTL
---

The patch in ``eco/eco1/`` adds a ``scan_en`` input to
``im2c_sram_256x32`` and ``im2c_sram_512x32`` and carries the top's
``scan_en`` to all seven instances through the units that hold them. Make
copies ``rtl/`` and ``tb/`` into ``build/im2c_eco1/src/`` and applies every
patch of ``eco/eco1/`` there, and ``eco/eco1/design.json`` names the
patched files. ``rtl/`` and ``tb/`` keep the release's text.

Layout
------

The ECO starts from a copy of the release's final database (run 42,
``58b73da``) and adds 14 OR2 cells, one per select pin (``csb0`` and
``csb1`` of each macro).

* Each gate sits among the unit's logic, beside the first cell back from
  the select pin (through the select's buffers and inverters, toward the
  request flop) that has a ``scan_en`` net with headroom within 60 um.
  The gate reads that cell's output, through its inverted input
  (``or2b``) where that output is the select's inverse, and drives the
  select pin, or the buffers that serve that pin alone. ``web0`` and every
  other load keep their nets.
* The gate drives the select's route from there to the pin and is sized
  for it (``or2_1`` up to 50 um, ``or2_2`` up to 200 um, ``or2_4`` beyond).
  An OR2 drives no more than about 300 um within the SRAM pins' 0.5 ns
  slew limit: on the placement estimate of the first trial, 1,123 um gave
  1.26 ns at ss. Where the route from the logic is longer (the ``csb0``
  pins of both rows, which lie in the outer channels, and the long selects
  of ``u_envelope`` and ``u_fft``), the gate is placed beside the pin
  instead, reads the select's net as it arrives there, and takes the
  largest size for its input's gate area, since it ends a long route.
* Input B comes from a ``scan_en`` net chosen by its headroom against the
  slew and capacitance limits, read in ``shift`` at ss before the edit: at
  least 0.2 ns of slew slack and 20 fF of capacitance slack for a gate
  among the logic, and 0.4 ns and 0.1 pF (about 500 um of wire) for a gate
  beside a pin. Each net takes one gate at most. sky130hd sets no fanout
  limit.
* Only the touched nets are routed again (incremental global route, then
  detailed route). Where the route leaves a pin over the antenna rule,
  diodes go beside it and its net is routed again. Then fill, the final
  database and GDS follow.
* Every cell of the starting database is locked. The clock trees, pins and
  outline are not touched.

Timing
------

In ``func`` each select path gains one OR2 delay on a full-period path
from the request flop to the macro's clock edge. The release's slack on
those 14 paths is read before the edit. In ``shift`` ``scan_en`` reaches the
selects against the 40 ns scan clock with its 5.0 ns input delay.

The release leaves +0.004 ns of setup slack at ss (FFT stage 2 twiddle
multiplier), and a 20 um parallel run at minimum spacing beside a
near-critical net adds 1 to 2 fF, some 4 ps at ss. A rerouted request-flop
output also carries a scan input whose hold was repaired close to zero.
Before the edit the ECO therefore lists the nets of every path within
20 ps of the worst setup slack at ss and of the worst hold slack at ff,
keeps their routes and routes the new nets off their tracks. Where the
extracted result still misses, in-place sizing or a hold buffer on the
failing path is allowed, each listed under the ``[frozen]`` exceptions
with its reason. The ECO's run record compares, before and after, the
worst paths of each mode and corner and the 14 select paths, and gives the
headroom of the ``scan_en`` nets that were chosen.

Sign-off level
--------------

The ECO is signed off as its own level, ``im2c_eco1``.
``signoff/im2c_eco1.toml`` includes the locked
``signoff/im2c_eco1.limits.toml``, which holds exactly the limits of
``im2c``. The level's own part holds:

.. list-table::
   :header-rows: 1

   * - Entry
     - Contents
   * - ``files.synth``
     - the synthesis of the patched RTL
   * - ``[frozen]`` start
     - the release's final database
   * - ``[frozen]`` keep
     - ports, pins, ``pin_order``, outline, ``clock_tree`` and placement
   * - ``[frozen]`` except
     - the new cells, the removed fill and any sizing or hold buffer
       allowed under *Timing*, each with its reason
   * - goals
     - cells added, nets routed again

Sign-off times and proves ``func`` with ``scan_en`` at 0, where the ECO is
invisible, so the project checks the ECO's own function:

* an assertion in each wrapper that no select is low while ``scan_en`` is
  high;
* a top-level run in the patched testbench that raises ``scan_en`` in
  mid-traffic, watches every macro select, then resets the block and
  checks exact output again;
* the gate-level scan shift on the ECO's final netlist, which counts the
  cycles with any select low while it shifts all eight chains. That count
  is the ECO's figure. It is not zero on the release's netlist, where the
  check is seen to fail, and must be 0 on the ECO's.

Make targets
------------

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make eco1``
     - the patched copy, its synthesis and the layout ECO from the
       release's final database
   * - ``make signoff-eco1``
     - sign-off of ``im2c_eco1`` and the project's checks on its final
       database
   * - ``make signoff``
     - every level: ``im2c`` as released, then ECO 1 and its sign-off

The hand-off views are built from the ECO's final database. The release
that carries the ECO is the commit at which one clean ``make signoff``
gives SIGNOFF PASS for ``im2c`` and for ``im2c_eco1``, with the project's
checks passing on both.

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
  netlist and checks that no output is unknown after reset in a four-state
  simulation.

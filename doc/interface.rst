============================
IM2 canceller: interface
============================

The block takes the transmit samples and the receive samples of one chain
on two input lanes and returns the cancelled receive samples on one output
lane. It is configured by packets that ride the transmit lane and answers
reads on the output lane. This note gives everything that can be seen at
the ports, fully enough to verify the block from it.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 90 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - reset, active low, asserted asynchronously
   * - ``tx_fclk``
     - in
     - 1
     -
     - transmit lane clock, 61.44 MHz
   * - ``tx_data``
     - in
     - 12
     - ``tx_fclk``, both edges
     - ``I`` at the rising edge, ``Q`` at the falling edge
   * - ``tx_valid``
     - in
     - 1
     - ``tx_fclk`` rising
     - the slot carries a transmit sample
   * - ``tx_flag``
     - in
     - 1
     - ``tx_fclk`` rising
     - with ``tx_valid`` low, the slot carries a packet
   * - ``rx_fclk``
     - in
     - 1
     -
     - receive lane clock, 61.44 MHz
   * - ``rx_data``
     - in
     - 12
     - ``rx_fclk``, both edges
     - ``I`` at the rising edge, ``Q`` at the falling edge
   * - ``rx_valid``
     - in
     - 1
     - ``rx_fclk`` rising
     - the slot carries a receive sample
   * - ``rx_flag``
     - in
     - 1
     - ``rx_fclk`` rising
     - with ``rx_valid`` low, a realignment marker
   * - ``out_fclk``
     - out
     - 1
     -
     - ``core_clk`` forwarded with the output lane
   * - ``out_data``
     - out
     - 24
     - ``out_fclk`` rising
     - ``I`` in 23:12, ``Q`` in 11:0, or a readback word
   * - ``out_valid``
     - out
     - 1
     - ``out_fclk`` rising
     - the slot carries a cancelled sample
   * - ``out_flag``
     - out
     - 1
     - ``out_fclk`` rising
     - with ``out_valid`` low, the slot carries a readback word
   * - ``scan_en``
     - in
     - 1
     - ``core_clk``
     - scan shift enable, 0 in functional operation
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan test, 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs, low while ``test_mode`` is 0

Samples and words are 12-bit two's complement. A lane slot is one period
of its forwarded clock. The slot is taken at the rising edge, where
``valid``, ``flag`` and ``I`` are sampled, and completed at the following
falling edge, where ``Q`` is sampled.

Input lanes
===========

Each input lane is center-aligned DDR: data is valid from 1.8 ns before
to 1.8 ns after each edge of its forwarded clock at the pins.

.. list-table::
   :header-rows: 1

   * - ``valid``
     - ``flag``
     - Transmit lane
     - Receive lane
   * - 1
     - any
     - transmit sample
     - receive sample
   * - 0
     - 1
     - configuration packet
     - realignment marker
   * - 0
     - 0
     - idle
     - idle

In normal traffic each lane carries one sample every eight slots
(7.68 Msps). Samples on one lane must be at least seven slots apart, and
while a block is paired both lanes carry a sample every seven to nine
slots. The two front ends share one reference, so the lanes have the same
rate and an unknown phase. Packets may fill every transmit slot between
samples.

A realignment marker on the receive lane requests new pairing of receive
samples with transmit blocks, as a lane reset does (see *Pairing*). When
traffic resumes after a pause of either lane, a realignment marker is sent
on the receive lane.

Output lane
===========

The output lane is edge-aligned SDR on ``out_fclk``. Data changes within
0.6 ns of the rising edge of ``out_fclk`` at the pins, so the receiver
delays its own capture. Every core cycle is one slot.

.. list-table::
   :header-rows: 1

   * - ``out_valid``
     - ``out_flag``
     - ``out_data``
   * - 1
     - 0
     - cancelled receive sample, ``I`` in 23:12 and ``Q`` in 11:0
   * - 0
     - 1
     - readback word
   * - 0
     - 0
     - idle, all zeros

Unless a reset drops it or ``core_clk`` stops (see *Registers*), every
receive sample leaves exactly once, in order, ``D`` core cycles after it
enters the core clock domain. ``D`` is 2,936 (set in ``im2c_pkg``). The
latency from the ``rx_fclk`` rising edge that samples ``rx_valid`` to the
``core_clk`` rising edge that launches ``out_valid`` is ``D`` plus the
crossing, which takes 4 or 5 core cycles depending on the phase of the two
clocks. In steady traffic the latency therefore varies by at most one core
cycle from sample to sample.

A sample that belongs to a paired block leaves cancelled, ``e = d - y``
with each component saturated to 12 bits. A sample of an unpaired block
leaves as received. When a sample and a readback word fall due in one
cycle, the sample goes first and the readback word takes the next idle
slot.

Configuration packets
=====================

A packet is one transmit slot with ``tx_valid`` low and ``tx_flag`` high.
Its 24 bits are ``I`` (bits 23:12) and ``Q`` (bits 11:0). A packet enters
the core domain 4 or 5 core cycles after the ``tx_fclk`` rising edge of its
slot, as a receive sample does.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 23:22
     - operation: 01 write, 10 read, 00 and 11 ignored
   * - 21:16
     - register address
   * - 15:0
     - write data, ignored for a read

Packets take effect in arrival order. A read returns the register's value
after every earlier packet. The readback word is

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 23:22
     - 10
   * - 21:16
     - register address
   * - 15:0
     - register value

A readback word leaves in the first idle output slot at least 4 core
cycles after its packet enters the core domain. Readback words leave in
the order of their reads. Up to 8 reads can wait. At the highest packet
rate the output lane has more idle slots than the transmit lane has
packets, and even with the core clock stopped the transmit FIFO holds no
more than 8 packets, so the queue cannot fill. A read that found it full
would be dropped and set ``STATUS.readback_lost``, which therefore stays
0.

Registers
=========

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - read
     - 0x0C21
     - 15:0 block identifier
   * - 0x01
     - ``CONTROL``
     - read, write
     - 0x0001
     - 0 ``adapt_enable``; 8 ``tx_lane_reset``; 9 ``rx_lane_reset``; 10 ``adapt_reset``
   * - 0x02
     - ``RX_LAG``
     - read, write
     - 0
     - 6:0 alignment offset in samples, 0 to 96
   * - 0x03
     - ``MU0``
     - read, write
     - see *IM2 canceller: specification*
     - 15:0 step numerator
   * - 0x04
     - ``DELTA``
     - read, write
     - see *IM2 canceller: specification*
     - 15:0 regularization added to the bin power
   * - 0x05
     - ``SHIFTS``
     - read, write
     - see *IM2 canceller: specification*
     - 2:0 ``POWER_SHIFT`` (1 to 7); 7:4 ``ENV_SHIFT`` (0 to 8)
   * - 0x06
     - ``STATUS``
     - read
     - 0
     - 0 ``paired``; 1 ``tx_overflow``; 2 ``rx_overflow``; 3 ``period_overrun``; 4 ``readback_lost``
   * - 0x07
     - ``BLOCKS``
     - read
     - 0
     - periods started since the transmit lane's reset, modulo 2^16

Other addresses read 0 and ignore writes. Writes to read-only registers are
ignored. Unused bits read 0.

* A write to ``RX_LAG`` whose 16-bit data is above 96 stores 96. A write
  requests new pairing.
* ``POWER_SHIFT`` values of 0 are stored as 1. ``ENV_SHIFT`` values above
  8 are stored as 8.
* ``MU0``, ``DELTA`` and ``POWER_SHIFT`` are copied to the data path at
  every period start, so a write applies to every slot of the next period.
  ``ENV_SHIFT`` is copied at the same moment, so it applies from the first
  sample of the next block.
* The reset bits of ``CONTROL`` clear themselves. A reset bit reads 1 from
  its write until the reset has been applied and released (at most 16 core
  cycles), then 0. ``adapt_enable`` stays as written.
* ``adapt_enable`` = 0 stops the weight updates. A block's update is
  applied only if the bit is 1 at the start of its T5 slot (cycle 256 of
  the period two after the block's, see *Pairing*). The bin power and the
  subtraction go on.
* ``STATUS.paired`` is 1 from the period start of a paired block until the
  next disturbance or the period start of an unpaired block. The sticky
  bits are cleared by ``rst_n`` and by the lane reset of their lane
  (``period_overrun`` and ``readback_lost`` by the transmit lane reset).
* Each lane crosses into the core clock through an 8-word FIFO, which the
  core side empties every cycle. A slot that finds its lane's FIFO full is
  dropped and sets ``tx_overflow`` or ``rx_overflow``. With ``core_clk``
  running this cannot happen in legal traffic.
* ``core_clk`` must run while a lane carries samples. After a stop, samples
  of either lane can be lost, with or without the overflow bits, and
  ``rst_n`` must be applied before further use. A stop loses no register,
  no waiting readback word and no packet that the transmit FIFO has taken
  (at most 8). Those packets take effect in order once ``core_clk`` runs
  again.
* ``period_overrun`` is set when a window completes before cycle 1,496 of
  the current period. The new period then starts at once and the rest of
  the old one is abandoned.

Pairing
=======

Receive samples are counted from the receive lane's reset, transmit samples
from the transmit lane's reset. A block is 128 consecutive transmit
samples, and the first block after a transmit lane reset is block 0.
Each block has a period, which starts when its window is complete
(*IM2 canceller: specification*, *Block schedule*). Counted in core cycles
from the period start of block ``n``, T1 transforms the window of block
``n`` from cycle 0, T5 applies the weight update of block ``n-2`` from
cycle 256, and T2 forms the replica of block ``n`` and subtracts it from
cycle 802.

When the first sample of a transmit block enters the core domain, the
number of receive samples already received is noted. At the start of the
block's period, if new pairing is pending and nothing has disturbed the
block since that note, the block is paired with receive samples from the
noted count plus ``RX_LAG`` onwards. Every later block is then paired with
the next 128 receive samples. Samples of a paired block that arrive after
its subtraction are not cancelled, and their output values are not
defined. Block 0 after ``rst_n`` or a transmit
lane reset is never paired. Its window reads zeros in place of the 128
older samples, which come from before the reset.

A lane reset of either lane, ``rst_n``, a write to ``RX_LAG`` and a
realignment marker are disturbances. A disturbance makes new pairing
pending, so the block being collected is not paired. If it comes before
cycle 802 of the running period (the start of T2), that period's block
leaves as received. It discards every weight update not yet applied,
because those errors were formed under the old pairing: the updates of the
running block and of the block before it, and that of the block two before
unless its T5 slot has started (cycle 256).

Because the lanes are asynchronous, the noted count can differ by one from
the count that a later or earlier sampling would have given, and a
disturbance within two transmit slots of a block's first sample may count
as before or after its note. Once taken, the pairing does not drift.

Resets
======

.. list-table::
   :header-rows: 1

   * - Reset
     - What it resets
     - What the other parts see
   * - ``rst_n``
     - everything
     -
   * - transmit lane reset (``CONTROL[8]``)
     - the transmit lane capture, its FIFO, the envelope window count and block count, the period sequencer, ``STATUS`` bits 1, 3 and 4
     - receive samples keep flowing and leave as received until a block is paired again; the weights and bin power are kept
   * - receive lane reset (``CONTROL[9]``)
     - the receive lane capture, its FIFO, ``u_rx_align``'s counts, the stamp log and the release engine, ``STATUS`` bit 2
     - samples that have not left are dropped; blocks under way lose their pairing; the weights are kept
   * - adaptation reset (``CONTROL[10]``)
     - the weights, which read as 0 from the first T2 slot that starts after the reset, and the bin power, which is reloaded from the block whose period starts first after the reset. A reset in the cycle of a period start counts as before it.
     - A T2 under way finishes with the old weights. Updates of blocks whose T2 started before the reset are discarded. The lanes keep running.

After ``rst_n`` the weights are 0, the block counts are 0, pairing is
pending, and every register holds its reset value. Each lane ignores the
slots at the first two rising edges of its clock after ``rst_n`` rises and
takes every later slot. An edge at which ``rst_n`` rises counts as the
first, and the slot of the third edge may then be ignored too. While
``rst_n`` is asserted, ``out_data``, ``out_valid`` and ``out_flag`` are 0.
``out_fclk`` follows ``core_clk`` throughout.

While a lane is in reset it accepts no slot: a sample, packet or marker
that arrives then is ignored, and counts nothing. A lane reset is applied
2 core cycles after its ``CONTROL`` packet enters the core domain, which is
38 to 50 ns after the rising edge of the packet's slot, and held for 12
core cycles. It therefore ends 194 to 205 ns after that edge, and the lane
then ignores the slots at the next two rising edges of its clock, as after
``rst_n``.

Counted in transmit slots after the packet's slot, a transmit lane reset
takes slot 1, may take slot 2, ignores slots 3 to 13, may take slot 14 and
takes every slot from 15 on. A read in slot 1 returns ``BLOCKS`` from
before or after the reset, and a read taken in slot 2 from after it. A
transmit sample in slot 1 or 2 is not counted.

A receive lane reset drops every receive sample that would leave more than
3 core cycles after its packet enters the core domain. A receive slot whose
rising edge comes up to 226 ns after the rising edge of the packet's slot
is ignored, and one from 238 ns on is taken (13.9 and 14.6 slot periods).
A slot in between may be either.

A transmit lane reset does not stop the sequencer's current period. The
first period after it starts when 128 new samples have arrived.

Simultaneous requests
=====================

* A packet write and the data path's use of the register: the data path
  sees the copy taken at the next period start (``MU0``, ``DELTA``,
  ``SHIFTS``) or the next pairing (``RX_LAG``), never a value in between.
* A read and a write to the same register in consecutive packets: the read
  returns the written value.
* A readback word and a sample in one output slot: the sample goes first.
* A soft reset written while samples are in flight: as in *Resets*. A
  second reset bit written while the first is still applied is applied
  too, independently.
* Memory ports: every port of every SRAM takes at most one access a cycle
  by construction of the block schedule (*IM2 canceller: specification*,
  *Block schedule*).

Scan test
=========

In scan test ``test_mode`` is 1 and the tester drives ``core_clk``,
``tx_fclk`` and ``rx_fclk`` from one scan clock. ``scan_en`` high shifts
the eight chains, and ``scan_en`` low with ``test_mode`` high is a capture
cycle. Every flop is in a chain, the request, address and data flops of the
SRAMs included.

While ``scan_en`` is high, both ports of every SRAM macro are deselected
(``csb0`` and ``csb1`` high), so shift neither reads nor writes a macro and
the contents are kept. The RTL of both SRAM wrappers holds this (*IM2
canceller: specification*, *SRAM wrappers (revision 2)*).

.. list-table::
   :header-rows: 1

   * - Design
     - ``scan_en`` low (``func`` and capture)
     - ``scan_en`` high (shift)
   * - release 1.3
     - accessed as the request flops ask
     - accessed as the request flops ask, which carry scan data, so every
       macro is read and written at random addresses and its contents are
       lost
   * - release 1.4 (ECO 1 in the layout) and release 2.0 (in the RTL)
     - accessed as the request flops ask, as in release 1.3
     - both ports of every macro deselected, contents kept

In functional operation ``scan_en`` is 0, and the deselect changes nothing
that can be seen at the ports. ``web0``, the addresses and the write data
and masks are as in release 1.3. In release 2.0 each macro port's clock
also passes a gate opened by that port's select, and each read data
register loads only in the cycle after a read. Neither shows at the ports.

A capture cycle reaches the macros as in ``func``, with the enables and
addresses that the chains have loaded, so it can read or write a macro. A
read data register whose pending flop the chains have set then captures
macro outputs, which a pattern generator sees as unknown. Masking or
constraining those cycles is left to the pattern generator. ``rst_n`` must
be applied after a scan test, before functional use.

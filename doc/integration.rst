==================================
IM2 canceller: integration notes
==================================

``im2c`` is one flat sky130hd block of 2,904.9 x 1,947.5 um with seven SRAM
macros, one supply pair (``VDD``, ``VSS``) and three clock domains. It takes
two center-aligned DDR input lanes from the front ends and drives one
edge-aligned SDR output lane to the baseband. These notes give what chip
integration needs to place, feed, clock and test it. The figures are from
run 30, the routed database of release 1.2 (final database of commit
``7690b12``), where a line names that run, and from run 18 (release 1.0,
commit ``4b58a35``) where a line names run 18 or run 15; those were not
measured again.

The block is **not signed off**. Run 30's sign-off did not pass, and
every open item below has an effect at chip level.

The flow's ``make final`` writes the database, GDS, DEF, netlist and one
SPEF for each of ss and ff (``build/im2c/6_final.*``), and sign-off
extracts its own SPEF for ss, tt and ff. ``make handoff`` gathers the views
for the chip into ``build/im2c/handoff/``: the database, DEF and GDS, a LEF
abstract, a Liberty model for each of ss, tt and ff (each written with only
its own corner loaded), the netlist with and without supply pins, sign-off's
SPEF, the ``func`` and ``shift`` constraints expanded so that they read
without the project's own Tcl procedures, and a manifest of checksums and the commit.
``make check-handoff`` reads every view back.

Pins
====

Pins stand on the die edge. Each is a 0.3 x 1.2 um shape on met2 (north and
south edges, 4.6 um pitch) or met3 (west and east edges, 4.08 um pitch). The
table is the output of ``make pin-table`` (``scripts/pin_table.tcl``) on run
18's ``6_final.odb``. Pins are listed west to east on the north and south
edges and south to north on the west and east edges, and the span gives the
lower-left corners of the first and last pin shapes.

=====  =====  ==================  ===============================================================
Edge   Layer  Span (um)           Pins
=====  =====  ==================  ===============================================================
north  met2   x 27.2 to 2877.4    scan_in[6], scan_out[6], scan_in[0], scan_out[0], scan_in[1],
                                  scan_out[1], scan_en, rst_n, core_clk, test_mode, scan_in[2],
                                  scan_out[2], scan_in[3], scan_out[3], scan_in[4], scan_out[4],
                                  scan_in[5], scan_out[5], scan_in[7], scan_out[7]
west   met3   y 944.9 to 1002.1   tx_flag, tx_valid, tx_data[11:6], tx_fclk, tx_data[5:0]
west   met5   y 22.9 to 1926.9    VDD (35 straps), VSS (36 straps)
south  met2   x 2041.1 to 2105.5  rx_flag, rx_valid, rx_data[11:6], rx_fclk, rx_data[5:0]
east   met3   y 1163.9 to 1270.0  out_flag, out_valid, out_data[23:12], out_fclk, out_data[11:0]
east   met5   y 22.9 to 1926.9    VDD (35 straps), VSS (36 straps)
=====  =====  ==================  ===============================================================

Each lane's forwarded clock pin stands in the middle of its data pins. The
receive pins lie on the south edge west of the keep-out, and the output pins
on the east edge above it.

Supply
======

Signals route on met1 to met4 and met5 carries only the supply, in
horizontal straps 3.2 um wide that run from the west to the east die edge,
``VDD`` and ``VSS`` alternating every 27.2 um. Each strap has a pin at
both ends. The chip's ring must feed every strap at both the west and the
east edge, because the IR-drop analysis takes exactly those 142 points
(the ``[power]`` table of ``signoff/im2c.toml``) as ideal sources. The block uses
met1 to met4 for its own signals over its whole area outside the keep-out,
and met5 for its supply, so the chip must route nothing over it.

Run 30's sign-off (``ir``) found a worst static drop of 0.46% (8.3 mV) on
``VDD`` and 0.47% (8.5 mV) on ``VSS``, against the specification's 3% per
rail (run 18: 0.57% and 0.60%):

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Where
   * - ``VDD``
     - 0.46%, 8.3 mV
     - a fill cell's supply pin (1,377.9, 1,368.2 um)
   * - ``VSS``
     - 0.47%, 8.5 mV
     - a stage-2 gate clone's leaf buffer (1,400.7, 1,441.6 um)

In run 18 the analysis spread 207.2 mW (tt, the bench's sustained
workload) over the cells; run 30's power check gives 171.0 mW on the same
workload. Each SRAM takes its Liberty power from that activity (3.5 to
5.0 mW in run 18) plus the 4 mW per macro that the specification assumes, 7.5 to 9.0 mW a
macro and 55.4 mW for the seven. The SRAM power is thus an assumption, and
both the power and the IR figure are estimates. The drop of the chip's own
grid up to the strap ends adds to the block's, so the chip must hold its
drop at those points within the rest of the 3%. Scan shift was not analysed
for power or IR drop (see *Findings on the RTL*).

Keep-out
========

The south-east corner of the die, x 2,323.92 to 2,904.9 um by y 0 to
486.88 um (a fifth of the width by a quarter of the height), is the receive
synthesizer's guard region (*Topi-IM2C implementation requirements*,
*Floorplan*). The block keeps it free of rows, cells and macros and holds
routing obstructions on met1 to met4 over it. Placement also stays two
sites clear of its west edge. Only the block's met5 straps cross it.

The chip must route no signal over the keep-out on any layer and place no
cell in it. The abstract of the block must carry the met1 to met4
obstructions so that the chip router sees them.

On run 15 the project's floorplan check (``scripts/check_floorplan.tcl``)
finds no row, instance or met1 to met4 supply shape inside the keep-out. That
check does not trace routed signal wires, so we counted them in run 18's
``6_final.def``: none of the 2,187,744 route points of its 90,189 nets lies
inside the keep-out. The floorplan check itself was not run on run 18's
database.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period (ns)
     - Relation
   * - ``core_clk``
     - chip PLL
     - 11.111 (90 MHz)
     - main
   * - ``tx_fclk``
     - transmit front end
     - 16.276 (61.44 MHz), both edges
     - asynchronous
   * - ``rx_fclk``
     - receive front end
     - 16.276 (61.44 MHz), both edges
     - asynchronous to both
   * - ``out_fclk``
     - forwarded ``core_clk``
     - 11.111
     - generated at the output pin

``core_clk`` enters on the north edge and reaches 10,034 flops and SRAM
clock pins. On run 30 (``make measure`` on sign-off's extraction) its
insertion is at most 3.943 ns at ss and 1.450 ns at ff, with 0.684 and
0.212 ns of skew. Flops see it 3.26 to 3.94 ns after the pin at ss (1.24 to
1.45 ns at ff), the clock gates 2.76 to 3.25 ns and the SRAM clock pins 3.46
to 3.72 ns (1.31 to 1.39 ns at ff). The chip's tree must balance against
these figures.

Each input lane's capture flops hang on one buffer fed straight from the
lane's clock pin, about 0.4 ns after it at ss. The rest of each lane domain
sits behind delay buffers near the core's mean arrival, so that in scan shift
every register is within 1.2 ns of the scan clock's mean.

``out_fclk`` is ``core_clk`` taken from the leaf that clocks the output
lane's launch flops, through a ``clkdlybuf4s50_1`` delay cell and a
``clkbuf_4`` driver (``im2c_clock_forward``). The delay stands in for the
launch flops' clock-to-output and output buffer, aiming at data 0.2 ns
ahead of the clock at the pins. On run 30 it arrives at its pin 4.06 to
4.48 ns after the ``core_clk`` edge at ss and 1.55 to 1.71 ns at ff. The lanes' windows, skews and insertions as
built are in *im2c lane timing as built*, generated from the same database.

In scan shift the tester drives ``core_clk``, ``tx_fclk`` and ``rx_fclk``
with one 25 MHz scan clock, and ``out_fclk`` follows it. No tree holds a
clock multiplexer.

Reset and test
==============

.. list-table::
   :header-rows: 1

   * - Port
     - Function
     - Chip must
   * - ``rst_n``
     - active low, asserted asynchronously, released through a two-flop
       synchronizer in each domain (core, transmit, receive)
     - deliver it 5.0 ns after the ``core_clk`` edge at the block's
       registers, as the constraints time it
   * - ``scan_en``
     - scan shift enable, also the test enable of every clock gate
     - hold it at 0 in functional operation, and in shift deliver it 5.0 ns
       after the scan clock edge at the block's registers
   * - ``test_mode``
     - 1 in scan test: bypasses the reset synchronizers and the soft lane
       resets, and opens the gates on ``scan_out``
     - hold it static, 0 in functional operation
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - chain inputs and outputs, ``scan_out`` low while ``test_mode`` is 0
     - time them against the scan clock (-max 10 and -min 0 ns)

The eight chains were stitched after placement (``reports/scan_chains.rpt``
of run 30), and ``make check-scan`` shifted a pattern through each of them
on the final netlist. Every chain holds one clock domain. The twelve
falling-edge capture flops of each input lane stand at the head of its
chain, ahead of the rising-edge flops.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - First flop
     - Last flop
   * - 0
     - ``core_clk``
     - 1,670
     - ``u_envelope.q_high_product[14]``
     - ``u_fft.g_stage[2].u_stage.line_re[54][11]``
   * - 1
     - ``core_clk``
     - 1,670
     - ``u_fft.g_stage[2].u_stage.line_im[60][4]``
     - ``u_bin_proc.dc_gradient_im[12]``
   * - 2
     - ``core_clk``
     - 1,670
     - ``u_bin_proc.source_t4_first[9]``
     - ``u_constraint.subtract_address[2][7]``
   * - 3
     - ``core_clk``
     - 1,670
     - ``u_fft.g_stage[2].u_stage.g_twiddle.u_twiddle.u_cmul.re_im_high[8]``
     - ``u_fft.g_stage[6].u_stage.g_twiddle.u_twiddle.factor_re[8]``
   * - 4
     - ``core_clk``
     - 1,670
     - ``u_fft.g_stage[3].u_stage.line_im[0][6]``
     - ``u_align.log_count[8][1]``
   * - 5
     - ``core_clk``
     - 1,670
     - ``u_config.queue_words[4][15]``
     - ``out_valid``
   * - 6
     - ``tx_fclk``
     - 244 (12 falling edge)
     - ``u_tx_lane.capture_q[0]``
     - ``u_reset_tx.second_stage``
   * - 7
     - ``rx_fclk``
     - 244 (12 falling edge)
     - ``u_rx_lane.capture_q[11]``
     - ``u_rx_lane.fifo_memory[6][3]``

The 10,508 scan flops are every flop of the block. The 26 launch flops of the output lane are in chain 5,
so while ``test_mode`` is 1 the output lane carries scan data on the scan
clock and the baseband must ignore it. After a scan test the SRAMs hold
random words (see *Findings on the RTL*), and ``rst_n`` must be applied
before functional use. After ``rst_n`` the block clears its own state as
*IM2 canceller: interface*, *Resets*, describes.

Constraints
===========

The chip must time the block with the two sign-off constraint files, one
per mode:

* ``constraints/im2c_func.sdc`` for functional operation: the clocks and
  uncertainties above, ``scan_en``, ``test_mode`` and ``scan_in`` held at 0,
  the lane windows at the pins, the output window against ``out_fclk``, the
  bounds on the lane crossings, and the 5% derate with 10% on the SRAMs.
* ``constraints/im2c_shift.sdc`` for scan shift: one 40 ns scan clock on
  the three clock ports, ``test_mode`` at 1, and -max 10 and -min 0 ns on
  every other port.

Both read the sign-off tool's ``/opt/signoff/sdc.tcl`` for
``at_mean_arrival``, which places the ``rst_n`` and ``scan_en`` budgets
against the mean clock arrival at the block's registers. A chip-level
session needs that file or the same reference. ``constraints/im2c_flow.sdc``
frees ``scan_en`` for the flow's repairs and is not for the chip.

Every input is modelled as driven by ``sky130_fd_sc_hd__buf_4`` and every
output as loaded with 20 fF. The lane figures hold only while the front
ends and the baseband stay within that (*im2c lane timing as built*, *What
the other side must hold*). The lane clocks are asynchronous to ``core_clk``
and to each other, and their crossings are bounded to one ``core_clk``
period with hold cut, so the chip must not add a relation between them.

SRAM views
==========

The seven macros are the kit's ``sky130_sram_1kbyte_1rw1r_32x256_8`` (five)
and ``sky130_sram_2kbyte_1rw1r_32x512_8`` (``u_tx_spectra`` and
``u_rx_align``). The kit gives them a typical Liberty view only
(``TT_1p8V_25C``), which sign-off uses at every corner with its delays
derated by 10%. Every timing figure through an SRAM is therefore an
estimate: the reads that land at the falling edge with half a period to
their registers, the read-modify-write of the weights and the bin power,
and the SRAM clock pins' part of the ``core_clk`` insertion. So are the
power, which takes the SRAMs' Liberty power and the assumed 4 mW each, and
the IR drop. The lane figures do not touch an SRAM. DRC and LVS treat the
macros as black boxes.

Open items
==========

Run 42 (commit ``58b73da``, ``runs/42_clean_run.rst``) passes sign-off
in both modes at every corner (SIGNOFF PASS), and ``signoff/pending`` is
empty. The misses of run 30 that this section listed until then (setup
at ss on the ``u_tx_spectra`` read, 38 slew pins, one clock pin's slew at
tt, 51 antenna nets) are closed in that run. The clock, IR-drop, power
and output-lane figures above are still run 30's (and run 18's where a
line says so); run 42's are in the README and in its run record, and the
lane timing sheet (``doc/lane_timing.rst``) is run 42's.

Setup at ss leaves +0.004 ns on the worst path (the twiddle multiplier of
FFT stage 2), so the block has almost no setup margin at ss beyond the
clock uncertainty that the constraints already hold.

The README and the design review name these further weaknesses:

* The block has 72,688 synthesized cells (run 42; 72,695 in run 30) against the plan's 38,000. This
  changes nothing at the pins but costs power and area, and the outline is
  already fixed.
* The ``core_clk`` insertion meets 4.0 ns at ss with 93 ps to spare in run 42 (3.907 ns; 57 ps in run 30), and
  the SRAM clock pins' share of it rests on the SRAMs' typical view.
* The flow's own reports, with both corners in one session, show the
  output lane about 3 ns worse than sign-off. Only sign-off's figures and
  the lane timing sheet hold.

The algorithm's own limits (the DC term of the replica and the transmit
level at which bin 0 clips) are in *IM2 canceller (im2c): specification*,
*Fixed-point choices*.

Findings on the RTL
===================

We checked two further findings against the RTL (``rtl/``) and the routed
netlist of run 15. Both hold. The RTL is frozen, so neither is fixed.

**The SRAM chip selects are not held off during scan shift.** Every SRAM
wrapper drives the macro's selects straight from the unit's request flops:
``csb0`` is the inverse of ``write_enable | read0_enable``, ``web0`` the
inverse of ``write_enable`` and ``csb1`` the inverse of ``read1_enable``,
with no term in ``scan_en`` or ``test_mode``. The request flops are scan
flops, and the macros' ``clk0`` and ``clk1`` come straight from
``core_clk`` leaf buffers, with no clock gate. In shift every scan clock
therefore clocks all seven macros while the select flops carry the scan
data passing through them, so each macro is read and written at random
addresses (the address and data flops are in the chains too). In run 15's
netlist the selects came from these flops (the RTL and its synthesis are
the same in run 18, which was not read again for them):

.. list-table::
   :header-rows: 1

   * - Macro
     - ``csb0`` and ``web0``
     - ``csb1``
     - Chain
   * - ``u_env_window``
     - ``u_envelope.u_env_window.write_enable``
     - ``u_envelope.read_enable``
     - 0
   * - ``u_fft_delay``
     - ``u_fft.delay_read_enable`` (write and read enables merged)
     - the same flop
     - 0
   * - ``u_tx_spectra``
     - ``u_bin_proc.spectra_write_enable``
     - ``u_bin_proc.spectra_read_enable``
     - 1
   * - ``u_weights``
     - ``u_bin_proc.u_weights.write_enable``
     - ``u_bin_proc.u_weights.read1_enable``
     - 1 and 2
   * - ``u_fft_reorder``
     - ``u_bin_proc.reorder_write_enable``
     - ``u_bin_proc.source_t4[1]`` (merged with ``reorder_read_enable``)
     - 2
   * - ``u_bin_power``
     - ``u_bin_proc.power_write_enable`` (byte mask from
       ``power_write_mask``)
     - ``u_bin_proc.power_read_enable``
     - 2
   * - ``u_rx_align``
     - ``u_align.port_write``, and ``u_align.port_read`` for the port 0
       read
     - ``u_align.port1_read``
     - 4

The effects on the chip are:

* Every macro's contents are lost in a scan test, so the block must be reset
  (``rst_n``) before functional use.
* The random accesses add SRAM power to shift power at the 25 MHz scan
  clock. Neither was analysed. Sign-off's power and IR figures are for the
  functional workload only.
* The read data registers capture macro outputs, which a pattern generator
  sees as unknown (the macros are black boxes), so those registers must be
  masked in capture.

Gating each select with ``scan_en`` in the two SRAM wrappers would hold the
macros off in shift. It would be an ECO patch on the frozen RTL.

**STATUS.readback_lost can never be set.** In ``im2c_config`` the bit is set
only by ``readback_drop = staged_valid & queue_full & ~queue_pop``, a read
that finds all eight queue entries full in a cycle in which no word leaves.
A word leaves in every cycle in which the queue is not empty and no
cancelled sample takes the output slot (``readback_ready = ~release_valid``
in ``im2c_constraint``). Beyond its first word the queue can therefore grow
only in a cycle with a sample, and it shrinks in every other cycle without
a new read. Samples leave about once every ten core cycles at most (seven
lane slots of 16.276 ns), and reads arrive at most once a transmit slot (about 0.68 a core
cycle), so the queue drains between samples and cannot reach eight words.
*IM2 canceller: interface*, *Configuration packets*, states the same and
says that the bit stays 0. In run 15's sign-off coverage the line
``if (readback_drop)`` is the only uncovered line of ``im2c_config``. This
is an argument from the rates, not a formal proof.

The effect on the chip is small. The bit always reads 0, so software learns
nothing from it, and the logic behind it (one scan flop, its set and clear
terms and one read multiplexer input) serves no function.

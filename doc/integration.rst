==================================
IM2 canceller: integration notes
==================================

``im2c`` is one flat sky130hd block of 2,904.9 x 1,947.5 um with seven SRAM
macros, one supply pair (``VDD``, ``VSS``) and three clock domains. It takes
two center-aligned DDR input lanes from the front ends and drives one
edge-aligned SDR output lane to the baseband. These notes give what chip
integration needs to place, feed, clock and test it.

The design is signed off as one level, ``im2c``, and the chip takes the
build's final database. Release 2.0 is revision 2 of the block: its RTL
deselects both ports of every SRAM while ``scan_en`` is high and clocks
each SRAM port and most register groups through clock gates (*IM2
canceller (im2c): specification*, *SRAM wrappers (revision 2)*, *Clock
gating (revision 2)*). Release 1.4 had the same deselect as ECO 1, 14 OR2
gates added to release 1.3's routed database. The build described here,
run 55, is revision 3: revision 2 with the RTL mends of the T1 window read,
the transmit lane clear and the adaptation reset (*IM2 canceller (im2c): specification*, *Memory ports by slot*, *Slot table*), a root
buffer at the pin for each top buffer of the ``core_clk`` tree (*Clocks,
modes and resets*), and a second setup repair in the ECO round.

Run 54 (``9a3b750``) built the block from an empty folder up to fill, and
run 55 (``6d61cf7``) ran the ECO round from fill on a copy of run 54's
build, then the final stage, GDS and ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` (**SIGNOFF PASS**, 29 passed). The flow of the two
commits differs only in the ECO round's script, so run 54's stages up to
fill are those of ``6d61cf7``. Every figure below is from run 55
(``6d61cf7``, on run 54's build up to fill) unless it names another run.
Sign-off's figures are read from run 55's sign-off report, and the
project's come from the make target named at each (*Sources of the
figures*). Power, IR drop and every timing figure through an SRAM rest on
the SRAMs' typical-only views and are estimates.

The flow's ``make final`` writes the database, GDS, DEF, netlist and one
SPEF for each of ss and ff (``build/im2c/6_final.*``). Sign-off extracts
its own SPEF for ss, tt and ff (``build/signoff/im2c/parasitics``). ``make
handoff`` gathers the views for the chip from the build's final database
and that extraction into ``build/im2c/handoff/``: the database, DEF and
GDS, a LEF abstract, a Liberty model for each of ss, tt and ff (each
written with only its own corner loaded), the netlist with and without
supply pins, sign-off's SPEF, the ``func`` and ``shift`` constraints
expanded so that they read without the project's own Tcl procedures, and a
manifest of checksums and the commit. ``make check-handoff`` reads every
view back. After run 55's sign-off, ``make handoff`` and ``make
check-handoff`` ran in its own build at ``6d61cf7`` on its final database
and sign-off extraction: the manifest lists 15 files (``commit 6d61cf7
(dirty)``, the one local change being the ``runs/signoff.csv`` that the
run's ``--record`` wrote), and 34 checks passed.

Pins
====

Pins stand on the die edge. Each signal pin is a 0.3 x 1.2 um shape on met2
(north and south edges, 4.6 um pitch within a group) or met3 (west and east
edges, 4.08 um pitch). ``make pin-table`` on run 55's ``6_final.odb``
prints the table below, the same as on release 2.0's (run 51), release
1.4's (run 45) and run 42's databases. Pins are
listed west to east on the north and south edges and south to north on the
west and east edges, and the span gives the lower-left corners of the first
and last pin shapes.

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

Signals route on met1 to met4 and met5 carries only the supply, in 71
horizontal straps 3.2 um wide that run from the west to the east die edge,
``VSS`` and ``VDD`` alternating every 27.2 um (36 ``VSS`` straps, the first
at y 22.9 um and the last at y 1,926.9 um, and 35 ``VDD``). Each strap has a
1.6 x 3.2 um pin shape at both ends. The chip's ring must feed every strap
at both the west and the east edge, because the IR-drop analysis takes
exactly those 142 points (72 on ``VSS``, 70 on ``VDD``, the ``[power]``
table of ``signoff/im2c.toml``) as ideal sources. The block uses met1
to met4 for its own signals over its whole area outside the keep-out, and
met5 for its supply, so the chip must route nothing over it.

Run 55's sign-off (``ir``, static, on the functional workload) found these
worst drops against the specification's 3% per rail. They are estimates
(see below).

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Where
   * - ``VDD``
     - 0.429%, 7.72 mV
     - ``core_clk_branch_l2_6`` (1,331.7, 1,389.9 um)
   * - ``VSS``
     - 0.437%, 7.87 mV
     - ``u_fft.g_stage[2].u_stage.u_gate.u_gate_clone83_leaf_0`` (1,345.5, 1,321.9 um)

The analysis spreads the power of sign-off's ``power`` check over the
cells: 142.72 mW at tt on the bench's sustained workload (clock 35.99 mW,
sequential 37.12 mW, combinational 33.02 mW, SRAMs 36.60 mW), against
171.3 mW in release 1.4 (run 45). Each SRAM takes its Liberty power from
that activity, 0.43 to 3.26 mW now that its port clocks run only in access
cycles, plus the 4 mW per macro that the specification assumes, so 4.43 to
7.26 mW a macro. The SRAM
power is thus an assumption, and both the power and the IR figures are
estimates. The drop of the chip's own grid up to the strap ends adds to the
block's, so the chip must hold its drop at those points within the rest of
the 3%. Scan shift was not analysed for power or IR drop.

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
obstructions so that the chip router sees them, as the abstract of our
hand-off of run 55's database does (``make check-handoff``, 8
obstruction areas, the seven macros and the keep-out).

The floorplan check (the script of ``make check-floorplan``) finds no row,
instance, pin or met1 to met4 supply shape inside the keep-out on run 55's
placed database (``3_3_place_dp.odb``, from run 54's build), where its
scan-chain item passes too. On run 55's ``6_final.odb``, ``make
check-keepout-wires`` decodes every routed wire: none of the 575,190
segments, 5,354 patches and 607,523 vias of its 85,996 routed nets lies
inside the keep-out. Its self-test adds one met2 segment across the
keep-out and sees the check fail.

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

``core_clk`` enters on the north edge and reaches 10,112 flops, the 14 SRAM
clock pins and 696 clock gates (the 53 gates of the RTL and their clones).
Each SRAM clock pin is driven by its port's clock gate, which stands beside
the pin. The chip's tree must balance against these arrivals, measured by
``make measure`` (``check-core-clock``) on run 55's database:

.. list-table::
   :header-rows: 1

   * - Sinks
     - After the pin at ss (ns)
     - After the pin at ff (ns)
   * - flops
     - 3.166 to 3.719
     - 1.194 to 1.397
   * - SRAM clock pins (estimate)
     - 3.233 to 3.518
     - 1.200 to 1.318
   * - clock gates
     - 2.221 to 3.202
     - 0.859 to 1.224

Insertion is 3.719 ns at ss and 1.397 ns at ff, and skew over the flops
and SRAM clock pins 0.552 and 0.203 ns, against 4.0 and 0.8 ns. The latest
flop (``u_fft.g_stage[6].u_stage.g_twiddle.u_twiddle.u_cmul.re_im[29]``)
sits behind the clock gate of FFT stage 6, 281 ps inside the limit at ss.
Sign-off (``clocks``) gives a worst clock slew of 145.9 ps at tt against
150 ps. The 28 registers at the ports in ``core_clk`` arrive within
0.162 ns of the mean ``core_clk`` arrival (3.275 ns) at ss, against 0.5 ns.

Each input lane's capture flops hang on one buffer fed straight from the
lane's clock pin. ``make measure`` (``check-lane-clocks``) puts them 0.394 ns
(``tx_fclk``) and 0.398 ns (``rx_fclk``) after the pin at ss and 0.159 and
0.162 ns at ff, with at most 0.017 ns of skew over the 26 capture flops of a
lane. The rest of each lane domain sits behind delay buffers near the
core's mean arrival, so that in scan shift every register is within 1.2 ns
of the scan clock's mean (0.416 ns at ss in run 55's sign-off).

``out_fclk`` is ``core_clk`` taken from the leaf that clocks the output
lane's launch flops, through a ``clkdlybuf4s50_1`` delay cell and a
``clkbuf_4`` driver (``im2c_clock_forward``). The delay stands in for the
launch flops' clock-to-output and output buffer, aiming at data 0.2 ns
ahead of the clock at the pins. ``make measure`` (``check-output-skew``)
has it at its pin 4.054 to 4.481 ns after the ``core_clk`` edge at ss and
1.545 to 1.707 ns at ff, with data 0.091 to 0.209 ns ahead of it at ss and
0.108 to 0.134 ns at ff. Sign-off's output setup slack is +0.075 ns at ss
and its output hold slack +0.225 ns at ss and +0.372 ns at ff. The lanes'
windows, skews and insertions as built are in *im2c lane timing as built*,
which names the run it was generated from.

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
       registers, as the constraints time it, and have the front ends send
       nothing in the slots at the first two rising edges of each lane
       clock after it rises (three when it rises at an edge)
   * - ``scan_en``
     - scan shift enable, the test enable of every clock gate except the
       SRAM port gates, and the deselect of both ports of every SRAM
     - hold it at 0 in functional operation, and in shift deliver it 5.0 ns
       after the scan clock edge at the block's registers
   * - ``test_mode``
     - 1 in scan test: bypasses the reset synchronizers and the soft lane
       resets, and opens the gates on ``scan_out``
     - hold it static, 0 in functional operation
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - chain inputs and outputs, ``scan_out`` low while ``test_mode`` is 0
     - time them against the scan clock (-max 10 and -min 0 ns)

The eight chains were stitched after placement. The table is from run 55's
``reports/scan_chains.rpt`` (run 54's scan stage). Every chain holds one
clock domain, and the twelve falling-edge capture flops of each input lane
stand at the head of its chain, ahead of the rising-edge flops. Synthesis
left the 31 port 1 read data flops of ``u_rx_align``'s wrapper without an
instance prefix (``read1_data``), as the netlist names them.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - First flop
     - Last flop
   * - 0
     - ``core_clk``
     - 1,686
     - ``u_envelope.u_env_window.write_data[3]``
     - ``u_fft.g_stage[2].u_stage.line_re[40][0]``
   * - 1
     - ``core_clk``
     - 1,686
     - ``u_fft.g_stage[2].u_stage.line_im[40][10]``
     - ``u_fft.u_stage1.read_pointer[3]``
   * - 2
     - ``core_clk``
     - 1,686
     - ``u_constraint.t3_offset[3][4]``
     - ``read1_data[2]``
   * - 3
     - ``core_clk``
     - 1,686
     - ``read1_data[21]``
     - ``u_fft.g_stage[2].u_stage.line_im[14][12]``
   * - 4
     - ``core_clk``
     - 1,686
     - ``u_align.read0_data[26]``
     - ``u_fft.g_stage[2].u_stage.line_re[23][15]``
   * - 5
     - ``core_clk``
     - 1,682
     - ``u_fft.g_stage[2].u_stage.line_re[25][15]``
     - ``out_data[0]``
   * - 6
     - ``tx_fclk``
     - 244 (12 falling edge)
     - ``u_tx_lane.capture_q[0]``
     - ``u_reset_tx.second_stage``
   * - 7
     - ``rx_fclk``
     - 244 (12 falling edge)
     - ``u_rx_lane.capture_q[6]``
     - ``u_rx_lane.capture_i[0]``

The 10,600 scan flops are every flop of the block. ``make check-scan``
shifted a pattern through every chain of run 55's final netlist with no
bit wrong at ``scan_out`` (``PASS 8 chains, 10600 flops``),
and ``make check-xreset`` found every output known after reset in a
four-state simulation of that netlist (``PASS 35 output bits known in 413
samples``). The 26 launch flops of the output lane are in chain 5, so while
``test_mode`` is 1 the output lane carries scan data on the scan clock and
the baseband must ignore it.

In shift (``scan_en`` high) both selects of every SRAM are held high, so
the macros take no access and keep their contents. A port's clock gate can
still pass scan clock edges when its select flop holds a 1 of scan data
(20,533 edges over the 14 ports in 3,404 shift cycles), but with the select
high the macro does nothing with them. ``make check-scan`` counts the shift
cycles with any select low:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Shift cycles with a select low
   * - final (run 55)
     - 0 of 3,404
   * - final (run 55) with ``u_weights``' ``csb1`` gate ignoring ``scan_en`` (self-test)
     - 1,285 of 3,404
   * - release 1.4 final (run 45)
     - 0 of 3,372
   * - release 1.3 final (run 45, run 43's build)
     - 3,247 of 3,372

In a capture cycle (``scan_en`` low, ``test_mode`` high) the macros are
accessed as in functional operation, with the requests, addresses and data
that the chains have loaded. The read data registers then capture macro
outputs, which a pattern generator sees as unknown (the macros are black
boxes). Masking or constraining those cycles is left to the pattern
generator, as *IM2 canceller: interface*, *Scan test*, states. Because
capture cycles can write the macros and every flop holds scan data,
``rst_n`` must be applied after a scan test, before functional use. After
``rst_n`` the block clears its own state as *IM2 canceller: interface*,
*Resets*, describes.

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
session needs that file or the same reference, or the expanded copies in
the hand-off views. ``constraints/im2c_flow.sdc`` frees ``scan_en`` for the
flow's repairs and is not for the chip.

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
the select paths, and the SRAM clock pins' part of the ``core_clk``
insertion. So are the power, which takes the SRAMs' Liberty power and the
assumed 4 mW each, and the IR drop. The lane figures do not touch an SRAM.
DRC and LVS treat the macros as black boxes.

Each SRAM port's clock gate opens in the cycle of the port's access, from
the select flop a cycle ahead, so the read still lands at the falling edge
of that cycle. Sign-off times the gates' enables and the selects with the
rest of the block (``slack``, every corner, both modes). The SRAM clock
pins' arrivals above rest on the macros' typical view.

Open items
==========

Run 55 passed sign-off in both modes at every corner, with ``tb/pending``
empty. These weaknesses remain, each from run 55 (``6d61cf7``) unless it
names another run:

* Setup at ss leaves +0.032 ns in the bin processor
  (``u_bin_proc.product_b_im[10]`` to
  ``u_bin_proc.u_source_product.re_im_high[20]``) and +0.075 ns at the
  output lane (``out_data[15]``), so the block has little setup margin at
  ss beyond the clock uncertainty that the constraints already hold.
  Release 1.4's rebuilds parted by up to 0.16 ns of setup margin (runs 42,
  45 and 46). Release 2.0's rebuilds at eight threads on this machine are
  equal (runs 48 and 51 up to fill, runs 50 and 51 through GDS), and a
  rebuild at four threads equals run 51 through global route (run 52).
  Run 54's build and run 55's ECO round have not been repeated, and none
  was run on another machine.
* The ``core_clk`` insertion meets 4.0 ns at ss with 281 ps to spare
  (3.719 ns), and the clock slew at tt is 145.9 ps against 150 ps. The SRAM
  clock pins' share of the insertion rests on the SRAMs' typical view.
* The block has 71,999 synthesized cells against the plan's 38,000. This
  changes nothing at the pins but costs power and area, and the outline is
  fixed.
* The flow's own reports, with both corners in one session and the flow's
  constraints, show the output lane far worse than sign-off: run 55's
  ``reports/6_final.rpt`` gives ``out_data[15]`` -2.74 ns of setup slack at
  ss, where sign-off has +0.075 ns. Only sign-off's figures and the lane
  timing sheet hold.
* The read pins of ``u_tx_spectra`` (port 1, south row) detour in global
  routing: 32 of its 43 port 1 nets run over 100 um beyond their direct
  length, worst 721 um at ``dout1[15]`` (``make macro-detours`` on run 55's
  ``5_1_grt.odb``, from run 54's build). The read meets timing.
* Capture cycles still access the macros (see *Reset and test*).

The algorithm's own limits (the DC term of the replica and the transmit
level at which bin 0 clips) are in *IM2 canceller (im2c): specification*,
*Fixed-point choices*.

Findings on the RTL
===================

We checked two findings against the RTL (``rtl/``) and the release's final
database. Both hold in release 1.3. Release 1.4 fixed the first in the
layout (ECO 1), and release 2.0 fixes it in the RTL.

**The SRAM chip selects are not held off during scan shift (fixed in
release 2.0's RTL).** In release 1.3 every SRAM wrapper drives the macro's
selects straight from the unit's request flops: ``csb0`` is the inverse of
``write_enable | read0_enable``, ``web0`` the inverse of ``write_enable``
and ``csb1`` the inverse of ``read1_enable``, with no term in ``scan_en``
or ``test_mode``. The request flops are scan flops, and the macros'
``clk0`` and ``clk1`` come straight from ``core_clk`` leaf buffers, with no
clock gate. In shift every scan clock therefore clocks all seven macros
while the select flops carry the scan data passing through them, so each
macro is read and written at random addresses (the address and data flops
are in the chains too). In run 42's final database the selects come from
these flops (the fan-in of each select pin traced to its registers, chains
from the run's chain lists):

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
     - 1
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
     - 1 and 2
   * - ``u_bin_power``
     - ``u_bin_proc.power_write_enable`` (byte mask from
       ``power_write_mask``)
     - ``u_bin_proc.power_read_enable``
     - 2
   * - ``u_rx_align``
     - ``u_align.port_write``, and ``u_align.port_read`` for the port 0
       read
     - ``u_align.port1_read``
     - 3 and 4

Release 2.0's wrappers OR ``scan_en`` into ``csb0`` and ``csb1`` of every
macro, as ECO 1 did in release 1.4's layout, and clock each port through a
gate opened by its select. The gate-level scan check counts 3,247 of 3,372
shift cycles with a select low in release 1.3 (run 45) and none in run
55's final netlist (*Reset and test*). With the deselect the macros keep
their contents through shift, and their accesses no longer add to shift
power. The same flops still drive the selects in a capture cycle, which
accesses the macros as in functional operation, so the pattern generator
must mask or constrain the read data registers, and ``rst_n`` must follow a
scan test.

**STATUS.readback_lost can never be set.** In ``im2c_config`` the bit is set
only by ``readback_drop = staged_valid & queue_full & ~queue_pop``, a read
that finds all eight queue entries full in a cycle in which no word leaves.
A word leaves in every cycle in which the queue is not empty and no
cancelled sample takes the output slot (``readback_ready = ~release_valid``
in ``im2c_constraint``). Beyond its first word the queue can therefore grow
only in a cycle with a sample, and it shrinks in every other cycle without
a new read. Samples leave about once every ten core cycles at most (seven
lane slots of 16.276 ns), and reads arrive at most once a transmit slot
(about 0.68 a core cycle), so the queue drains between samples and cannot
reach eight words. *IM2 canceller: interface*, *Configuration packets*,
states the same and says that the bit stays 0. In run 55's sign-off
coverage, ``if (readback_drop)`` and the set below it are the only
uncovered lines of ``im2c_config``. This is an argument from the
rates, not a formal proof.

The effect on the chip is small. The bit always reads 0, so software learns
nothing from it, and the logic behind it (one scan flop, its set and clear
terms and one read multiplexer input) serves no function.

Sources of the figures
======================

Every figure above is from run 55 (``6d61cf7``, on run 54's build up to
fill) unless it names another run. Sign-off times one corner a session on
its own extraction. The figures that no log of run 55 holds we made at
``6d61cf7`` on run 55's databases, with a build folder of our own, so no
stage was rebuilt.

.. list-table::
   :header-rows: 1

   * - Figures
     - Source
   * - die size, synthesized cells, IR drop, power, clock slew and port
       register skew, slack, coverage
     - run 55's sign-off report (``signoff run --record`` inside ``make
       signoff``)
   * - ``core_clk``, lane and output clock arrivals and skews,
       utilization, routed wires in the keep-out
     - run 55's ``make measure`` on its final database (in ``make
       signoff``)
   * - the latest flop's clock gate
     - its clock path traced in an OpenROAD session on run 55's
       ``6_final.odb``
   * - scan shift, select count, its self-test and four-state reset
     - run 55's ``make check-scan``, ``make check-scan-selects-selftest``
       and ``make check-xreset`` on the final netlist (in ``make
       signoff``); release 1.3's and 1.4's counts from run 45
   * - chain table
     - run 55's ``reports/scan_chains.rpt`` and chain lists (run 54's scan
       stage)
   * - pin table
     - ``make pin-table PIN_DB=`` run 55's ``6_final.odb``
   * - keep-out on the placed database
     - the script of ``make check-floorplan`` on run 55's
       ``3_3_place_dp.odb`` (run 54's build)
   * - self-test of the routed keep-out check
     - ``make check-keepout-wires-selftest`` on run 55's ``6_final.odb``
   * - SRAM read pin detours
     - ``make macro-detours`` on run 55's ``5_1_grt.odb`` (run 54's build)
   * - hand-off manifest and read-back
     - ``make handoff`` and ``make check-handoff`` in run 55's build, after
       its sign-off run
   * - lane timing comparison
     - ``make lane-timing`` on run 55's database (the sheet *im2c lane
       timing as built*)
   * - flow's output slack
     - run 55's ``reports/6_final.rpt`` (the final stage)

These were not measured again:

* the pin shapes and pitch and the strap widths and pitch, read in
  OpenROAD sessions on run 42's database (the floorplan script and the pin
  table are unchanged since)
* the select flops of each macro, traced on run 42's final database
  (release 1.3's findings, which the table above describes)
* the constraint settings (drive, load, budgets and derates), which are the
  text of ``constraints/`` at ``6d61cf7``
* the placement margin at the keep-out's west edge, a flow setting
* the rate argument for ``STATUS.readback_lost``, which is reasoning

Scan shift power and IR drop were never analysed, and no SRAM figure exists
at a corner other than typical.

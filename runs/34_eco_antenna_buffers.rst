=====================================================================
Run 34: buffers for pins over twenty diodes (trial)
=====================================================================

The antenna round puts up to twenty diodes at a pin; pins that need
more were left, and in run 30 29 of the 51 nets over the rule ended in
SRAM pins (``addr1`` of ``u_rx_align`` at ratios up to 12,000 against
3,669). An SRAM input has a gate area of 0.06 um2 in the flow's view; a
``buf_8`` input has 0.7425 um2 and a flop's ``D`` 0.159 um2.

``insert_antenna_buffers`` (``flow/lib/eco.tcl``) puts a ``buf_8`` beside
each such pin, so that the long wire ends at the buffer's input and the
short net from the buffer to the pin carries the buffer's output
diffusion. The buffer's input gets the diodes that the wire's ratio,
scaled by the two gate areas, needs (one at least). Clock pins are left.

This trial took run 32's ECO routes (``5_4_eco_routed``) and ran the
antenna round (with the slew repair of the diode nets), its route and the
final stage at ``e53f438``'s scripts with the buffers on, at 6 threads::

    antenna nets 276 on the ECO routes, 965 diodes on 269 pins, 30 pins over the diode limit,
    0 clock pins left; 30 buffers with 30 diodes on pins over the limit
    [INFO RSZ-0039] Resized 79 instances.
    [INFO RSZ-0038] Inserted 40 buffers in 36 nets.
    eco antenna: 1144 cells new, resized or moved; 460 nets to route again
    router violations 0

``check_antennas`` on the final database and our own OpenSTA session (one
corner a session, the final stage's extraction, the kit's typical SRAM
Liberty with a 10% derate; not sign-off):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 32 (no buffers)
     - Run 34 (buffers)
   * - antenna nets
     - 48 (29 pins into SRAMs)
     - 19 (none into an SRAM; 6 on core_clk branch nets, 13 on logic and clock-gate inputs)
   * - setup at ss, core_clk
     - -0.18 ns (``spectra_read_data[16]``)
     - -0.19 ns (same endpoint; the detour is still in this floorplan)
   * - hold at ff
     - +0.06 ns
     - +0.07 ns
   * - slew over 1 ns at ss (besides the listed SRAM address and mask pins)
     - 0
     - 0

``e53f438`` turns the buffers on by default. Not run on this trial:
sign-off, DRC, LVS.

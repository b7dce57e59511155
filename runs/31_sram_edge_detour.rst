=====================================================================
Run 31: the read-port detour at the south SRAM row's top edge
=====================================================================

Commit ``c4c0dab``, ``make final THREADS=8`` from a clean clone on a new
machine, stopped by hand after the global-route stage: its tree and
global-route databases served the analysis below. It is not a bit-exact
repeat of run 30 on the older machine (first route 5,141,997 um against
5,143,632 um; antenna nets after jumpers 281 against 269), though the
commit's flow is the same.

Stage times (s)::

    1_synth 68   2_floorplan 11   3_1_place_gp 1509   3_2_scan 19   3_3_place_dp 82
    4_cts 379   4_cts_shift_hold 31   5_1_grt 1784

The question
------------

In runs 25 to 30 the only setup misses at ss were the half-cycle read of
``u_tx_spectra`` (the SRAM gives read data after the falling edge; 5.6 ns
to the next rising edge) into ``spectra_read_data``, through 12 to 14
``wire`` buffers along the macro's top edge and back.

What the global routes show
---------------------------

On run 31's global-route database, the guides of the net from
``u_tx_spectra``'s ``dout1[16]`` pin (x = 402.5 um, top edge at
y = 483.8 um) climb on met4 from the pin's grid cell (y 476.1 to 483.0,
inside the macro) to the row above (483.0 to 489.9, of which the macro
takes the lowest 0.8 um), run east on met3 along that row to x = 745 um,
the macro's east end, step up one row there on met4, and come back west
on met3 to a buffer at x = 397 um; the last load, a ``nand2_1``, stands
at (403, 503), 20 um above the pin. ``dout1[13]`` and ``[17]`` go the
other way, to x = 48 um, the macro's west end. The chain of buffers that
repair put in follows these guides.

The router takes every vertical edge out of the grid cells that a macro
touches, the upward edges of the row that holds the macro's top 0.8 um
among them, and adds one track for a top-edge pin only on the edge out
of the cell where it places the pin, which is inside the macro. From the
row above the edge, such a net can leave upward only past the macro's
ends.

``make macro-detours`` (``scripts/macro_detours.tcl``, written for this
run) on run 31's global-route database, after repair, guide length less
half perimeter by macro and port::

    macro                              port    nets   over 100  excess um worst
    u_bin_proc.u_tx_spectra.u_sram     1         43         32      14254 759 um (dout1[17])
    u_bin_proc.u_weights.u_sram        1         42          2        368 125 um (addr1[6])
    u_bin_proc.u_bin_power.u_sram      1         42          4        643 152 um (addr1[5])
    u_fft.u_fft_delay.u_sram           1         42          0       -123 5 um (csb1)
    u_bin_proc.u_weights.u_sram        0         79         36      13182 488 um (din0[22])

The port 0 pins (write data and address, on the macros' outer edges)
detour in every macro, since their nets come round the macro from the
logic; they are not on a timing-critical path.

The experiment
--------------

The tree database, in a scratch session at 4 threads: the three south
macros moved by 0 or by -1.1 um (top edges 0.8 um and -0.3 um from a
grid line), ``pin_access`` and the stage's first ``global_route`` (same
layer adjustments, ``-resistance_aware``, 50 congestion iterations), no
repair; the same detour figures:

.. list-table::
   :header-rows: 1

   * - Port 1 nets over 100 um, excess (um)
     - top edge 0.8 um above a line
     - top edge 0.3 um below a line
   * - ``u_tx_spectra``
     - 32, 15,646
     - 0, 118
   * - ``u_bin_power``
     - 7, 1,687
     - 4, 657
   * - ``u_weights``
     - 4, 743
     - 1, 513
   * - total wirelength, overflow
     - 5,141,997 um, 0
     - 5,124,264 um, 0

The port 0 figures and the north row were the same in both.

What changed
------------

``c38b601`` sets the south row's grid offset to 6.6 um, so the top edges
stand 0.3 um below a grid line (the macros move down 1.1 um; the north
row is unchanged). The same commit gives lane flops that the tree builder
left on a branch net a leaf of their own, and repairs the diode nets'
drivers in the ECO antenna round (runs 32 and 33).

Not run on this database: detailed route, the ECO round, sign-off. The
macro move was judged at the first global route only; run 33 carries it
through a clean run.

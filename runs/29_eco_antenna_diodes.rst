=====================================================================
Run 29 (trial 13): diodes on clock pins, up to twenty a pin
=====================================================================

The antenna round left 73 clock pins and 90 pins that needed more than ten
diodes on run 28's ECO routes. Of the 348 pins over the rule on run 26's
ECO routes, 73 were clock pins, 49 needed eleven to twenty diodes, 15
needed 21 to 40 and 27 more than 40 (counted from its antenna report with
the diode rule of ``insert_antenna_diodes``). A ``diode_2`` adds about
1 fF at ss; twenty add about 20 fF to a leaf net of 60 to 400 fF.

This trial took run 28's ECO routes (``5_4_eco_routed``) at 2 threads and
ran the antenna round with clock pins included and a limit of twenty
diodes, its route and the final stage::

    antenna nets 295 on the ECO routes, 976 diodes on 298 pins, 41 pins over the diode limit,
    0 clock pins left
    router violations 0; check_antennas after the route: 64 nets (run 28: 142)

Our own OpenSTA session on the final database and its extraction, one
corner at a time (not sign-off):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 28
     - Run 29
   * - setup at ss, core_clk group
     - +0.01 ns
     - -0.01 ns (``spectra_read_data[19]``)
   * - hold at ff
     - +0.05 ns
     - +0.06 ns

The diodes on clock pins cost about 0.02 ns of setup on the SRAM read
path; the ECO round's setup margin goes from 0.05 to 0.15 ns in the same
commit (``7690b12``) so that the round leaves room for it. Not run on this
trial: sign-off, DRC, LVS and the project's measurements.

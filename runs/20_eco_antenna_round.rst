===================================================
Run 20: the ECO antenna round on run 18's database
===================================================

Run 18 left 1,569 nets over the antenna rule after its ECO round, which
reroutes 3,357 nets after the diodes of the global-route stage were
placed. The antenna round behind ``ECO_ANTENNA=1`` checks the ECO's own
routes, places diodes, destroys the wires of the nets that got them and
routes again. We ran it as a trial with the flow of commit ``4b58a35``
on a copy of run 18's build folder from its fill database (``make eco
ECO_ANTENNA=1 THREADS=4``), wrote the final database with
``flow/im2c/final.tcl``, and ran sign-off's ``antenna``, ``parasitics``,
``slack``, ``electrical`` and ``clocks`` checks on it, each with its own
output folder.

The round's own lines::

    [INFO ANT-0002] Found 1569 net violations.
    [INFO ANT-0001] Found 1629 pin violations.
    antenna diodes 1903 on 753 pins, 800 pins over 10, 76 clock pins left
    [ERROR DRT-1231] Pin u_fft.tag_write_pointer\[1\]$_DFFE_PN0P_/RESET_B does not have access point
    eco route: stopped on u_fft.tag_write_pointer\[1\]$_DFFE_PN0P_/RESET_B (DRT-1231); 20 nets on it and its neighbours join the nets routed again
    eco route: attempt 2
    router violations 0

The route after the diodes stopped once on DRT-1231, on a flop's reset
pin that the round had not touched, and the second session, with the 20
neighbouring nets' wires destroyed, routed to 0 violations. So the round
runs to its end as a scripted stage. It took 27 minutes at 4 threads on
top of the ECO route.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Run 18 (``ECO_ANTENNA=0``)
     - Run 20 (``ECO_ANTENNA=1``)
   * - antenna nets
     - 1,569
     - 953
   * - setup at ss, ``func``
     - -0.323 ns, 74 endpoints, -8.3 ns in all
     - -0.419 ns, 86 endpoints, -8.9 ns in all
   * - hold at ff
     - +0.061 ns
     - +0.058 ns
   * - pins over the slew limit at ss, tt, ff
     - 426, 162, 104
     - 527, 190, 128
   * - pins over capacitance at ss
     - 36
     - 39
   * - clock slew at tt
     - 179 ps on 60 pins
     - 179 ps on 66 pins

The round cuts the antenna nets by 39%, but its diodes load the same long
nets that carry the slew misses (``antenna_eco_1887/DIODE`` at 4.20 ns is
the second worst slew pin), so setup and slew get worse. The 800 pins that
need more than ten diodes are left as they were, and 76 clock pins were
left without diodes by design. A net that needs more than ten diodes wants
a buffer near its sink, and the ECO round's own buffers want sizes from
estimated parasitics (run 18), before more diodes help.

``ECO_ANTENNA`` stays 0 in ``make signoff``. Not checked on this trial:
DRC, LVS, power and the project's own measurements.

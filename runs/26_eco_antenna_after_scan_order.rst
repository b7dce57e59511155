=============================================================
Run 26: the ECO antenna round on run 23's database
=============================================================

In run 20 the ECO round's antenna round (``ECO_ANTENNA=1``) took run 18's
antenna nets from 1,569 to 953 but cost 0.10 ns of setup and 101 slew
pins, so ``make signoff`` leaves it off. With the scan order of run 22
the routed design has a fifth of those nets, and we ran the round again:
``make final ECO_ANTENNA=1 THREADS=4`` on a copy of run 23's build folder
from its fill database, in a clone of ``5b3343c``, then ``signoff run
--only antenna,parasitics,slack,electrical,clocks`` on the result.

The round::

    eco: 207 cells new, resized or moved; 463 nets to route again
    antenna diodes 254 on 184 pins, 91 pins over 10, 73 clock pins left
    router violations 0

    5_4_eco 111 s, 5_4_eco_route 367 s, 5_4_eco_antenna 31 s,
    5_4_eco_antenna_route 472 s, 6_final 96 s

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Run 23 (no antenna round)
     - Run 26 (antenna round)
   * - antenna nets
     - 308
     - 145
   * - setup at ss, ``func``
     - -0.195 ns, 12 endpoints
     - -0.191 ns, 12 endpoints, 0.83 ns in all
   * - hold
     - +0.028 ns
     - +0.026 ns
   * - slew over the limit at ss, tt
     - 19, 1 pins
     - 19, 1 pins
   * - capacitance over the limit at ss, tt
     - 2, 1 pins
     - 1, 1 pins

On this database the antenna round halves the antenna nets and costs
nothing in setup, slew or capacitance, unlike run 20. It is not yet part
of ``make signoff``: run 25, the clean run of this release, was already
under way, and the release's flow must be the one that built it. Of the
nets left, 91 pins need more than ten diodes and 73 are clock pins, which
the round does not give diodes; those want a buffer on the long wire. Not
run on this trial: DRC, LVS and the project's own measurements.

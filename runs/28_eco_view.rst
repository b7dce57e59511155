=====================================================================
Run 28 (trial 12): the ECO round with the clock trees in its view
=====================================================================

Run 25's ECO round met setup in its own view (+0.003 ns) where sign-off
found -0.195 ns on the same database. Loading run 25's fill database with
the detailed-route extraction, as the round does, showed why: OpenSTA
reported 276 unannotated and 770 partly unannotated drivers, and more than
a thousand ``STA-1652`` warnings (``pin core_clk_leaf_148:198 not
found``). The clock and reset trees name each buffer's output net after
the buffer, so the SPEF's name map gave one name to a cell and a net, and
OpenSTA read the net's nodes as pins of the cell. In the round's view
``core_clk_branch_l3_1`` drove 0.02 pF in place of 0.28 pF, and core_clk
reached the flops at 2.8 ns in place of 4.0 ns. The final stage renamed
such nets before its own extraction, which is why sign-off and the flow's
final report agree (our own OpenSTA session on run 25's final database
and ``6_final_slow.spef`` read -0.195 ns on the same path as sign-off).

The same session traced the ``scan_in[7]`` slew miss: the functional
constraints hold ``scan_in[*]`` at 0 by case analysis, and repair passes
over constant nets, so the port buffer's 2,700 um net to the receive
lane's first scan flop was never buffered.

Commit ``e2ae52c`` renames the nets at the start of the global-route
stage, frees the scan inputs in the flow constraints, turns the ECO
antenna round on by default and sets a 0.05 ns setup margin in the round.
This trial ran global route to the final database on a copy of run 25's
tree database at 6 threads (the stages run by hand in that order, since
the changed inputs would have made ``make`` redo the floorplan), then
``signoff run --only antenna,parasitics,slack,electrical,clocks``.

::

    global route      1,577 nets renamed apart from instances; overflow 0
                      antenna nets 306 after jumpers, 154 after 629 diodes
    detailed route    router violations 0 (1,208 s)
    ECO round         no STA-1652 warning; setup repair from -0.477 ns to +0.050 ns in its own
                      view (69 cells sized up); no hold miss; 223 cells new, resized or moved
    antenna round     295 nets on the ECO routes, 245 diodes on 176 pins, 90 pins over ten,
                      73 clock pins left; router violations 0

Sign-off checks on the result::

    PASS  parasitics, clocks
    slack        setup at ss +0.0076 ns, hold +0.0389 ns; the setup row of signoff/pending
                 failed as stale ("nothing fails under the pending row")
    electrical   18 slew pins at ss, all SRAM inputs (din0 up to 1.148 ns); 1 capacitance pin
                 (u_tx_spectra dout1[2], 27.88 fF against 27.56 fF); scan_in[7] no longer listed
    antenna      142 nets

Setup at ss is met for the first time on a routed database, with 8 ps to
spare. The slew misses left are SRAM data inputs on nets that run round
the north macros to pins on their outer edge: the driving ``buf_4`` has
0.81 ns of slew and the pin 1.15 ns, and repair, which estimates the nets
from Steiner trees, did not see it. Not run on this trial: DRC, LVS, the
other sign-off checks and the project's own measurements.

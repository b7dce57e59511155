=====================================================================
Run 32: branch-net sinks and slew repair on the diode nets (trial)
=====================================================================

A trial of two of ``c38b601``'s changes on the old floorplan: the tree
stage (``flow/im2c/clock.tcl``) and every later stage at ``c38b601``'s
scripts, from run 31's detailed placement (``c4c0dab``, south row top
edges 0.8 um above a grid line, so the read-port detour of run 31 is
still in it). Stage scripts run by hand at 6 threads, in a folder of
their own, beside other runs.

Stage times (s)::

    4_cts 5 min (by hand)   4_cts_shift_hold 41   5_1_grt 1946   5_2_drt 1383   5_3_fill 24
    5_4_eco 178   5_4_eco_route 354   5_4_eco_antenna 65   5_4_eco_antenna_route 451   6_final 107

The tree stage
--------------

The lane trees' builder had left one flop on a branch net in run 30
(``u_rx_lane.overflow_sticky`` on ``clknet_1_1__leaf_rx_fclk``, 304 ps of
clock slew at tt). The tree stage now gives such sinks a leaf buffer of
their own on the same net::

    clock: 1 sinks on branch net clknet_1_1__leaf_tx_fclk moved to 1 leaves of their own
    clock: 1 sinks on branch net clknet_1_1__leaf_rx_fclk moved to 1 leaves of their own
    clock: 1 sinks on branch net clknet_1_0__leaf_rx_fclk moved to 1 leaves of their own

The stage's own report matched run 31's (core_clk setup skew 0.80 ns with
placement parasitics, the lanes' FIFO sides at 3.50 and 3.56 ns).

The ECO antenna round
---------------------

In run 30 the round's diodes took 31 diode pins and 5 buffer pins over the
1 ns slew limit at ss, since no repair followed them. The round now
repairs the nets that got diodes, on the global routes' estimate, with
every other net held and a slew margin of 50%::

    antenna diodes 965 on 269 pins, 30 pins over 20, 0 clock pins left
    [INFO RSZ-0034] Found 88 slew violations.
    [INFO RSZ-0036] Found 8 capacitance violations.
    [INFO RSZ-0039] Resized 79 instances.
    [INFO RSZ-0038] Inserted 41 buffers in 37 nets.
    eco antenna: 1085 cells new, resized or moved; 401 nets to route again
    router violations 0

Our own OpenSTA session on the final database, one corner a session, the
final stage's extraction, the kit's typical SRAM Liberty with a 10% late
derate at ss (not sign-off, which was not run on this trial):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 32
   * - setup at ss, core_clk
     - -0.18 ns on ``spectra_read_data[16]``, -0.10 ns on ``[13]``; the next endpoint +0.12 ns
   * - hold at ff
     - +0.06 ns
   * - pins over the 1 ns slew limit at ss (besides the SRAM address and mask pins that sign-off
       lists under ``[[timing.macro_pin]]``)
     - 0
   * - capacitance violators at tt
     - 0
   * - lane clock pins at tt, on the slow extraction (pessimistic)
     - worst 149 ps
   * - antenna nets, ``check_antennas`` on the final database
     - 48

The half-cycle read still misses, as expected on this floorplan: the ECO
round met +0.150 ns in its own view, and its second repair on the global
routes' estimate then put 123 buffers on 40 nets (38 capacitance
violations), the detoured read nets among them.

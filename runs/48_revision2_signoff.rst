=====================================================================
Run 48: revision 2 to GDS and sign-off, 138.8 mW
=====================================================================

Run 48 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean
clone of ``1970797``: revision 2's RTL with the SRAM port gates balanced
in the tree (run 47's fix), one make invocation from an empty build
folder to GDS, sign-off, ``make measure``, the scan shift of the final
netlist with its select count, the select count's self-test and the
four-state reset.

Sign-off gave **SIGNOFF FAIL, 28 passed; failed: antenna**. One net of the
final database breaks the antenna rule::

    fail nets: 1 nets break an antenna rule: net26960 on met1 at _076872_/A1 (ratio 962.59, at most 400.00)

The flow's own final antenna report names the same net, so the ECO
round's second antenna route left it: that round buffered ten nets, and
the route of one of them (net26960, nine pins) came out over the rule.
Every other check passed, ``slack``, ``drc``, ``lvs``, ``gatesim``,
``equiv`` and ``rtl`` among them, and the power goal is met: 138.82 mW at
tt on the workload (estimate), 32.5 mW below release 1.4's 171.3 mW.

The fix is a third antenna round on the second round's route, which the
ECO round now runs by default (``8db27fb``, ``506da6f``). Run 50 tries it
on a copy of this build.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (run 45)
     - Run 48
   * - Power at tt on the workload (estimate)
     - 171.3 mW
     - 138.82 mW (goal at most 150)
   * - Clock, sequential, combinational, macro
     - 32.9, 44.9, 38.1, 55.4 mW
     - 31.22, 36.94, 34.07, 36.59 mW
   * - Setup WNS at ss, ``func``
     - +0.090 ns (``out_data[17]``)
     - +0.101 ns (``out_data[17]``); +0.116 ns inside (``u_bin_proc.u_scale``)
   * - Hold WNS, ``func`` and ``shift``
     - +0.056 ns
     - +0.042 ns (``t3_im[7]`` to an FFT stage 2 scan input, ff)
   * - Clock slew at tt, port register skew
     - 144.8 ps; 0.298 ns (func), 0.563 ns (shift)
     - 147.3 ps; 0.113 ns (func), 0.368 ns (shift)
   * - IR drop (estimate)
     - 0.48%
     - 0.42%
   * - ``core_clk`` insertion and skew at ss
     - 3.929 ns, 0.671 ns
     - 3.964 ns, 0.583 ns
   * - ``core_clk`` insertion and skew at ff
     - 1.451 ns, 0.210 ns
     - 1.457 ns, 0.208 ns
   * - Lane insertion, capture skew at ss
     - at most 0.397 ns, 0.018 ns
     - at most 0.397 ns, 0.019 ns
   * - Output data-to-clock skew
     - -0.197 to -0.107 ns at ss, -0.130 to -0.112 ns at ff
     - -0.215 to -0.118 ns at ss, -0.138 to -0.116 ns at ff
   * - Utilization of the core less the keep-out
     - 44.5%
     - 44.4%
   * - Synthesized cells, logic cells
     - 72,688
     - 71,966; 69,436 without buffers and ties
   * - Mutants, control mutants
     - 30 of 30, 20 of 20
     - 28 of 30, 19 of 20
   * - Coverage, lines and branches
     - 99.6%, 99.0%
     - 99.82%, 99.75%

The mutants ran with ``1970797``'s duty budget, which was bound to the
gate wrapper and so stood only in the RTL benches. The two survivors of
the ``all`` draw (the weight window's count and the source gate's issue
term) are caught once the budget is bound to the gate cell (``e778f94``:
30 of 30, 19 of 20, ``make test-function``). The control survivor, the
receive lane reset edge in the sequencer's disturbance input, is release
1.4's.

The project's own checks on the final netlist passed. ``make measure``
passed every item. The scan shift passed through all eight chains and
counted no shift cycle with a select low, and its self-test rejected the
same netlist with one select gate's ``scan_en`` input tied low::

    PASS 8 chains, 10543 flops, macro selects low in 0 shift cycles, limit 0
    macro clock edges in shift: 21601 over 14 ports (...)
    u_bin_proc.u_weights.u_sram/csb1: _120411_ (sky130_fd_sc_hd__nand2_1) input A tied to 1'b1, its level outside shift
    FAIL macro selects low in 1021 shift cycles, limit 0
    check-scan-selects-selftest: netlist with a select that ignores scan_en rejected
    PASS 35 output bits known in 413 samples

Port clocks still pass in shift (21,601 edges over the 14 ports in 3,384
cycles), since a select flop that holds a 1 of scan data opens its gate,
but no select is low at any of them. ``runs/signoff.csv`` was not
rewritten, since sign-off records only a run that passes.

Release 1.4's SRAM clock pins arrived at 3.46 to 3.72 ns at ss (run 46).
In run 48 they arrive at 3.55 to 3.82 ns, within 0.16 ns of the latest
flop's 3.964 ns, and none is deeper in the tree than before (P3)::

    flop  10055 sinks  latency 3.381 to 3.964 ns  latest u_bin_proc.product_a_re\[2\]$_DFF_P_/CLK
    gate    641 sinks  latency 2.601 to 3.506 ns  latest u_bin_proc.u_weights.u_port0_gate.u_gate/CLK
    sram     14 sinks  latency 3.548 to 3.823 ns  latest u_bin_proc.u_weights.u_sram/clk0
    sram pin u_align.u_rx_align.u_sram/clk0           3.548 ns
    sram pin u_align.u_rx_align.u_sram/clk1           3.645 ns
    sram pin u_bin_proc.u_bin_power.u_sram/clk0       3.611 ns
    sram pin u_bin_proc.u_bin_power.u_sram/clk1       3.562 ns
    sram pin u_bin_proc.u_fft_reorder.u_sram/clk0     3.647 ns
    sram pin u_bin_proc.u_fft_reorder.u_sram/clk1     3.550 ns
    sram pin u_bin_proc.u_tx_spectra.u_sram/clk0      3.638 ns
    sram pin u_bin_proc.u_tx_spectra.u_sram/clk1      3.701 ns
    sram pin u_bin_proc.u_weights.u_sram/clk0         3.823 ns
    sram pin u_bin_proc.u_weights.u_sram/clk1         3.613 ns
    sram pin u_envelope.u_env_window.u_sram/clk0      3.729 ns
    sram pin u_envelope.u_env_window.u_sram/clk1      3.714 ns
    sram pin u_fft.u_fft_delay.u_sram/clk0            3.658 ns
    sram pin u_fft.u_fft_delay.u_sram/clk1            3.648 ns

Power by part
-------------

``scripts/power_budget.py`` on run 48's instance table, against the plan
in the specification (*Power budget*). The SRAM clock pins came to
8.59 mW (planned 8.5), the bin processor's flops to 4.01 mW (3.2) and the
free core leaves to 4.70 mW (4.6)::

    539325 instances, 110.8 mW without the macros' assumed power
    
    =================================== ======= ========== ============
    Part                                Flops   Flops (mW) Clock (mW)
    =================================== ======= ========== ============
    u_fft                                  6417      28.61        15.78
    u_bin_proc                             1833       4.01         2.96
    trees above the leaves and lane trees                            6.32
    core tree, free leaves                                         4.70
    top                                     420       1.19         0.00
    u_envelope                              315       0.82         0.28
    u_align                                 591       0.60         0.28
    u_tx_lane                               258       0.69         0.00
    u_rx_lane                               258       0.69         0.00
    u_constraint                            155       0.17         0.16
    u_config                                290       0.12         0.04
    u_reset_core                              2       0.01         0.00
    u_reset_rx                                2       0.01         0.00
    u_reset_tx                                2       0.01         0.00
    =================================== ======= ========== ============
    
    =========================================== ==========
    Macro                                       Power (mW)
    =========================================== ==========
    u_align.u_rx_align.u_sram                         1.02
    u_bin_proc.u_bin_power.u_sram                     0.85
    u_bin_proc.u_fft_reorder.u_sram                   0.58
    u_bin_proc.u_tx_spectra.u_sram                    1.64
    u_bin_proc.u_weights.u_sram                       0.83
    u_envelope.u_env_window.u_sram                    0.43
    u_fft.u_fft_delay.u_sram                          3.24
    =========================================== ==========
    
    clock             30.53 mW
    sequential        36.94 mW
    combinational     34.76 mW
    macro              8.59 mW
    physical           0.00 mW
    
    clock          sign-off    31.22 mW, split here    30.53 mW
    sequential     sign-off    36.94 mW, split here    36.94 mW
    combinational  sign-off    34.07 mW, split here    34.76 mW
    macro          sign-off    36.59 mW, split here     8.59 mW
    total          sign-off   138.82 mW

Picture: ``img/routed_by_unit_run48.png`` (``make images`` on run 48's
final database, scaled to 1,000 pixels).

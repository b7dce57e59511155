=====================================================================
Run 46: release 1.4 rebuilt, the power baseline of revision 2
=====================================================================

Run 46 is ``make signoff-release THREADS=8`` from a clean clone of
``7954142``, release 1.4's last commit, whose ``signoff-release`` target
then built ``im2c`` and ran its sign-off, ``make measure``, the scan
shift and the four-state reset on it. It is the baseline of revision 2's
power budget and trial. The rebuild does not repeat release 1.4's build
(run 43, 45), as run 43 showed: the placement then ordered lane capture
flops by object handle.

Sign-off
--------

Sign-off ran with the lock of revision 2, so ``lock`` fails by design:
the testbench and the limits changed after release 1.4. ``slack`` fails
too, which run 45 did not::

    setup/func/ss_100C_1v60 -0.06751 ns (at least 0), u_fft.g_stage[6].u_stage.g_twiddle.u_twiddle.factor_im[5]$_DFF_P_/Q
      to u_fft.g_stage[6].u_stage.g_twiddle.u_twiddle.u_cmul.re_im_low[21]$_DFF_P_/D; 1 of 21761 endpoints miss
    SIGNOFF FAIL im2c (not signed off): 28 passed; failed: lock, slack

Every other check passed, ``drc`` and ``lvs`` among them. The setup
margin of release 1.4's engine multipliers is therefore within the spread
of a rebuild: +0.004 ns in run 42, +0.090 ns in run 45 and -0.068 ns here,
on the same stage inputs. ``make measure`` passed (utilization 44.5%,
``core_clk`` insertion 3.925 ns and skew 0.670 ns at ss).

.. list-table:: Run 46 against run 45 (release 1.4)
   :header-rows: 1

   * - Figure
     - Run 45
     - Run 46
   * - Power at tt on the workload (estimate)
     - 171.3 mW
     - 171.32 mW
   * - Clock, sequential, combinational, macro
     - 32.9, 44.9, 38.1, 55.4 mW
     - 32.96, 44.90, 38.06, 55.40 mW
   * - Setup WNS at ss, ``func``
     - +0.090 ns
     - -0.068 ns
   * - Hold WNS (``shift`` at ff)
     - +0.056 ns
     - +0.057 ns
   * - IR drop (estimate)
     - 0.48%
     - 0.48%

The power totals agree within 0.02 mW, so run 45's figures stand as the
reference and run 46's instance table gives the split (P4).

Power split
-----------

``scripts/power_budget.py`` on run 46's ``power/instances.tsv`` (the
clock class differs from sign-off's by 0.66 mW, cells on clock nets that
the script counts as combinational; the macro line holds the clock pin
energy alone, sign-off adds 4 mW a macro)::

    541526 instances, 143.3 mW without the macros' assumed power
    
    =================================== ======= ========== ============
    Part                                Flops   Flops (mW) Clock (mW)
    =================================== ======= ========== ============
    u_fft                                  6417      28.62        15.28
    core tree, free leaves                                        10.54
    u_bin_proc                             1799       8.10         0.00
    trees above the leaves and lane trees                            6.28
    u_align                                 591       2.25         0.00
    top                                     420       1.79         0.00
    u_envelope                              314       0.90         0.20
    u_config                                290       1.08         0.00
    u_constraint                            155       0.76         0.00
    u_tx_lane                               258       0.69         0.00
    u_rx_lane                               258       0.69         0.00
    u_reset_core                              2       0.01         0.00
    u_reset_tx                                2       0.01         0.00
    u_reset_rx                                2       0.01         0.00
    =================================== ======= ========== ============
    
    =========================================== ==========
    Macro                                       Power (mW)
    =========================================== ==========
    u_align.u_rx_align.u_sram                         5.00
    u_bin_proc.u_bin_power.u_sram                     3.47
    u_bin_proc.u_fft_reorder.u_sram                   3.47
    u_bin_proc.u_tx_spectra.u_sram                    5.01
    u_bin_proc.u_weights.u_sram                       3.47
    u_envelope.u_env_window.u_sram                    3.46
    u_fft.u_fft_delay.u_sram                          3.51
    =========================================== ==========
    
    clock             32.30 mW
    sequential        44.90 mW
    combinational     38.73 mW
    macro             27.40 mW
    physical          -0.00 mW
    
    clock          sign-off    32.96 mW, split here    32.30 mW
    sequential     sign-off    44.90 mW, split here    44.90 mW
    combinational  sign-off    38.06 mW, split here    38.73 mW
    macro          sign-off    55.40 mW, split here    27.40 mW
    total          sign-off   171.32 mW

Release 1.4's SRAM clock pins at ss, extracted (``check_core_clock.tcl``
of revision 2 on run 46's database and sign-off parasitics)::

    sram     14 sinks  latency 3.461 to 3.722 ns  latest u_fft.u_fft_delay.u_sram/clk0
    sram pin u_align.u_rx_align.u_sram/clk0           3.492 ns
    sram pin u_align.u_rx_align.u_sram/clk1           3.461 ns
    sram pin u_bin_proc.u_bin_power.u_sram/clk0       3.551 ns
    sram pin u_bin_proc.u_bin_power.u_sram/clk1       3.615 ns
    sram pin u_bin_proc.u_fft_reorder.u_sram/clk0     3.532 ns
    sram pin u_bin_proc.u_fft_reorder.u_sram/clk1     3.484 ns
    sram pin u_bin_proc.u_tx_spectra.u_sram/clk0      3.692 ns
    sram pin u_bin_proc.u_tx_spectra.u_sram/clk1      3.523 ns
    sram pin u_bin_proc.u_weights.u_sram/clk0         3.604 ns
    sram pin u_bin_proc.u_weights.u_sram/clk1         3.543 ns
    sram pin u_envelope.u_env_window.u_sram/clk0      3.649 ns
    sram pin u_envelope.u_env_window.u_sram/clk1      3.519 ns
    sram pin u_fft.u_fft_delay.u_sram/clk0            3.722 ns
    sram pin u_fft.u_fft_delay.u_sram/clk1            3.516 ns

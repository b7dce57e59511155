=====================================================================
Run 40: the ECO round's second repair pass (three trials)
=====================================================================

Where run 36's setup miss came from
-----------------------------------

Our own OpenSTA session on run 36's fill database, with the detailed
route's extraction that the ECO round reads (``5_2_drt_slow.spef``), the
round's own constraints and ``scan_en`` at 0, gave the half-cycle read from
``u_tx_spectra``'s ``dout1[13]`` into ``spectra_read_data[13]`` +2.21 ns of
slack. At sign-off the same path missed by 0.019 ns. Which cells on the
path each database held (``findInst``)::

    cell        5_1_grt    5_3_fill   5_4_eco_placed
    wire34188   clkbuf_2   clkbuf_2   clkbuf_2
    wire34183   buf_4      buf_4      buf_4
    wire35092   -          -          buf_2
    wire35097   -          -          clkbuf_2
    wire34982   -          -          buf_4

The six buffers ``wire35092`` to ``wire35097`` in the read net from
``dout1[13]``, whose global route runs round the macro's end (run 31),
came from the ECO round's second ``repair_design`` (on the global routes'
estimate, after setup and hold repair, with no timing repair after it):
trial c below repeats the round's first pass line for line (``Inserted 11
buffers in 123 nets``) and holds the read nets in the second, and its
path has none of them. Run
36's final path, read the same way as sign-off (sign-off's extraction)::

    u_bin_proc.u_tx_spectra.u_sram/dout1[13] (sky130_sram_2kbyte_1rw1r_32x512_8)   0.472    9.071
    wire35097/X (sky130_fd_sc_hd__clkbuf_2)    0.268    9.339
    wire35096/X (sky130_fd_sc_hd__clkbuf_2)    0.388    9.730
    wire35095/X (sky130_fd_sc_hd__buf_4)       0.358   10.091
    wire35094/X (sky130_fd_sc_hd__buf_6)       0.244   10.338
    wire35093/X (sky130_fd_sc_hd__clkbuf_2)    0.320   10.660
    wire35092/X (sky130_fd_sc_hd__buf_2)       0.388   11.053
    wire34188/X ... wire34183/X (six buffers of the global-route stage)   13.384
    ...
    u_bin_proc.spectra_read_data[13]$_DFFE_PP_/D    14.037 arrival, 14.018 required, -0.019 slack

The capacitance pin is on the same kind of net: ``dout1[1]``'s net held
4.97 fF in the detailed route's extraction, and 28.1 fF (flow's
extraction) or 28.25 fF (sign-off's) in the final database, where it
drove ``wire35068``, a ``buf_2`` that the ECO round had put in, 87 um away. The
slew pin (``update_index[5][4]/D``, 1.046 ns) is on ``net34998``, driven
by ``wire34982`` (``buf_4``, 0.22 pF of wire), also a buffer of the ECO
round.

Three trials
------------

Each took run 36's fill database (``5_3_fill``, commit ``ea80ca6``) and ran
the ECO round, both antenna rounds and the final stage, with the scripts
named; our own OpenSTA session then read the final database (the final
stage's extraction, the kit's typical SRAM Liberty with a 10% late derate
at ss; not sign-off).

.. list-table::
   :header-rows: 1

   * - Trial
     - Second pass
     - ECO changes
     - Setup at ss (own STA)
     - Result
   * - a (8 threads)
     - margins 30%, then setup repair by sizing on the estimate
     - 1,146 slew pins found, 359 buffers; 3,551 cells resized; 5,219 cells, 13,717 nets to route again
     - not read
     - stopped after the ECO stage: a fifth of the design to route again
   * - b (6 threads)
     - margins 20%, before setup repair, the extraction read again for
       the nets it holds
     - 408 slew pins, 208 buffers in 100 nets; 412 resized; 1,015 cells, 2,535 nets
     - -0.190 ns, three SRAM read endpoints (``[13]``, ``[12]``, ``[17]``)
     - not kept: the pass buffered the read nets further, and sizing left
       a chain of 13 repeaters, ten of them ``clkbuf_2``
   * - c (6 threads)
     - margins 20%, only on nets that the first pass made or split; every
       net with its extraction unchanged held
     - 73 nets taken, 3 slew and 2 capacitance pins, 2 buffers; 564 cells,
       1,434 nets
     - +0.005 ns (``u_fft.g_stage[2]`` twiddle multiplier); the SRAM read
       +2.216 ns
     - kept (``58b73da``)

Trial a's setup repair on the estimate saw a different design: it ended
at -0.086 ns in its own view with 30 endpoints under its 0.15 ns margin,
and resized 3,551 cells, against 339 in the round's first setup repair on
the extraction (which ends at +0.040 ns in its view). Trial b
ran without the antenna round's buffers in its first round (the trial's
environment lacked ``ECO_ANTENNA_BUFFERS=1``); its second round took 51
nets and left one (``core_clk_branch_l2_6_net`` at 400.85 against 400).

Trial c, the final database, own OpenSTA session, one corner a session::

    CHECK slow setup wns 0.005 tns 0.000
    CHECK slow hold wns 0.232 tns 0.000
    CHECK fast setup wns 0.169 tns 0.000
    CHECK fast hold wns 0.053 tns 0.000

No pin over its slew or capacitance limit but the SRAM address, data and
mask pins that ``[[timing.macro_pin]]`` lists; ``check_antennas``: no net;
``router violations 0`` after each route::

    round 1: antenna nets 269 on the routes before it, 965 diodes on 265 pins, 31 pins over
      the diode limit, 0 clock pins left; 31 buffers with 31 diodes on pins over the limit
    round 2: antenna nets 20 on the routes before it, 8 diodes on 8 pins, 0 pins over the
      diode limit, 0 clock pins left; 14 buffers with 14 diodes on pins over the limit

The worst path is now ``butterfly_re[4]`` into the twiddle multiplier's
``re_re_high[23]`` at +0.005 ns; it read +0.029 ns in run 36 (sign-off
+0.0288, our session +0.0291 on the same database). Between the two,
the same cells: the launch clock arrived 10 ps later and the data 12 ps
later, on nets that the ECO and antenna rounds routed again. The SRAM
read now runs through the six buffers of the global-route stage alone:

    u_bin_proc.u_tx_spectra.u_sram/dout1[13]    9.023
    wire34188/X ... wire34183/X                 11.004
    u_bin_proc.spectra_read_data[13]$_DFFE_PP_/D   11.587 arrival, slack +2.216

Trial c's scripts are the clean run's (run 42) at 8 threads; that run
repeats the trial's stages with another thread count, so its figures
differ by the router's choices.

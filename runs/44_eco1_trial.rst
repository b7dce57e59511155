=====================================================================
Run 44: ECO 1 trial on the release's database
=====================================================================

The ECO 1 scripts (``flow/im2c_eco1/``) run stage by stage at 8 threads
on a copy of run 42's final database (release 1.3, ``58b73da``), from the
working tree of ``e009857`` to ``d07d0e5``, followed by a whole sign-off
run of ``im2c_eco1`` against run 42's database as the ``[frozen]`` start.
The trial found two faults of the first scripts and two of the first
configuration and bench, each fixed before the release run.

First edit: gates beside the logic
----------------------------------

The first edit placed every gate beside the driver of the select's net,
where a ``scan_en`` net with headroom lay within 60 um. Six of the 14
gates then drove the select's whole route to the pin, up to 1,123 um, and
the placement estimate read slews over the SRAM pins' 0.5 ns limit at ss::

    u_bin_proc.u_tx_spectra.u_sram/csb0     0.50    1.26   -0.76 (VIOLATED)
    u_bin_proc.u_weights.u_sram/csb0        0.50    1.04   -0.54 (VIOLATED)
    u_envelope.u_env_window.u_sram/csb0     0.50    0.60   -0.10 (VIOLATED)

In the release those routes are driven by ``buf_12`` repeaters, and
``csb0`` shares them with ``web0`` (the select and the write enable are the
same signal where the port only writes), so the gate cannot simply go
ahead of the repeaters. Where the select's route from the logic is longer
than 300 um, the gate now sits beside the pin, on the select's net as it
arrives there, and ``scan_en`` comes over a long wire from a net with at
least 0.4 ns of slew slack and 0.1 pF of capacitance slack. On the next
trial every select pin had 0.19 to 0.47 ns at ss on the placement
estimate.

Antenna
-------

The route left two nets over the antenna rule. One was the new gate
``eco1_u_align_u_rx_align_csb0``, an ``or2_1`` at the end of the 512 um
route that the release's ``antenna_buffer_19`` had been put in for
(met1 side area 4,775 against 3,843). Gates beside a pin now take
``or2_4``, twice the input gate area. The other was ``din0[9]`` of
``u_weights`` (met4 side area 11,364 against 3,669), a net that the ECO
did not touch and the router had taken up and routed again beside a new
``scan_en`` wire. The ECO's antenna stage (``flow/im2c_eco1/antenna.tcl``)
gave it a ``buf_8`` with a diode, as the release's second antenna round
does for pins past 20 diodes, and no net was over the rule after its
route::

    eco1 antenna: 1 nets over the rule
    antenna buffers 1 with 1 diodes, 0 clock pins left
    eco1: 0 nets over the antenna rule

Edits
-----

From ``build/im2c_eco1/reports/eco1_edits.rpt``. The distance is the new
``scan_en`` wire.

.. list-table::
   :header-rows: 1

   * - Select
     - Placed by
     - Gate
     - Input from
     - ``scan_en`` net
     - Wire (um)
   * - ``u_align.u_rx_align`` ``csb0``
     - pin
     - ``or2_4``
     - ``place29709``
     - ``net31916``
     - 76
   * - ``u_align.u_rx_align`` ``csb1``
     - logic
     - ``or2_1``
     - ``_123453_``
     - leaf ``24331579``
     - 18
   * - ``u_bin_proc.u_bin_power`` ``csb0``
     - pin
     - ``or2_4``
     - ``place29717``
     - leaf ``12431460``
     - 57
   * - ``u_bin_proc.u_bin_power`` ``csb1``
     - logic
     - ``or2_2``
     - ``wire31856``
     - leaf ``16431500``
     - 11
   * - ``u_bin_proc.u_fft_reorder`` ``csb0``
     - pin
     - ``or2_4``
     - ``_122379_``
     - leaf ``9831434``
     - 74
   * - ``u_bin_proc.u_fft_reorder`` ``csb1``
     - logic
     - ``or2_1``
     - ``antenna_buffer_18``
     - leaf ``15031486``
     - 47
   * - ``u_bin_proc.u_tx_spectra`` ``csb0``
     - pin
     - ``or2_4``
     - ``place29713``
     - ``net31886``
     - 688
   * - ``u_bin_proc.u_tx_spectra`` ``csb1``
     - logic
     - ``or2_1``
     - ``_122392_``
     - leaf ``7131407``
     - 13
   * - ``u_bin_proc.u_weights`` ``csb0``
     - pin
     - ``or2_4``
     - ``wire31855``
     - leaf ``7931415``
     - 437
   * - ``u_bin_proc.u_weights`` ``csb1``
     - logic
     - ``or2_1``
     - ``_122359_``
     - leaf ``11731453``
     - 8
   * - ``u_envelope.u_env_window`` ``csb0``
     - pin
     - ``or2_4``
     - ``place29702``
     - leaf ``031336``
     - 508
   * - ``u_envelope.u_env_window`` ``csb1``
     - logic
     - ``or2_1``
     - ``_123796_``
     - leaf ``3731373``
     - 7
   * - ``u_fft.u_fft_delay`` ``csb0``
     - pin
     - ``or2_4``
     - ``place29705``
     - leaf ``5231388``
     - 397
   * - ``u_fft.u_fft_delay`` ``csb1``
     - pin
     - ``or2_4``
     - ``place29706``
     - ``net31874``
     - 38

The 55 nets of the paths within 20 ps of the worst setup slack at ss and
the worst hold slack at ff (both modes) kept their routes
(``make eco1-held-routes``)::

    held nets 55: 55 routes unchanged, 0 changed, 0 not found
    PASS held routes

Timing
------

Worst path of each mode and corner, run 42's sign-off against this run's
(``scripts/worst_paths.py``, slack in ns)::

    mode   corner        check     before     after   change
    func   ss_100C_1v60  setup    +0.0043   +0.0042  -0.0001  u_fft...u_cmul.re_re_high[23]/D
    func   ss_100C_1v60  hold     +0.2319   +0.2319  +0.0000  out_flag
    func   ff_n40C_1v95  hold     +0.0532   +0.0532  +0.0000  u_tx_lane.overflow_sticky/D
    shift  ss_100C_1v60  setup    +4.0914   +4.0920  +0.0006  u_rx_lane.capture_q[7]/SCD
    shift  ss_100C_1v60  hold     +0.2546   +0.2535  -0.0011  u_fft...line_re[23][4]/SCD
    shift  ff_n40C_1v95  hold     +0.0532   +0.0532  +0.0000  u_tx_lane.overflow_sticky/D

The 14 select paths lost 0.27 to 0.70 ns of setup slack in ``func`` at ss
and kept at least 7.2 ns. Their hold slack at ff rose by 0.05 to 0.15 ns,
to at least 0.41 ns (``make eco1-report``, on the flow's extraction). The
``scan_en`` nets that took a long wire kept at least 0.12 ns of slew slack
in ``shift`` at ss: ``leaf 031336`` went from 0.58 to 0.88 ns with 508 um
added.

Sign-off
--------

``signoff run signoff/im2c_eco1.toml -D release=.../im2c-run42/im2c``
(signoff 1.6d)::

    FAIL  frozen       6 of 7 items passed, 497 s
            fail listed: 2 frozen.except names that match no change: eco1_*, FILLER_*
    PASS  electrical   19 of 19 items passed, 568 s
    PASS  slack        48 of 48 items passed, 571 s
    FAIL  gatesim      23 of 24 items passed, 887 s
            fail final/test=scan_shift: fails from seed1, seed2, seed3, ones: BENCH FAIL: 1904 errors,
            after: error at 244161669 ps: readback word 000000 does not start with 10
    PASS  drc          3 of 3 items passed, 2373 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for im2c_eco1: run once with --record, and commit it
    SIGNOFF FAIL im2c_eco1 (not signed off): 28 passed; failed: gatesim, frozen, record

Figures: ``cells_added`` 15 (14 gates and the antenna buffer), nothing
removed, resized or moved, ``nets_rerouted`` 50, mutants 30 of 30 and 20
of 20 with the extra bench, power 170.89 mW and IR drop 0.47% (estimates).

* ``frozen``: new cells and fill change nothing that the kept items hold,
  so the ``except`` list matched nothing and was taken out (``d07d0e5``).
* ``gatesim``: in the final netlist the chains shift while ``scan_en`` is
  high, so the output lane carries scan data until ``rst_n``. The bench no
  longer reads the output lane from the rise of ``test_mode`` to ``rst_n``
  (``0b13481``). Rebuilt from the sign-off run's own command lines, the
  final netlist's ``scan_shift`` run then passed from seed 1. Two
  ``--only bench,gatesim`` runs beside the whole run stopped in the tool
  (``FileNotFoundError`` on a run log that the tool had not yet written),
  so the other seeds were not run again here.
* ``record``: the release run writes the level's row with ``--record``.

The gate-level scan shift on the trial's final netlist, with every chain
flushed, found no macro selected::

    macro selects low in shift: 0 cycles of 3372
    PASS 8 chains, 10508 flops, macro selects low in 0 shift cycles, limit 0

against 3,247 of 3,372 cycles on run 42's netlist.

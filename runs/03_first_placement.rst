==========================================
Run 03: first repaired placement at 90 MHz
==========================================

Commit ``b0ee8f5``, ``make place THREADS=8``: synthesis, floorplan,
global placement at density 0.55, scan stitching with the enable tree,
``repair_design`` (12,691 buffers in 9,805 nets), ``repair_timing -setup``
and detailed placement. Figures from ``3_3_place_dp.rpt`` with ideal
clocks and placement parasitics::

    slow  setup wns   -3.252 tns   -863.208   hold wns    0.580 tns      0.000
    fast  setup wns   -0.330 tns     -6.360   hold wns    0.165 tns      0.000
    cells 62504  taps 38558  design area 2316297 um2

The worst setup paths, read from the report:

* ``u_bin_proc.u_source_product`` stage 1, -3.25 ns. The select between
  ``E`` (``u_fft_reorder``, north row) and ``W`` (``u_weights``, south row)
  fanned out to 32 multiplexers through six ``buf_12`` stages before the
  Booth recoding of the first partial products.
* Recovery of every async-reset flop: ``repair_design`` had strung
  ``core_rst_n`` (1,134 pins) into a chain of 33 slew buffers, 13.2 ns
  from the synchronizer to the last flop.
* The output lane, -1.26 ns against ``out_fclk``, which is expected with
  ideal clocks: the forwarded clock's latency only exists after the tree.

Fixes, in commit ``9fb4fff``:

* The bin product's operands are registered after the select. T4 then
  needs one more cycle, so ``P_IN`` is 11 and every slot after T5 moves by
  one cycle (``LAMBDA`` 288); the schedule and ``D`` keep their margins.
* Each synchronized reset gets a two-level buffer tree by location before
  repair (48 leaves and 3 trunks for ``core_rst_n``).

Not checked in this run: hold with a built tree, congestion, the shift
mode (judged by sign-off only).

==================================================
Run 06: four-slice multipliers, taken back out
==================================================

Commit ``d27dde0`` in a separate checkout, ``make place THREADS=6``. The
first stage of ``im2c_cmul`` and ``im2c_bin_scale`` was cut into four
4-bit slices of the second operand, so each first-stage product had two
Booth rows, and the second stage summed the slices.

::

    slow  setup wns   -5.466 tns   -409.703   hold wns    0.602 tns      0.000
    fast  setup wns   -0.385 tns     -6.414   hold wns    0.165 tns      0.000
    cells 77402  taps 38558  design area 2460178 um2

.. list-table::
   :header-rows: 1

   * - 
     - Run 05 (two slices)
     - Run 06 (four slices)
   * - synthesized cells
     - 51,685
     - 63,540
   * - placed cells
     - 64,789
     - 77,402
   * - worst multiplier path, ss
     - -2.34 ns
     - -2.12 ns
   * - worst path, ss
     - -2.37 ns (power square)
     - -5.47 ns (configuration readback)

The worst multiplier path now reads::

    u_bin_proc.product_b_re[5]/Q            0.73
    wire and slew buffers to the slices     3.38   (operand fanout over the spread multiplier)
    Booth rows and 21-bit carry             12.42  (-2.12 ns)

Half of the remaining miss is wire: at density 0.40 the placer spreads each
multiplier's cells over a wide area, so its operand registers reach their
partial products through long wires. The cut saved 0.2 ns for 12,600
cells, so commit ``a266421`` takes it out again.

The new worst path, the configuration readback, gathers every register of
``u_config`` through a multiplexer whose inputs the placer spread across
the die (a chain of eight ``clkbuf_1`` wire buffers). The interface allows
a readback word to leave at least four cycles after its packet, so the
readback can take one more register stage.

Next steps, not yet run: keep each multiplier compact (a placement group
or region per ``im2c_cmul`` and ``im2c_bin_scale``, or a higher density in
the logic band with the routing adjustments that run 05 lowered), and a
register stage in the configuration readback.

=====================================
Run 07: placement density back at 0.55
=====================================

Commit ``92ae23b`` in a separate checkout with ``place_density`` 0.55
(run 05 had 0.40), ``make place THREADS=7``, to test run 06's reading that
half of the multiplier miss is operand wire over a spread placement.

::

    slow  setup wns   -2.650 tns   -212.432   hold wns    0.584 tns      0.000
    fast  setup wns   -0.342 tns     -6.371   hold wns    0.165 tns      0.000
    cells 63477  taps 38558  design area 2328279 um2

.. list-table::
   :header-rows: 1

   * - 
     - Run 05 (0.40)
     - Run 07 (0.55)
   * - setup WNS, ss
     - -2.366 ns
     - -2.650 ns
   * - setup TNS, ss
     - -294.5 ns
     - -212.4 ns
   * - placed cells
     - 64,789
     - 63,477
   * - worst endpoints
     - multiplier first stages
     - engine stage 6 butterfly (``butterfly_im``, ``line_im``)

The denser placement took the multiplier first stages out of the top of
the list and cut TNS by a quarter, which supports run 06's reading, but the
stage 6 butterfly of the engine now leads at -2.65 ns. Stage 6 follows the
second twiddle multiplier, whose rounding and saturation feed the
butterfly's select and adder in one cycle. Neither density closes timing
alone. The density stays at 0.40 in the committed settings until a global
route at 0.55 shows no overflow, since run 04 overflowed at 0.55.

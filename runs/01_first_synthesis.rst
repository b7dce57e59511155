=================================================
Run 01: first synthesis, adders and the cell count
=================================================

Commit ``7a535df``, ``make synth`` then an ideal-clock OpenSTA session on
``1_synth.v`` at ss_100C_1v60 with the ``func`` constraints.

The first synthesis mapped every adder through ``extract_fa`` and the
kit's full-adder cells, so each wide sum became a ripple chain of
``fa_1``/``maj3`` cells at about 0.85 ns a bit. The multiplier stages of
``im2c_cmul`` and the engine's butterflies missed 11.111 ns by 2.4 to
15 ns. Sizing cannot shorten a ripple chain, so we changed the mapping
instead of the RTL.

* Multipliers are Booth-encoded (``synth -booth``).
* ``$alu`` cells are mapped with Yosys's Kogge-Stone carry choice
  (``techmap -map +/choices/kogge-stone.v``) in place of the stock
  ``techmap`` of the fine step. Han-Carlson and Sklansky gave fewer cells
  but 0.8 to 1.2 ns more delay on the same paths.

A first attempt applied the carry map after ``synth -run fine:check``,
where every ``$alu`` was already mapped, so it changed nothing (the same
49,028 cells with all three choices). The map now replaces the fine step's
own ``techmap``.

.. list-table::
   :header-rows: 1

   * - Mapping
     - Synthesized cells
     - Worst core_clk path, unsized
   * - ``extract_fa`` and kit adders
     - 38,579
     - -14.9 ns (ripple ``fa_1`` chain in a multiplier)
   * - stock ``techmap``
     - 49,028
     - -3.2 ns
   * - Sklansky carries
     - 49,646
     - -2.9 ns
   * - Han-Carlson carries
     - 49,800
     - -3.3 ns
   * - Kogge-Stone carries (kept)
     - 51,685
     - -2.1 ns

The worst paths are now the first stage of the 16x8 partial products in
``im2c_cmul`` and the envelope's squares, before any sizing. Cutting
``im2c_cmul`` into four 16x4 slices was tried and dropped: 59,856 cells
and no gain before sizing.

The count is above the plan's estimate of 38,000 placed cells (see
*Sizing* in the specification for the ``LOG2N`` decision).

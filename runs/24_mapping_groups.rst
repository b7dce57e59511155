=====================================================
Run 24: technology mapping in three groups
=====================================================

Run 18's last setup misses after the ECO round were the product sums of
the twiddle multipliers (``u_cmul.re_im`` to ``product_im``, about 25
cells in series at ss). Synthesis alone, the sum was already long: OpenSTA
on the synthesized netlist, ss Liberty, no wires, ideal clock, gave 6.25 ns
to ``product_im`` and 6.70 ns to ``u_cmul.re_im``, against 7.35 ns for the
multipliers' own first stage.

ABC's ``map -D`` holds every output of one run to one required time,
the target or, where the target cannot be met, the run's worst path.
Mapped in one run at 5 ns, the worst path was 6.84 ns (the multipliers'
partial products), so area recovery relaxed every other cone up to it,
the Kogge-Stone carries of the sums included. A tighter target does not
change that (im2c_cmul alone: 6.55 ns at 5 ns, 6.41 ns at 3 ns and at
2 ns), and mapping without area recovery (``map -r``) made the whole
netlist 863,549 um2 of cells against 534,281.

``flow/synth.tcl`` (``fce02a5``) now maps in three ABC runs, each on a
selection of the unmapped logic: the sums behind the multipliers' first
register stage at a 3 ns target (the forward cones, through
combinational cells only, of the partial-product flops of every
im2c_cmul, im2c_bin_scale and the envelope's squares, and of each
im2c_cmul's full-product flops), then the multipliers in front of that
stage, then the rest, both at 5 ns. A group that matches fewer than 1,000
cells stops synthesis; run on ``im2c_recip`` alone as a bad input, the
check failed as it should::

    ERROR: Assertion failed: selection contains 241 elements, less than the minimum number 1000: @sums

Results, synthesis alone (``synth_groups.rpt`` and ABC's own report;
paths by OpenSTA as above):

.. list-table::
   :header-rows: 1

   * - Mapping
     - ABC's worst path, each run
     - Cells
     - Cell area (um2)
     - to ``product_im``
     - to ``u_cmul.re_im``
     - to ``u_align.older_pending``
   * - one run, 5 ns (runs 08 to 22)
     - 6.84 ns
     - 72,145
     - 534,281
     - 6.25 ns
     - 6.70 ns
     - 7.13 ns
   * - sums apart at 3 ns, then the rest
     - 4.65, 6.90 ns
     - 70,868
     - 530,112
     - 5.08 ns
     - 4.97 ns
     - 6.65 ns
   * - sums, multipliers, rest (committed)
     - 4.57, 6.83, 5.49 ns
     - 72,695
     - 538,867
     - 5.02 ns
     - 4.96 ns
     - 5.06 ns

The committed row is the one that also frees the rest of the logic from
the multipliers' 6.8 ns (its own worst is 5.49 ns), for 0.9% more cell
area than one run. (The comment in ``flow/synth.tcl`` gives the sums as
5.1 ns, the two-group figure; with three groups they are 5.0 ns.) The groups held 10,805 objects (sums) and 46,137
(multipliers) in run 23's synthesis. At the tree stage of run 23, whose
placement and trees differ from run 18's only by this change and run 22's,
no product sum was among the worst core_clk endpoints; the bin processor's
and the engine's first multiplier stages were (-0.81 ns before global
route, against run 18's -0.77 ns on a stage 4 twiddle partial product).

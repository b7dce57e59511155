===================================================
Run 09: timing-driven placement on the 45% outline
===================================================

Working tree of commit ``37afb8a`` with: mapping at a 6 ns target,
timing-driven global placement, ``cell_area_estimate`` 850,000 um² for
the 45% outline (die 2,904.9 x 1,947.5 um), met4 straps at 54.28 um per
net, the slew limit still 0.5 ns. ``make place THREADS=6``.

Global placement took 44 minutes. Its first timing-driven round kept the
repair it made inside the placer::

    [INFO GPL-0106] Timing-driven: worst slack -1.3720531e-09
    [INFO GPL-0107] Timing-driven: repair_design delta area: 229296.875 um^2 (+29.39%)
    [INFO GPL-0110] Timing-driven: new target density: 0.46908465

Placed::

    slow  setup wns   -1.343 tns    -64.441   hold wns    0.420 tns      0.000
    fast  setup wns   -0.367 tns     -8.807   hold wns    0.116 tns      0.000
    cells 91120  taps 49615  design area 2450351 um2

TNS halved against run 08, but core_clk still missed by 0.90 ns, again at
a butterfly adder (stage 4, ``line_re``) that the 6 ns target had left as a
ripple chain, and the cell count rose to 91,120. Run 10 maps at 5 ns and
relaxes the slew limit.

======================================================
Run 08: technology mapping for delay, and its cost
======================================================

Commit ``37afb8a`` in a separate checkout with one change to
``flow/synth.tcl``: ABC maps with its delay mapper (``map -D 7000``,
then buffering and sizing) in place of the default script with the period
as its target. ``make place THREADS=8``.

Synthesis alone, same RTL, ABC's own report of its worst path (no wires,
no flop delays) and the netlist's size:

.. list-table::
   :header-rows: 1

   * - ABC script and target
     - ABC worst path
     - Cells
     - Cell area (Liberty units)
   * - default, 11.111 ns
     - 11.11 ns
     - 52,118
     - 499,000
   * - ``map``, 7 ns
     - 7.92 ns
     - 64,086
     - 494,900
   * - ``map``, 6 ns
     - 7.54 ns
     - 64,543
     - 498,500
   * - ``map``, 5 ns
     - 6.87 ns
     - 72,041
     - 533,400
   * - ``map -B 0.9`` with buffering (an area-recovery script)
     - 5.55 ns
     - 88,159
     - 583,600

With the default script ABC met its target exactly, so every cone was
mapped for area up to the full period, leaving nothing for wires, the
flops' clock-to-output and setup, or the 0.33 ns uncertainty.

The placed result at the 7 ns target::

    [INFO RSZ-0034] Found 15632 slew violations.
    [INFO RSZ-0039] Resized 15605 instances.
    [INFO RSZ-0038] Inserted 13176 buffers in 11949 nets.
    slow  setup wns   -1.302 tns   -132.875   hold wns    0.581 tns      0.000
    fast  setup wns   -0.336 tns     -6.366   hold wns    0.165 tns      0.000
    cells 76052  taps 38558  design area 2351426 um2

Setup WNS went from -2.37 ns (run 05) to -1.30 ns and TNS from -294 ns to
-133 ns, for the same area. The worst path is now the stage 2 butterfly,
whose 17-bit adder came out of ABC as a ripple chain of ``a21oi``/``nor2``
pairs (7.5 ns of the path): at a 7 ns target the cone looked fast enough
to ABC, which sees no wires. Of the 290 failing endpoints, 107 are twiddle
multiplier registers (-1.13 ns) and most of the rest are the bin
processor's multipliers (-0.6 to -1.2 ns).

The repair figures show that the 0.5 ns slew limit of the constraints made
placement repair resize a quarter of the design and insert 13,176 buffers.
The later runs map at 5 ns and allow 1.0 ns of slew on data nets (the
SRAM inputs keep 0.5 ns through the flow's run-time view).

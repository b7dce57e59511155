=====================================================================
Run 43: how a clean rebuild repeats
=====================================================================

Run 43 is ``make final THREADS=8`` from a clean clone of ``cc43843``,
whose flow inputs are those of ``58b73da``: every stage's stamp equals
run 42's. It was compared with run 42 stage by stage, and run 41
(``3c3639d``, the same inputs as run 42 up to fill) with run 42, by
``scripts/compare_builds.py``. The script checks the stamps first and
then each output. ``1_synth.v`` and the scan chain files are compared
byte for byte. Each database is read by OpenROAD (``scripts/dump_stage.tcl``),
written as DEF together with its global-route guides, preferred access
points and held objects, and compared after sorting, so that object
order in the file does not count. The GDS is hashed with its dates
zeroed. All builds ran on this machine with the same OpenROAD and Yosys.

Runs 41 and 42 repeat exactly up to fill. Every output is byte for byte
equal except ``5_1_grt.odb``, whose content is equal: the global-route
stage's 604 diodes point to two shared access points (one for each
orientation) that the two builds hold in swapped order, at the same
positions. The detailed route read from them is byte for byte equal.
Run 36 (``ea80ca6``) gives the same outputs up to fill, although its
stamps differ in ``flow/lib/flow.tcl`` (new optional arguments of the
diode procedure).

Runs 42 and 43 differ from global placement on, with equal inputs. The
placer's log is the same line for line, and 131,926 of the 131,960
instances stand where they stood in run 42. The 34 that moved are input
lane capture flops: in 17 of the 24 data-bit pairs, ``capture_i`` and
``capture_q`` traded their depths from the die edge (16 and 30 um). The
order comes from ``port_flops`` (``flow/lib/place.tcl``), which returns
``lsort -unique`` of the instance handles. A handle's text holds the
object's memory address, so the order follows the session's heap. Read
back in a session of its own, run 42's own databases give the pair
order both ways::

    2_floorplan.odb   rx_data[1]: capture_i[1] capture_q[1]   (_10aecc0be2550000_p_odb__dbInst first)
    3_1_place_gp.odb  rx_data[1]: capture_q[1] capture_i[1]   (_5089dde62d560000_p_odb__dbInst first)

Every later stage builds on the moved flops, so run 43 differs from run
42 everywhere after placement. Sorting the flops by instance name would
remove this source. The flow was not changed in this run.

Stage by stage
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Runs 41 and 42
     - Runs 42 and 43
   * - 1_synth
     - inputs equal, identical
     - inputs equal, identical
   * - 2_floorplan
     - inputs equal, identical
     - inputs equal, identical
   * - 3_1_place_gp
     - inputs equal, identical
     - inputs equal, **differs**: 34 lane flops moved
   * - 3_2_scan
     - inputs equal, identical
     - stamp equal, differs: 59 moved, 47 nets reconnected
   * - 3_3_place_dp
     - inputs equal, identical
     - stamp equal, differs: 767 moved, 203 resized
   * - 4_cts
     - inputs equal, identical
     - stamp equal, differs: 1,095 moved, 414 added, 393 removed
   * - 5_1_grt
     - inputs equal, same content (bytes differ)
     - stamp equal, differs: 7,097 nets with other guides
   * - 5_2_drt
     - inputs equal, identical
     - stamp equal, differs: 39,688 nets routed otherwise
   * - 5_3_fill
     - inputs equal, identical
     - stamp equal, differs
   * - 5_4_eco
     - stamp differs, differs
     - stamp equal, differs: 40,130 nets routed otherwise
   * - 6_final, 6_gds
     - differ (ECO input)
     - stamp equal, differ

Figures
-------

From the flow's own logs and reports (timing with placement parasitics
and both corners loaded, as in the run table):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 41
     - Run 42
     - Run 43
     - Run 43 less run 42
   * - Synthesized cells
     - 72,695
     - 72,695
     - 72,695
     - 0
   * - Detail placement setup WNS (ns)
     - -0.901
     - -0.901
     - -0.901
     - 0
   * - Latest core_clk leaf at ss (ns), delay buffers
     - 4.32, 275
     - 4.32, 275
     - 4.32, 275
     - 0
   * - Cells after the tree and shift hold
     - 85,633
     - 85,633
     - 85,654
     - +21
   * - First global route (um)
     - 5,141,038
     - 5,141,038
     - 5,142,535
     - +1,497 (+0.03%)
   * - Global route after repair (um)
     - 5,172,281
     - 5,172,281
     - 5,180,382
     - +8,101 (+0.16%)
   * - Global-route diodes
     - 604
     - 604
     - 641
     - +37
   * - Detailed route wire (um), vias
     - 3,788,666, 608,625
     - 3,788,666, 608,625
     - 3,792,344, 608,853
     - +3,678 (+0.10%), +228
   * - ECO cells new, resized or moved
     - 706
     - 564
     - 162
     - -402
   * - ECO nets routed again
     - 1,645
     - 1,434
     - 512
     - -922
   * - Antenna round 1 diodes, buffers
     - 976, 31
     - 965, 31
     - 962, 30
     - -3, -1
   * - Antenna round 2 diodes, buffers
     - 9, 13
     - 8, 14
     - 7, 12
     - -1, -2
   * - Final route wire (um), router violations
     - 3,805,211, 0
     - 3,791,598, 0
     - 3,794,890, 0
     - +3,292, 0
   * - Final setup WNS at slow (ns), out_data[17]
     - -2.72
     - -2.72
     - -2.73
     - -0.007
   * - Final core_clk worst setup (ns), clock-gate SCE
     - -0.61
     - -0.61
     - -0.49
     - +0.12
   * - Final setup TNS at slow (ns)
     - -293.8
     - -292.4
     - -188.1
     - +104.3
   * - Final hold WNS at fast (ns)
     - -2.514
     - -2.513
     - -2.515
     - -0.002
   * - Final cells without taps, fill and decap
     - 88,173
     - 88,030
     - 88,228
     - +198

Up to fill, every figure of runs 41 and 42 repeats exactly. Run 43's
move of the lane flops left the tree's latest leaf and the placement and
tree slack as they were, but the global route came out 0.03% longer, with
37 more diodes, and the ECO round had 402 fewer cells to change. The
output-lane WNS in the flow's report hardly moved. Run 42's sign-off
margin of +0.004 ns at ss is smaller than the change of these flow
figures, so sign-off on a rebuild cannot be taken as given.

Run 45 then signed off run 43's database in the same clone, with nothing
rebuilt (its record). Against run 42's sign-off:

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Run 42
     - Run 43's build (run 45)
   * - Setup WNS at ss, ``func``
     - +0.0043 ns (FFT stage 2 twiddle multiplier)
     - +0.0898 ns (``out_data[17]``)
   * - Hold WNS, both modes
     - +0.0532 ns
     - +0.0558 ns
   * - Power (estimate)
     - 170.9 mW
     - 171.3 mW
   * - Final route (sign-off's figure)
     - 3,791,598 um
     - 3,794,891 um
   * - Verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed

The setup margin of a rebuild thus lies anywhere from a few picoseconds to
about 0.09 ns with this flow; only these two builds were signed off.

Tool output
-----------

::

    STAGE 3_1_place_gp
      inputs equal (stamp equal, 2_floorplan output equal)
      3_1_place_gp.odb   differs: instances 131,960 / 131,960, ... 0 added, 0 removed,
        0 resized, 34 moved (476 um in all), 0 with other attributes; 34 placements of A
        (cell, location) under no name in B
    first stage with equal inputs and a different output: 3_1_place_gp

    STAGE 5_1_grt                                          (runs 41 and 42)
      5_1_grt.odb   same content: bytes differ, content equal (DEF, guides, access points, held)

On a copy of run 42's build in which ``3_1_place_gp.odb`` was cut to its
first 32 MB, the script stopped with exit 1::

    FAIL 3_1_place_gp: 3_1_place_gp.odb cannot be read: openroad exit -11, no complete dump
      ([ERROR ORD-0054] odb file .../3_1_place_gp.odb is invalid: basic_ios::clear: iostream error ...)

While run 43 was still going, each of its unfinished stages failed
(``FAIL 3_1_place_gp: not finished in B``), so that a database still being
written was never read.

Not checked
-----------

* No comparison between machines was run. There is one machine here, so
  every figure above holds for rebuilds on it only.
* Other thread counts were not tried. All four builds ran with
  ``THREADS=8``.
* The comparison leaves out the database content that DEF does not carry,
  except guides, preferred access points and held objects (timing and
  extraction data, markers and the global-route congestion grid, for
  example). The SPEF files were not compared, and neither were the reports
  beyond the figures above.
* How often the lane pair order flips was not measured. It did not flip in
  runs 36, 41 and 42 and flipped in 17 of 24 pairs in run 43.

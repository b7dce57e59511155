=====================================================================
Run 49: a clean rebuild of revision 2 repeats through global route
=====================================================================

Run 49 is ``make grt THREADS=8`` from a clean clone of ``1970797``, the
commit of run 48, started 20 minutes after run 48 on the same machine
while run 48 and other work ran beside it. ``scripts/compare_builds.py``
compared the two builds stage by stage up to the first global route
(``--upto 5_1_grt``): stamps first, then each output, byte for byte or,
for a database, as sorted DEF with its guides and access points.

Every stage from synthesis to the clock tree is byte for byte equal, and
the global route's database has equal content (its bytes differ in object
order only). Release 1.4 differed from global placement on (run 43),
because the placement ordered the lane capture flop pairs by object
handle. Revision 2 orders every such list by name (``sort_by_name``), and
runs 47 and 48, at the same thread count, were also equal byte for byte
up to detailed placement, where their inputs part (``1970797`` changed the
clock stage).

::

    SUMMARY
      1_synth        inputs equal (stamp equal, views stamp equal)              identical
      2_floorplan    inputs equal (stamp equal, 1_synth output equal)           identical
      3_1_place_gp   inputs equal (stamp equal, 2_floorplan output equal)       identical
      3_2_scan       inputs equal (stamp equal, 3_1_place_gp output equal)      identical
      3_3_place_dp   inputs equal (stamp equal, 3_2_scan output equal)          identical
      4_cts          inputs equal (stamp equal, 3_3_place_dp output equal)      identical
      5_1_grt        inputs equal (stamp equal, 4_cts output equal)             same content
    first stage whose output differs: none
    first stage with equal inputs and a different output: none

Figures read from both builds' logs::

    FIGURES FROM THE LOGS (A, B, B minus A)
      synthesized cells                           71973        71973  equal
      global placement setup WNS, ns           -236.972     -236.972  equal
      detail placement setup WNS, ns             -0.901       -0.901  equal
      detail placement cells                      82021        82021  equal
      latest core_clk leaf at ss, ns               4.43         4.43  equal
      tree delay buffers                            692          692  equal
      tree setup WNS, ns                         -3.043       -3.043  equal
      tree cells after shift hold                 84774        84774  equal
      first global route, um                    5038124      5038124  equal
      global route after repair, um             5077213      5077213  equal
      global route antenna diodes                   490          490  equal
      global route setup WNS, ns                 -3.014       -3.014  equal
      global route hold WNS, ns                  -2.820       -2.820  equal
      global route cells                          85971        85971  equal

Not checked: a rebuild at another thread count or on another machine, and
the stages after global route, which run 49 did not build.

=====================================================================
Run 52: a rebuild at four threads equals release 2.0 through global route
=====================================================================

Run 52 is ``make grt THREADS=4`` from a clean clone of ``3705f4c``, whose
flow is release 2.0's (``dce9797``), on the machine of run 51 with only
the comparison below beside it. It asks whether the thread count changes
the layout, since every earlier repeat was at eight threads.

``scripts/compare_builds.py`` on runs 51 (eight threads) and 52 (four
threads), ``--upto 5_1_grt``::

    1_synth        inputs equal (stamp equal, views stamp equal)              identical
    2_floorplan    inputs equal (stamp equal, 1_synth output equal)           identical
    3_1_place_gp   inputs equal (stamp equal, 2_floorplan output equal)       identical
    3_2_scan       inputs equal (stamp equal, 3_1_place_gp output equal)      identical
    3_3_place_dp   inputs equal (stamp equal, 3_2_scan output equal)          identical
    4_cts          inputs equal (stamp equal, 3_3_place_dp output equal)      identical
    5_1_grt        inputs equal (stamp equal, 4_cts output equal)             same content
    first stage whose output differs: none

Every stage up to the tree is equal byte for byte, and the global route's
database holds the same content (its bytes differ in object order only).
The figures that the script reads from the logs are equal too (global
placement setup WNS -236.972 ns, 692 tree delay buffers, 5,077,213 um of
global route after repair, setup WNS -3.014 ns at global route).

Stage times (s), four threads against run 51's eight::

    stage           run 52   run 51
    3_1_place_gp      1625     1217
    4_cts              198      157
    5_1_grt           1514     1289

Not run: the stages after global route at four threads, and a rebuild on
another machine.

==================================================
Run 11: core_clk tree built by location (trials)
==================================================

Trials of the clock stage alone, with placement parasitics: the first on
run 05's placed database, the others on run 10's.

The tree builder's result on run 05, traced from the pin to one late flop
at ss: a root buffer at the pin (0.57 ns), two delay buffers that balance
the registers against the gates' macro tree (0.9 ns), then five levels of
a binary H-tree at about 0.44 ns each and a leaf of 31 flops (0.6 ns).

Trials:

.. list-table::
   :header-rows: 1

   * - Tree
     - Latency at ss
     - Note
   * - tree builder, gates split to 32 flops (run 05's placement)
     - 3.35 to 4.76 ns
     - registers now late, behind the gates' tree
   * - by location, gates clocking 24 flops, fanout 6
     - 3.19 to 5.07 ns
     - an ``sdlclkp_4`` driving 20 flops took 1.2 ns
   * - by location, each gate on a leaf buffer, fanout 8
     - 3.49 to 4.82 ns
     - 
   * - the same with leaf balance (379 delay buffers)
     - 4.30 to 4.81 ns
     - the committed tree

The project's own measurement on the last trial::

    FAIL core_clk insertion: 4.809 ns at ss_100C_1v60, limit 4.0 ns
    PASS core_clk skew: 0.514 ns over 10026 flops and SRAM clock pins at ss_100C_1v60, limit 0.8 ns
    PASS core_clk insertion: 1.971 ns at ff_n40C_1v95, limit 4.0 ns
    PASS core_clk skew: 0.237 ns over 10026 flops and SRAM clock pins at ff_n40C_1v95, limit 0.8 ns

Skew is within its target at both corners; insertion at ss is not. The
top of the tree carries it: the buffer at the die's center drives eight
buffers across the die (1.5 ns at ss), and each further level takes 0.4 to
1.2 ns. The pin is on the north edge and the farthest flops are about
3 mm away by Manhattan distance.

With the gates about 1 ns ahead of their flops, the enables of the stage
3 gate clones missed setup by 0.88 ns at ss: the OR of 64 valid bits
reached 64 clones from flops clocked later than the gates. Commit
``d99672b`` takes the enable from a flop of the previous cycle's
activity.

A further trial with fanouts of 8, 4 and then 2 from the leaves up (six
levels instead of three) gave the same latest leaf, 4.86 ns against
4.82 ns: each level was faster, but there were more of them. Traced at
ss, the root at the pin takes 0.48 ns, the trunk to the die's center
0.84 ns, five levels 2.57 ns, and a gate with its leaf buffer 0.92 ns.

===============================================================
Run 19: repeaters and gate leaves on the core_clk tree (trials)
===============================================================

core_clk insertion at ss has missed its 4.0 ns target in every routed run
(4.31 ns in run 14, 4.54 ns in run 15). Runs 11 and 14 changed the
tree's fanouts and its top level. This trial tested a third cause: the
long unbuffered wires at the top of the tree.

On run 18's tree database (commit ``5581abb``, placement parasitics, ss)
the latest leaf is a stage-6 twiddle gate clone at 4.59 ns. Its path:

.. list-table::
   :header-rows: 1

   * - Cell
     - Load
     - Input slew
     - Arrival
   * - root ``clkbuf_16`` at the pin (north edge)
     - 0.48 pF, three top buffers
     - 0.08 ns
     - 0.55 ns
   * - top buffer ``core_clk_branch_l3_2``, 2.1 mm from the root
     - 0.41 pF
     - 1.08 ns
     - 2.05 ns
   * - ``core_clk_branch_l2_6``
     - 0.49 pF
     - 0.63 ns
     - 3.07 ns
   * - ``core_clk_branch_l1_44``
     - 0.19 pF
     - 0.73 ns
     - 3.80 ns
   * - clock gate clone, then its leaf ``clkbuf_16``
     - 18 flops
     - 0.30 ns
     - 4.55 ns

The root's wire to the top buffer took 0.45 ns and left a 1.08 ns slew,
so the top buffer took 1.05 ns. We put ``clkbuf_16`` repeaters along the
L-shaped path of every trunk wire (root, top and branch levels) at a fixed
step, ahead of the leaf balance, and ran the tree stage alone on run 18's
placed database (4 threads):

.. list-table::
   :header-rows: 1

   * - Tree
     - Repeaters
     - Latest leaf at ss
     - Delay buffers of the leaf balance
   * - run 18 (no repeaters)
     - 0
     - 4.59 ns
     - 872 on 698 leaves
   * - a repeater every 600 um
     - 13
     - 5.37 ns
     - 2,655
   * - a repeater every 1,200 um
     - 2
     - 5.00 ns
     - 1,499

Both are worse. A ``clkbuf_16`` costs 0.38 to 0.47 ns at ss even on a
short wire, and three repeaters on the 2.1 mm wire cost 1.2 ns against
the 0.45 ns of wire and 0.5 ns of slew penalty that they removed. With
one repeater the top buffer's output came at 2.24 ns against 2.05 ns. The
leaves that the repeaters made later then pulled the whole tree with them
through the balance.

The insertion at ss is set by the number of cells on the path, about
0.5 to 0.7 ns each at the slow corner (six cells and the pin here), and
not by the wires. Reaching 3.7 ns would take one cell less on every path
to the latest leaves, for example clock gates that drive their flops
without a leaf buffer (run 11 measured 1.2 ns for an ``sdlclkp_4`` over
20 flops), or a root that drives the top level from the die's center
through a trunk on met4 with a non-default rule, which the router's
ODB-0445 and GRT-0183 faults have so far barred.

We then tried the first of these on the same database: each clock gate
clone clocks at most 12 flops and drives them itself, without its leaf
buffer, the balance counts the gates as leaves, and the branch fanout is
10 so that the larger number of gates adds no level.

.. list-table::
   :header-rows: 1

   * - Tree
     - Gates
     - Latest leaf at ss
     - Delay buffers of the leaf balance
   * - run 18 (gate and leaf buffer, 24 flops a gate, fanout 8)
     - 421
     - 4.59 ns
     - 872 on 698 leaves
   * - gates drive their flops, 12 flops a gate, fanout 10
     - 727
     - 4.45 ns
     - 1,198 on 1,004 leaves

The gated leaves are no longer the latest (a gate over five flops took
0.60 ns, with a 0.27 ns slew at ss), and the latest leaves are now plain
leaves under the branch buffers that fanout 10 loaded more heavily::

    4    0.388    0.589    1.286    1.852 ^ core_clk_branch_l3_0/X (sky130_fd_sc_hd__clkbuf_16)
   10    0.611    0.908    1.126    2.977 ^ core_clk_branch_l2_0/X (sky130_fd_sc_hd__clkbuf_16)
   10    0.346    0.527    0.948    3.925 ^ core_clk_branch_l1_0/X (sky130_fd_sc_hd__clkbuf_16)
   24    0.088    0.162    0.529    4.454 ^ core_clk_leaf_11/X (sky130_fd_sc_hd__clkbuf_16)

The gain is 0.14 ns, about a third of what the routed tree needs (run
15 read 0.19 ns more at sign-off than the tree stage's estimate). Clock
slew at tt on the gates' flops and hold were not checked.

Neither trial's change was committed. core_clk insertion stays in
``signoff/pending`` with run 18's figure, after three attempts (runs 11,
14 and this one).

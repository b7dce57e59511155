===================
im2c: release notes
===================

A release of ``im2c`` is a commit whose RTL, constraints, flow scripts and
settings one clean run built from a fresh checkout to GDS without a stop.
The newest release comes first. Every figure names the run and the commit
that made it, and the run records are in *Runs*.

Revision 3 (not yet a release)
==============================

Revision 3 is commit ``6d61cf7`` and is signed off, but it is not a
release, because no single run built it from an empty folder. Run 54
built ``9a3b750``, whose stage scripts equal ``6d61cf7``'s up to fill,
from an empty folder to GDS (SIGNOFF FAIL, 28 passed, setup -0.093 ns).
Run 55 rebuilt the ECO round of ``6d61cf7`` from run 54's fill database and
gave **SIGNOFF PASS im2c: 29 passed**, with power 142.72 mW (estimate),
setup +0.032 ns and hold +0.006 ns. ``signoff run signoff/im2c.toml --release`` on run 55's build gave **SIGNOFF PASS im2c: 30 passed**, and ``make handoff`` and ``make check-handoff`` wrote and read back its views (15 files, 34 checks). The run records are
*Run 53*, *Run 54* and *Run 55*.

Against release 2.0 it carries:

* T1's window reads three cycles earlier, each word held four cycles, so
  window point 0 is read four cycles ahead of the earliest write of the
  next block's first sample at the seven-slot minimum;
* a transmit lane reset that keeps the half of the window which a running
  T1 reads first, and leaves the first window's zeroing to the next block;
* an adaptation reset that keeps the running block's update until its T2
  starts, with that T2 reading zero weights (a new ``issue_clear`` input
  of the bin processor), and that counts as before any frame starting in
  its cycle;
* unit tests for each of these, which fail on release 2.0's RTL
  (``im2c_envelope``, the new ``im2c_fft_sequencer``, ``im2c_bin_proc``,
  ``im2c_fft``);
* a root buffer at the pin for each top buffer of the core_clk tree:
  insertion 3.719 ns at ss against release 2.0's 3.964 ns, with 1,591
  balance delay buffers against 692 and 4.8 mW more in the clock network;
* a second setup repair in the ECO round for the endpoints that sizing
  leaves short;
* the interface's port behaviour at resets, lane resets, a stopped
  ``core_clk``, lane pauses and the adaptation reset;
* release 1.4's ECO 1 files back in the tree under ``eco/eco1/``, outside
  the build and CI.

Release 2.0
===========

Release 2.0 is revision 2 of ``im2c`` and commit ``3d163a1``. Its RTL,
constraints, flow scripts and settings are those of commit ``dce9797``
(the commits between add only the keep-out wire check, documents, run
records, a picture, ``runs/signoff.csv`` and the lane timing sheet). Run 51 built it from a clean
clone of ``dce9797`` with one ``make signoff THREADS=8
SIGNOFF_ARGS=--record``, from an empty build folder to GDS without a stop.
Sign-off gave **SIGNOFF PASS im2c: 29 passed** (not applicable: frozen,
rebuilt, levels, faults, record) with an empty ``tb/pending``, the power
goal included (138.82 mW at tt on the workload against at most 150 mW,
estimate). ``make measure``, the scan shift of the final netlist with no
SRAM selected in any of 3,384 shift cycles, the select count's self-test
and the four-state reset passed in the same run. ``signoff run
signoff/im2c.toml --release`` on run 51's build, in its clone with its own
``--out``, gave **SIGNOFF PASS im2c: 30 passed** (not applicable: frozen, rebuilt, levels, faults; ``record`` 19 of 19 items passed). ``make handoff`` and ``make
check-handoff`` then wrote and read back the views from run 51's final
database (15 files, 34 checks passed), and ``make lane-timing`` wrote the
lane timing sheet from it. The run record is *Run 51*.

Against release 1.4 (commit ``5d41e3e``, flow of ``0b13481``) it carries:

* ECO 1 in the RTL: both SRAM wrappers take ``scan_en``, which reaches all
  seven instances, and drive ``csb0 = ~(write_enable | read0_enable) |
  scan_en`` and ``csb1 = ~read1_enable | scan_en``. The level
  ``im2c_eco1``, its patches, layout ECO, sign-off configuration and limits
  copy, and its timing table and route comparison scripts are removed;
* each SRAM port clocked through its own clock gate, enabled by that
  port's select one cycle ahead of the access, with the test enable tied
  low, and each read data register gated by its pending flop. The port 0
  read data register is kept only in ``u_rx_align``, the one instance
  whose port 0 reads;
* clock gates on register groups of the bin processor, the alignment
  unit, the configuration unit and the constraint unit, enabled by their
  load enables or by window counters that cover each pipe, 53 clock gates
  in all against 11. The output lane's launch flops and the lanes' capture
  flops stay ungated;
* power at tt on the workload down from 171.3 mW (run 45) to 138.82 mW
  (run 51), both estimates. The SRAM clock pins fell from 27.4 to 8.6 mW;
* the testbench locked as release 1.4's, with ECO 1's bench changes, and
  ``tb/pending`` as the open list. ``design.json`` runs ``scan_shift`` in
  place of ``reset_core``, and the extra bench adds the port 1 clock
  companion of the SRAM access checks and a duty budget for each new gate
  outside the engine, bound to the gate cell (mutants 30 of 30, control
  19 of 20);
* ``make signoff`` over one level: ``make final``, the sign-off run,
  ``make measure``, the scan shift of the final netlist with no select low
  in any shift cycle, the select count's self-test (one select gate's
  ``scan_en`` input tied low) and the four-state reset. ``make
  signoff-release`` runs ``signoff run signoff/im2c.toml --release``, and
  ``make handoff`` takes ``build/im2c`` and
  ``build/signoff/im2c/parasitics`` by default;
* placement scripts that order objects by name (``sort_by_name`` in
  ``flow/lib/flow.tcl``), so that a rebuild repeats (at eight threads runs
  48 and 51 are equal up to fill, and runs 50 and 51 through GDS), and
  each SRAM port's gate placed
  beside its clock pin, driving it in place of a leaf buffer;
* a third antenna round in the ECO round (``e8ead60``), which repairs the
  one net that run 48's second round left over the rule.

After the release, ``5743b45`` added ``make check-keepout-wires``, which
traces every routed wire for the keep-out. It found none inside on run
51's final database. It changes no stage of the flow.

The runs of revision 2:

* run 46 (``7954142``): release 1.4 rebuilt as the power baseline, 171.32 mW
  against run 45's 171.3 mW; its setup at ss misses by 0.068 ns on one
  engine multiplier endpoint, which release 1.4's build did not;
* run 47 (``f8516e2``): the first placement and clock tree trial against
  run 46. SRAM read paths gained 0.3 to 2.2 ns, no SRAM clock pin came
  later and the output lane's skew held, but ``core_clk`` skew rose to
  0.97 ns at ss, because the SRAM port gates were not balanced. The leaf
  balance now treats each port gate as its pin's leaf driver (``1970797``);
* run 48 (``1970797``): one clean ``make signoff``, SIGNOFF FAIL with 28
  checks passed and one antenna net left by the ECO round. Power 138.82 mW
  (goal at most 150), setup +0.101 ns, hold +0.042 ns, ``core_clk``
  insertion 3.964 ns and skew 0.583 ns at ss, no SRAM selected in any
  shift cycle;
* run 49 (``1970797``): a second clean build, equal to run 48 through
  global route;
* run 50 (``e8ead60``): the ECO round with the third antenna round on a
  copy of run 48's build, from fill. No antenna net is left, and slack,
  slew and capacitance pass as in run 48;
* run 51 (``dce9797``): release 2.0.

Release 1.4
===========

Release 1.4 adds ECO 1 (*IM2 canceller: specification* at that release,
*ECO 1: SRAMs deselected in scan shift*) as a second sign-off level,
``im2c_eco1``, and hands over its database. Its flow is that of commit
``0b13481``. ``im2c`` is release 1.3's design as frozen: no RTL, constraint
or stage script of it changed, and its stage stamps equal release 1.3's.

Run 45 built it in one build folder that started empty. ``make final
THREADS=8`` at ``cc43843`` (run 43) built ``im2c`` to GDS, and ``make
signoff THREADS=8 SIGNOFF_ARGS=--record`` at ``0b13481`` then found every
``im2c`` stage up to date, ran ``im2c``'s sign-off (**SIGNOFF PASS**, 29
passed), ``make measure``, ``check-scan`` and ``check-xreset`` on its final
netlist, built ECO 1 on its final database and ran ECO 1's sign-off and
checks (**SIGNOFF PASS**, 30 passed, with ``[frozen]`` passing: 14 cells added, none moved, removed or resized). On the ECO's final netlist no macro is selected in any of 3,372 shift cycles, against 3,247 on the release's. ``signoff run signoff/im2c_eco1.toml --release`` on that build gave
**SIGNOFF PASS im2c_eco1: 31 passed**. The run record is *Run 45*.

Against release 1.3 it carries:

* ECO 1: 14 OR2 gates, one at each SRAM select, that hold every macro
  deselected while ``scan_en`` is high, placed and routed by a script on
  the routed database (``flow/im2c_eco1/``), with the RTL and testbench
  changes as patches (``eco/eco1/``);
* ``make signoff`` over both levels, with the scan shift and four-state
  reset checks of each final netlist inside it, and a scan shift check
  that counts the cycles with a macro selected;
* testbench checks on SRAM selects in reset, the slot table's access
  counts and gated clock edges, in an extra bench that catches the three
  mutants that survived release 1.3 (30 of 30, control 20 of 20);
* the floorplan check's scan chain item, which now follows ``test_mode``
  through the port buffers of the placed database;
* hand-off views from ``im2c_eco1``.

Release 1.3
===========

Release 1.3 is commit ``77ca54b``. Its RTL, constraints, flow scripts and
settings are those of commit ``58b73da`` (the commit between changes only
documents, run records, pictures, ``runs/signoff.csv`` and the lane timing
sheet). Run 42 built it from a clean checkout of ``58b73da`` with ``make
signoff THREADS=8 SIGNOFF_ARGS=--record``, on one commit and without a
stop, ECO round and both antenna rounds included. The full sign-off in it
gave **SIGNOFF PASS** for ``im2c`` (29 checks passed; not applicable:
frozen, rebuilt, levels, faults, record) with an empty ``signoff/pending``.
``signoff run signoff/im2c.toml --release`` on run 42's build, in the run's
clone at ``58b73da`` with its own ``--out``, gave **SIGNOFF PASS im2c: 30
passed** (not applicable: frozen, rebuilt, levels, faults; ``record`` 19 of
19 items passed).

Against release 1.2 (commit ``879a04c``, run 30) it carries:

* the tree stage's own leaves for lane flops left on branch nets (clock
  slew at tt met since run 36, ``ea80ca6``);
* the ECO antenna round's slew repair of the diode nets, buffers at pins
  that need more than twenty diodes, and a second antenna round on the
  first round's routes (antenna nets 51 in run 30, ``7690b12``; 20 in run
  36, ``ea80ca6``; 0 in runs 41, ``3c3639d``, and 42, ``58b73da``);
* the ECO round's second repair pass held to the nets that its first pass
  made or split (run 40, a trial of ``58b73da``'s ECO round on run 36's
  fill database): the half-cycle SRAM read that missed from run 25
  (``82bffc0``) to run 41 (``3c3639d``) has about 2.2 ns of slack in run 42
  (``58b73da``; our own OpenSTA session on trial run 40's identical final
  database, +2.216 ns; not among sign-off's worst paths).

Against run 36 (``ea80ca6``), the last clean run before the antenna and
repair changes, run 42 (``58b73da``) moved these sign-off figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 36 (``ea80ca6``)
     - Run 42 (``58b73da``)
   * - setup WNS at ss, ``func``
     - -0.019 ns (SRAM read of ``u_tx_spectra``)
     - +0.004 ns (FFT stage 2 twiddle multiplier); the SRAM read about
       +2.2 ns
   * - twiddle multiplier path at ss
     - +0.029 ns
     - +0.004 ns, with the same cells
   * - slew and capacitance pins
     - 1 and 1 (``dout1[1]`` at 28.25 fF)
     - 0 and 0, both modes
   * - antenna nets
     - 20
     - 0
   * - verdict
     - SIGNOFF FAIL, 26 passed
     - SIGNOFF PASS, 29 passed

From run 42's build, ``make handoff`` in the run's clone at ``58b73da``
wrote every view (15 files; the manifest names ``58b73da``) and ``make
check-handoff`` read each back with 34 checks and no failure. The lane
timing sheet (*im2c lane timing as built*) is run 42's. At the release
commit the integration notes still gave run 30's clock, IR-drop, power and
output-lane figures and run 18's keep-out figures. They now give run 42's
throughout, measured again on its build.

CI (``make ci``) passed on a clean clone of ``77ca54b`` with an empty
``HOME`` in 9.7 minutes (581 s, exit 0). The later commits change documents
only.

What runs 37 to 42 changed
--------------------------

* A second antenna round in the ECO stage repairs the pins that the first
  round's route left over the rule: a buffer at data pins, half as many
  diodes again at clock, output-lane and tight-setup pins (``3c3639d``;
  trial run 39 on run 36's ECO routes, then sign-off of clean run 41 at
  ``3c3639d``: antenna nets 20 to 0).
* The ECO round's second repair pass, on the global routes' estimate,
  takes only the nets that its first pass made or split and holds every
  net whose extraction it judged (``58b73da``; trial run 40). Before, it
  had buffered ``u_tx_spectra``'s read nets along their detoured global
  routes, which gave run 36's setup miss (-0.019 ns, ``ea80ca6``) and its
  capacitance pin (28.25 fF). In run 42 (``58b73da``) the read has about
  2.2 ns of slack and no pin misses its slew or capacitance limit.
* Moving the south SRAM row relative to the router's grid, to remove the
  detour of its top-edge read pins, was tried three ways and is not in the
  flow: from the floorplan (run 33, ``2f28d24``: core_clk's latest leaf
  0.36 ns later), at global route (run 35, ``e53f438``, and trace run 38 on
  run 36's tree database: GRT-0183 in repair on a net beside
  ``u_bin_power``), and by the router's grid origin (experiment run 37 on
  run 36's tree database: no effect in this build). The detour was found
  in run 31 (``c4c0dab``).
* Setup margin at ss stayed small: the ECO round's sizing-only setup repair
  ends at +0.040 ns in its own view (run 42's ECO log), and the later
  routes take the rest, to +0.004 ns at sign-off.

State at release 1.3
--------------------

* The RTL is frozen at commit ``d99672b``, and the outline is fixed with it
  (*IM2 canceller (im2c): specification*, *RTL freeze and outline*).
* Specification, interface and review table are written (``doc/``).
* The reference model reaches 31.4 dB at block 24, with vectors
  (``tests/test_model.py``, commit ``3cfd5e6``).
* The RTL of all six units is at full size (``LOG2N`` = 8), each with a
  unit testbench, and the top-level testbench passes all twelve runs.
* ``make signoff`` runs from a clean checkout to GDS on one commit without
  a stop, ECO round and both antenna rounds included (run 42,
  ``58b73da``), and the full sign-off in it gives SIGNOFF PASS, 29 checks
  passed.
* The project's own measurements pass on the routed database at both
  corners (``make measure``), core_clk insertion included (3.907 ns at
  ss), as do the scan shift through all eight chains and the four-state
  reset on the final netlist, all on run 42 (``58b73da``).
* The hand-off views (``make handoff``, manifest at ``58b73da``) are read
  back by ``make check-handoff`` (34 checks), and the lane timing sheet has
  no miss, both from run 42.
* The design has 72,688 synthesized cells, 70,102 without buffers and
  ties, against sign-off's size bar of 114,000 and the plan's estimate of
  38,000 (run 42, ``58b73da``).
* Sign-off's mutant check (run 42) caught 29 of 30 mutants of all kinds and
  18 of 20 of the control logic. It lists three survivors, which were not
  examined again for that run: an inverted clock-gate clock
  (``im2c_clock_gate``), a write enable of the first engine stage's memory
  never reset (``im2c_fft_memory_stage``) and the T2 issue term stuck at 1
  in the weights' read enable (``im2c_bin_proc``).

Flow settings that came in with the releases
--------------------------------------------

* ``make eco ECO_ANTENNA=0`` leaves out the antenna round on the ECO
  round's own routes, which is on by default since run 27.
* ``make eco ECO_ANTENNA_BUFFERS=0`` leaves out the buffers at pins that
  need more than twenty diodes, on by default since ``e53f438``; run 36 is
  the first clean run with them.
* ``make eco ECO_ANTENNA_ROUNDS=1`` runs one antenna round only. The
  second, on by default since ``3c3639d``, repairs the pins that the first
  round's route left over the rule (run 39).

Release 1.2
===========

Release 1.2 is commit ``879a04c``. Its RTL, constraints, flow scripts and
settings are those of commit ``7690b12`` (the commit between changes only
``signoff/pending``, run records, pictures and ``runs/signoff.csv``), and
run 30 built it from a clean checkout without a stop. Against release 1.1
(commit ``82bffc0``, run 25) it carries:

* nets renamed apart from instances before the first extraction, so that
  the ECO round times on an annotated clock tree (run 28: the round had
  seen core_clk arrive at 2.8 ns where sign-off saw 4.0 ns, and met setup
  in its own view where sign-off missed by 0.195 ns);
* the scan inputs free in the flow constraints, so that repair buffers
  them (the ``scan_in[7]`` net had 2.24 ns of slew);
* the ECO antenna round on by default, with diodes on clock pins and up to
  twenty a pin (antenna nets 308, 131, 51 in runs 25, 27 and 30:
  ``82bffc0``, ``e2ae52c``, ``7690b12``);
* a 0.15 ns setup margin in the ECO round;
* the flow's SRAM view holding data, select and write-enable inputs to
  0.5 ns and read outputs to 90% of their load limit (capacitance met,
  SRAM data-input slew met).

From run 30's build, ``make handoff`` in a clean clone of ``879a04c`` wrote
every view (15 files, the manifest names ``879a04c``) and ``make
check-handoff`` read each back with 34 checks and no failure: the database
and DEF, the LEF abstract with its pins, supplies and obstructions, a
Liberty model for each corner, the netlists, sign-off's SPEF for each
corner, the ``func`` and ``shift`` SDC, and the GDS with its top cell and
the seven SRAMs.

Release 1.2 is not signed off. Its misses (run 30, ``7690b12``) were setup
-0.128 ns on 2 endpoints, 38 slew pins, one clock pin's slew and 51
antenna nets, each with its row in ``signoff/pending`` at ``879a04c``. No
``signoff run --release`` was run on it.

Release 1.1
===========

Release 1.1 is commit ``82bffc0``, built by run 25. It had setup -0.195 ns
on 12 endpoints, 19 slew and 2 capacitance pins and 308 antenna nets (run
25 record).

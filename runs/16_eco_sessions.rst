====================================================
Run 16: the ECO round on a routed database, in sessions
====================================================

Run 15's ECO stage stopped on the router's DRT-1231 (a pin without an
access point) on a net that the round had not touched, and the repair
session then carried on in the same OpenROAD process with a damaged
route. This trial took the ECO round apart into stages of their own and
ran it on a routed database of run 15's floorplan with the lane fixes of
``8374e3d`` (routed to ``5_3_fill`` with the flow of that commit, 8
threads), using the ECO scripts of ``cd83e27``.

The round
=========

``flow/im2c/eco.tcl`` reads the routed database with the SPEF of the
routed extraction at each corner, repairs slew and capacitance with 10%
margins (``repair_design -slew_margin 10 -cap_margin 10``), repairs setup
by sizing only with ``scan_en`` held at 0 (so that the scan enable's own
paths, which sign-off times only in ``shift``, do not take the repair),
repairs hold with a 0.01 ns margin, places the new and resized cells with
every other cell locked, and saves ``5_4_eco_placed``. The detailed route
runs in a session of its own (``flow/im2c/eco_route.tcl``, called by
``scripts/eco_route.sh``), and a session that stops on DRT-1231 writes
the nets of the pin's cell and of the cells within 2 um; the next session
destroys their wires and routes again.

Figures of the round
====================

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - setup at ss before the round (flow SDC, routed extraction)
     - -2.373 ns (worst endpoint a clock gate's scan enable)
   * - slew misses found by ``repair_design`` (10% margin)
     - 1,166 nets; 32 capacitance misses
   * - cells resized, buffers added by ``repair_design``
     - 825, 43
   * - setup repair, functional paths (``scan_en`` at 0)
     - -0.822 ns to -0.358 ns, 274 cells resized
   * - cells changed, nets rerouted
     - 1,094, 3,679
   * - first route session
     - DRT-1231 on ``u_fft.u_stage1.line_valid[74]`` (``RESET_B``); no
       neighbour of that pin had changed
   * - retries in the same session (the stock remedy)
     - violations grew at each retry: 1,916, 2,837, 3,847
   * - second session, the pin's 10 neighbouring nets destroyed
     - 45,768 violations after the 0th iteration, 0 after the 8th, 24.5
       minutes

The round therefore routes clean when each retry is a new session that
starts from the saved placement; retrying inside the stopped session
does not converge. This is the form that the flow has had since
``cd83e27``.

Antenna round
=============

With the ECO's routes in place, ``check_antennas`` counted 1,597 nets
over the rule. ``flow/im2c/eco_antenna.tcl`` placed 2,438 diodes on 956
pins: 639 of the pins would need more than ten diodes, 58 of them clock
pins. The route after the diodes stopped on DRT-1231 again
(``line_valid[54]``), and its retry with 20 neighbouring nets destroyed
was cut off with the machine, so its outcome is not known. The antenna
round therefore stays behind ``ECO_ANTENNA=1`` (default 0) and is not
part of ``make signoff``.

What was not measured
=====================

No sign-off run was made on this trial, so there are no sign-off figures
for slew, capacitance, antennas or setup after the round. The run's logs
went with the machine; the figures above are the ones read off them
during the run. The trial's base is not the clean run's: run 18 carries
the placement density of ``3bbe8d1`` as well.

Diagnosis
=========

- DRT-1231 arises on pins whose access the incremental route has lost,
  and it came on a flop's reset pin that no repair had touched. A fresh
  session with the neighbouring nets' wires destroyed gives the router
  room to find access again, as ``signoff help closing`` describes.
- 639 pins that need more than ten diodes are long nets, as the slew
  misses are: they are the detours of run 15's placement, which run 17
  took on at their cause.

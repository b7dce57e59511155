=====================================================================
Run 50: a third antenna round on run 48's routes
=====================================================================

Run 50 tries the ECO round's third antenna round on a copy of run 48's
build folder (``cp -a``, so every stage up to fill stands as run 48 built
it), with ``make final THREADS=8`` at ``e8ead60``. The ECO stage's stamp
changed (``ECO_ANTENNA_ROUNDS=3`` and ``flow/im2c/eco_antenna.tcl``), so
the whole ECO round ran again from fill. It is not a clean build, and it
is not a release run.

Two attempts stopped before the third round's route:

* at ``8db27fb``, the third round's diodes took the second round's cell
  names, the database refused them, and the script stopped on a NULL
  instance. Each round now names its cells by its number (``506da6f``);
* at ``506da6f``, ``repair_design`` stopped on the diode net itself::

      [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place26960/X' and net 'net26960'
      at grid (631350, 948750): found route to 10 pins, expected 11

  The new diode had no global route yet. The third round now repairs slew
  on the placement estimate (``e8ead60``); the first two rounds are as
  before.

The third attempt ran to GDS. Rounds 1 and 2 repeated run 48's, and the
third repaired the one net that run 48 had left::

    round 1: antenna nets 223 on the routes before it, 686 diodes on 211 pins, 31 pins over the diode limit, 0 clock pins left; 31 buffers with 31 diodes on pins over the limit
    round 2: antenna nets 10 on the routes before it, 3 diodes on 3 pins, 0 pins over the diode limit, 0 clock pins left; 7 buffers with 7 diodes on pins over the limit
    round 3: antenna nets 1 on the routes before it, 1 diodes on 1 pins, 0 pins over the diode limit, 0 clock pins left; 0 buffers with 0 diodes on pins over the limit

The flow's final antenna report lists no net. Sign-off ran only part of its
checks on this database (``--only antenna,parasitics,corners,slack,electrical``)::

    FAIL  antenna      1 of 2 items passed, 164 s
            fail pending/*: nothing fails under the pending row im2c:antenna: remove the row
    PASS  parasitics   3 of 3 items passed, 192 s
    PASS  electrical   19 of 19 items passed, 192 s
    PASS  corners      12 of 12 items passed, 192 s
    PASS  slack        48 of 48 items passed, 192 s
    figures: period_ns=11.111 setup_slack_ns=0.10063 hold_slack_ns=0.041663

The antenna check's nets item passed. Its one failure is the pending row
for the antenna net, which the commit carried and under which nothing
failed any more, so the row is removed and ``tb/pending`` is empty. Setup
and hold at sign-off are those of run 48 (+0.101 ns, +0.042 ns), and slew
and capacitance still pass with the new diode.

The rest of sign-off, ``make measure`` and the gate-level checks did not
run on run 50's database. A clean ``make signoff`` at the commit with the
third round is the next run.

=================================================
Run 02: repair stalls on the scan enable net
=================================================

Commit ``7a535df``, ``make place THREADS=8``.

``repair_design`` on the scan-stitched placement printed its first line
and then ran for over 30 minutes without finishing a tenth of the nets::

    Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
            0 |     +0.0% |       0 |       0 |             0 |     49588

A stack sample showed it deep in ``sta::ReduceToPi::reducePiDfs`` under
``est::EstimateParasitics::estimateWireParasiticSteiner`` from
``rsz::RepairDesign::repairNet``. A count of pins per net in the database
found ``scan_en`` driving 10,365 pins (every scan flop's ``SCE`` and the
clock gates), one Steiner tree across the whole die. ``-buffer_gain 4``
and a flow-only ``set_max_fanout 24`` only moved the stall.

Fix: the scan stage builds the enable's buffer tree itself. Each run of 32
consecutive flops of a chain, which the location-ordered stitching keeps
together, gets a ``buf_4`` leaf at its centroid, and each 16 nearby leaves
a ``buf_8`` trunk (328 leaves, 21 trunks). ``insert_buffer`` appends a
number to the names it is given, so the script keeps the instance it
returns.

.. list-table::
   :header-rows: 1

   * - 
     - Largest non-clock net
     - ``repair_design``
   * - before
     - ``scan_en``, 10,365 pins
     - stopped after 30 minutes at 0 of 49,588 nets
   * - after
     - ``core_rst_n``, 1,134 pins
     - all nets, see run 03

The same run showed 40 supply pins of the forwarded-clock cells and the
scan-out gates off their nets, because ``global_connect`` passes over
dont-touch cells and the gates came after the grid. The floorplan check
now fails on that, and every stage connects supplies before it saves.

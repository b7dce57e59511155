=====================================================================
Run 37: the global router's grid origin (experiment)
=====================================================================

The south row's read-port detour (run 31) follows from where the
macros' top edges lie against the global router's grid (0.8 um above a
line of its 6.9 um grid). Moving the macros changed the placement and
the tree (run 33) or stopped the router in repair (run 35). Moving the
grid instead would leave every cell and macro where it is:
``global_route`` takes ``-grid_origin {x y}`` (in database units) in
this build of OpenROAD.

Two scratch sessions on run 36's tree database (``4_cts.odb``, commit
``ea80ca6``'s placement), at 4 threads, each with the stage's layer
adjustments, ``pin_access`` and the stage's first ``global_route``
(``-resistance_aware``, 50 congestion iterations), no repair:

.. list-table::
   :header-rows: 1

   * - Session
     - Router's lines
     - Grid lines in y after the route (um)
     - Total wirelength (um)
   * - ``-grid_origin {0 0}``
     - 
     - 0, 6.9, 13.8, 20.7
     - 5,145,095
   * - ``-grid_origin {0 1100}``
     - ``[INFO GRT-0023] Grid origin: (0, 1100)``
     - 0, 6.9, 13.8, 20.7
     - 5,145,095

A third session built the grid itself before ``pin_access``
(``odb::dbGCellGrid_create``, lines in y at 0, 1.1, 8.0, 14.9 um and
every 6.9 um on), and ``pin_access`` kept it; ``global_route`` then wrote
its own grid from 0 again, with the same wirelength, 5,145,095 um.

The router reports the origin and routes on a grid from 0 either way:
in this build the option moves nothing, and a grid set beforehand is
replaced. Grid and macros stay as they were; nothing of this run went
into the flow.

Run r17: the closing run with the corrected clock drawing
==========================================================

Run r17 is the closing run of the closure work: ``make signoff
NUM_CORES=14 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` in a fresh clone with
an empty build folder. Synthesis, floorplan, placement and the tree stage
ran at 88041f7. The run was stopped in its global-route stage when the
clock drawing of 88041f7 was found to break the router's own rules (below),
and the same ``make signoff`` continued at f9c85a5 from the tree database,
so the global-route stage and everything after it ran at f9c85a5. Nothing
that synthesis, floorplan, placement or the tree stage reads differs
between the two commits.

The clock drawing checked alone
-------------------------------

Run r16's whole sign-off run failed drc and routing on the drawn clock nets
(``runs/clock-route-r15.rst``). Before routing again, the drawing was
checked alone: ``make clock-draw-check`` moves, plans and draws the 160
nets above the last buffer level on the tree database as the global-route
and route stages do, restores them as regular wires, and runs the
router's own checker (``drt::check_drc``), on which the sign-off routing
item rests. On run r17's tree database (4 threads):

.. list-table::
   :header-rows: 1

   * - Planner
     - Markers
     - Classes
   * - fc7471b (run r16)
     - 3,700
     - Rect Only M2 1,632, Cut Short V1 408, Metal Spacing M2 378, Cut
       Spacing V1 378, EOL keep-out M2 304, Metal Spacing M5 238, Cut
       Short V6 164, Corner Spacing M2 103, cut spacing table V6 62,
       end-of-line spacing M2 28, Corner Spacing M4 2, M6 1, M7 1, EOL
       keep-out M4 1
   * - 88041f7
     - 688
     - Metal Spacing M5 482, Cut Short V6 187, EOL keep-out M2 15, Corner
       Spacing M4 2 and M6 1, EOL keep-out M4 1
   * - f9c85a5
     - 0
     - 160 of 160 nets planned (two passes), 57 cells moved

The classes of fc7471b's drawing are those of run r16's sign-off routing
item, with the same counts where they were written down (V1 408 and 378,
M2 378, 304 and 103, V6 164 and 62), so the check stands in for that item
on the drawing before a run is routed. Its lines for fc7471b's planner::

    clock_draw_check: 3700 markers
    Error: clock_draw_check: fail

and for f9c85a5::

    clock_route: pass 1, 160 nets, 158 planned, 2 failed
    clock_route: pass 2, 160 nets, 160 planned, 0 failed
    clock_draw_check: 0 markers
    clock_draw_check: pass

Causes, read from the markers and the shapes under them:

* Metal Spacing on M5 (482): the stacks' M5 runs stood 24 to 30 nm from
  the 120 nm supply straps and their via landings, where the spacing table
  of the technology LEF wants 72 nm beside any shape wider than the
  minimum (M4 to M7). The planner's keep-out used the minimum spacing.
* Cut Short on V6 (187): every branch that met its trunk at a junction
  already cut by another branch of the same net drew its own VIA67 there,
  up to 50 on one spot, and the checker reads a repeated cut as a short.
* EOL keep-out on M2 (15): three M2 landings stood 23 nm from the M2 of a
  neighbouring register, inside the 25 nm end-of-line keep-out. The
  planner looked only at the clock cell's own shapes.
* Corner spacing on M4 and M6 and the EOL keep-out on M4: ends meeting
  corner to corner within 40 nm, which the planner's box test allowed.

Fixes (f9c85a5): the planner's keep-out test applies 72 nm beside wider
supply shapes on M4 to M7, the corner spacing (20 nm on M2 and M3, 40 nm
above) between shapes that meet only corner to corner, 50 nm between line
ends on one M6 or M7 track and the corner spacing to the ends on
neighbouring tracks; an M2 landing keeps 25 nm beyond its ends from every
M2 shape of its cell and of the cells beside it, in its row and the rows
above and below, and its V1 cut 30 nm from their V1 cuts; a junction
already cut gets no second V6 cut. The stricter keep-outs left two nets
unplanned in the first pass (a pin whose candidates the stacks of earlier
nets had taken), so the planner plans every net again with the failed ones
first; the second pass plans all 160. The move phase moves 57 cells where
it moved 18.

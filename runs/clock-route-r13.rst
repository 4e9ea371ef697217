Clock routing trials on run r13
===============================

Run r13 fails the product rule that clock nets above the last buffer level
use only M6 and M7: 1,865 pieces on M2 to M5, where the detailed router
climbs from the M1 clock pins of the gates and buffers to the M6 and M7
grid and strays more than two M6 pitches (0.128 um) from the pin. The
global router already gives these 160 nets M6 and M7 only, so the climbs
are the detailed router's own. These trials draw the 160 nets by script
(``flow/clock_route.tcl``) on run r13's routed database (``5_2_route.odb``
of the closing run) and route the other nets around them. Each trial ran
on its own at 8 threads, with the script of the commit that records it.

Drawing
-------

Every pin of a net gets a via stack from its M1 shape to M6: vias V1 to V3
at one point of the pin, an M4 run and an M5 run that stay within two M6
pitches of the pin, and V5 onto an M6 track that is not reserved. The
landings below M6 carry patches up to each layer's minimum area (0.000666
um2 on M2 and M3, 0.002 um2 on M4 and M5). The stack tops are joined by a
comb, a trunk on M7 at the median x of the pins with M6 branches, or a
trunk on M6 with M7 columns, whichever is shorter. Every shape keeps the
layer's spacing to the supply grid and to the clock shapes already drawn.

The first plan found no stack for 111 pins. Of 2,149 rejected stack
positions, 2,058 failed on the M5 supply straps (pairs of 0.12 um straps
0.072 um apart at a 2.16 um pitch), which cover a clock pin in their middle
with no room within two M6 pitches. M4 runs within that distance brought
the count to 18, and moving each of those cells along its row by whole
sites to the nearest free spot that clears its pins moved 15 cells by one
or two sites (0.054 or 0.108 um). Three cells (``clkbranch_clk_2_3``,
``clkbranch_clk_1_105``, ``clkleaf_clk_38``) found no such spot within 30
sites, so their three nets, and one net whose last branch found no free M6
track, are left to the detailed router:

.. code-block:: text

    clock_route: 160 clock nets above the last buffer level
    clock_route: 15 cells moved, 5 not, 28 nets to route again
    clock_route: 160 nets, 156 planned, 4 failed, 10780.0 um estimated
    clock_route: special wires drawn for 156 nets

Holding the drawn nets through detailed routing
-----------------------------------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - How the drawn nets were held
     - Result
   * - t1, t2
     - Regular wires of type FIXED
     - The router stops in its first iteration with DRT-1231 (a pin
       without access point) on pins of the drawn nets, such as
       ``clkbranch_clk_1_29/Y``, since it still looks for access points on
       a fixed net's pins
   * - t3
     - Special nets, with the drawing as special wires
     - The router stops with DRT-0218 (guide not connected to the design)
       on the drawn nets' global-route guides
   * - t4
     - Special nets without guides, turned back into regular nets with the
       same drawing after routing
     - The router keeps the drawn nets and routes the rest around them,
       but stops at the end of its first iteration with DRT-1231 on a
       signal pin, ``u_blkbuf.rows0[15][38]$_DFF_P_/SE``
   * - t5
     - As t4, with no cell moved (144 nets drawn, 16 left to the router)
     - The same stop on the same pin, so the moved cells do not cause it

Trial t4 got through pin access (13.9 minutes) and the first iteration of
detailed routing (14.5 minutes, 24.6 GB) with the 156 drawn nets held as
special nets:

.. code-block:: text

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 50% with 3002 violations.
    [ERROR DRT-1231] Pin u_blkbuf.rows0\[15\]\[38\]$_DFF_P_/SE does not have access point
        Completing 80% with 4174 violations.
        Completing 90% with 4174 violations.
    Error: clock_route.tcl, 732 DRT-1231

The cause of the missing access point was not found before the trials stopped. The
flop (``SDFHx1_ASAP7_75t_L`` at 23.706, 102.060 um, its SE pin spanning
23.917 to 24.956 um) has no moved cell within 2.5 um, and the nearest drawn
stack is on the CLK pin of ``u_blkbuf.u_icg0.u_icg_split6`` two rows above,
so neither a moved neighbour nor a stack landing beside the pin explains
it, and trial t5, with no cell moved, stops on the same pin. Trial t5 ran
with a copy of the script whose move step was skipped, not with a
committed switch. Neither the violation report nor the rule check on the drawn nets was
reached, so the trial gives no figure for the product rule, the clock
insertion and skew with the drawn wires, or the timing.

What stays open
---------------

* The tool notes of the sign-off command (``signoff help closing``,
  section "asap7, at 20,000 cells and more") describe the same stop in an
  ECO's detailed route on a routed block, on nets that were not touched,
  and route clean once those nets' wires are destroyed too. Catch
  DRT-1231, destroy the wires of the nets it names, route again, and let
  the trial run to the end of detailed routing, then run
  ``make check-rules``, ``make check-clock`` and the sign-off timing on it.
* Three cells found no spot that clears their clock pins within 30 sites,
  and one branch found no free M6 track. Their four nets keep the
  detailed router's climbs. Keeping the upper tree's cells off the M5
  strap pairs when the tree stage places them would remove the moves.
* Run as a hook of the route stage, ahead of detailed routing, so that
  one detailed route serves every net, and then a whole ``make signoff``.

``make clock-route-trial`` runs the script on its own on a routed
database (``CLOCK_ROUTE_ODB``, default the flow's ``5_2_route.odb``).

These trials are followed by run r14 (``runs/clock-route-r14.rst``), in
which the drawing moved ahead of the stage's one detailed route, so that no
existing routing is repaired and DRT-1231 does not arise.

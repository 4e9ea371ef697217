=========================================
Release 1.1 ECO trials on run r18's database
=========================================

The ECO stages (``eco/``) were first run on run r18's final database,
which is release 1.0 as released, before the closing ``make signoff``. Each
trial below ran the named stage alone at the commit's scripts, in a work
folder of its own, with the patched netlist from the flow's synthesis of
the patched RTL. The patch held 81 registers, 321 gates and 9 changed
ports (``res_data[24:16]``), read 23 existing registers, and named six
clock groups: 36 registers on the free clock, 9 on the refiner's take
gate, and 9 on each of the result queue's four entry gates.

Edit and global route
=====================

The first edit cleared fill cells only around each new cell's spot, and
the legalizer failed on 55 cells. New cells with the same connections
share a spot, so a cluster needs room for all of them. The edit now
clears wider each round until the legalizer places every cell.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Result (``eco_edit.log``)
   * - Legalizing the 402 new cells
     - 158, 29 and 0 failures in three rounds, 1,235 fill cells cleared,
       the farthest cell 40.7 um from its spot
   * - Clocks
     - 81 registers on the leaf nets of their nearest siblings
   * - Scan
     - 81 registers stitched into 18 of the 22 clk chains, at most 18 a
       chain
   * - Timing on release 1.0's parasitics, before repair
     - setup +6.76 ps, hold -28.16 ps
   * - Hold repair (margin 5 ps)
     - 232 endpoints, 110 buffers, 0 resized, 577 more fill cells cleared
   * - Nets to route
     - 729, of which 226 had wires

``signoff run signoff/gacrux_me_eco1.toml --only frozen -D
final=5_1_eco_edit`` on this database gave cells_added 512,
cells_removed 9, cells_resized 0, cells_moved 0 and nets_rerouted 226,
with pins, pin order and outline unchanged. Placement failed only on the
nine removed tie cells and on a placeholder in ``except``, so the tie
cells are listed there. The 1,812 fill cells that the edit cleared do not
count in these figures.

Detailed route
==============

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Trial
     - Result
   * - Changed nets only, fill in place
     - Stopped in the first iteration with DRT-1231 on
       ``clkbranch_clk_1_29/Y``, a pin of a drawn clock net above the last
       buffer level. The route now draws those nets from their plan as
       special nets, with their cell pins taken off, as the flow's hook
       does before detailed routing.
   * - Changed nets only, clock nets drawn, fill in place
     - 2,291 violations after iteration 0 and 543 after iteration 1, then
       stopped in iteration 2 with DRT-1231 on
       ``u_refine.m3_c[9]$_DFF_P_/SI``, an untouched net's pin. The pin
       has its stored access point in the edited database.
   * - As above, with ``pin_access`` run first
     - 6,583 violations after iteration 0, then DRT-1231 on
       ``u_blkbuf.rows0[0][105]$_DFF_P_/SI`` in iteration 1.
   * - As above without ``pin_access``, fill taken out first
     - The same as the second trial: 2,291, 543, then DRT-1231 on
       ``u_refine.m3_c[9]$_DFF_P_/SI`` in iteration 2. Commit 868dee2
       carries this form.
   * - Changed nets only, fill out, and the 218 cells that release 1.0's
       last repair had swapped to another threshold voltage given back
       their masters of its detailed route while the router ran (on the
       edit of 2c17670)
     - 2,531 violations after iteration 0, then DRT-1231 on
       ``u_refine.m3_c[9]$_DFF_P_/SI`` again. The swaps are not the cause.
   * - Every signal net's wires taken off, guides kept (run e1)
     - 51,848 violations after iteration 0, 9,296 after iteration 1,
       6,449 after iteration 2, and 0 at the end, in about 50 minutes at
       10 threads beside another run. 49,692 of the 139,475 nets that the
       edit left alone came out with other wires.

The router raises DRT-1231 when none of a pin's access points, as it
works them out in the run, lies in the worker's box although the net's
existing wires bring the pin into it. The untouched nets' wires end at
the access points of release 1.0's route, so the router's fresh access
for such a pin can fall outside a box that the old wire reaches. The
route now takes every signal net's wires off and keeps the guides, so
that all nets are routed as in the flow's own route stage.

Run e1
======

Run e1 is the edit above (commit 0b149a2's script), the full route of
d647832, and the flow's own extraction, threshold-voltage repair and
final stages, on run r18's database. The flow's repair read setup at
-112.5 ps and hold at -10.0 ps on the new route and left setup at
+9.3 ps and hold at -1.0 ps (51 swaps to a faster flavour, 32 to a slower
one). The two hold misses are old scan links,
``u_refine.rs_bw[1]`` to ``u_refine.u_result.mem[80]`` and one into
``mem[144]``, which have no cell between their flops for a swap to slow.

``signoff run signoff/gacrux_me_eco1.toml`` on run e1 first stopped with
errors on every RTL and layout item: the goal edit of the configuration
had dropped its modes, its SRAM macro entry and its scan entry. With
them back (46241ff), the whole run gave:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Result
   * - lock, design, bench, coverage, mutants, gatesim, size, structure,
       equiv, rtl, crossings, frozen, placement, macros, grid, power, ir,
       lvs, drc, parasitics, corners, electrical, sdc, constrained,
       exceptions
     - pass
   * - slack
     - fail: hold at FF in both modes, -0.99 ps at
       ``u_refine.u_result.mem[80]$_DFF_P_/SI`` from
       ``u_refine.rs_bw[1]``, 2 of 43,258 endpoints
   * - clocks
     - fail: clock-pin slew at TT 61.354 ps against 60 ps at
       ``u_refine.u_result.res_data[19]$_DFF_P_/CLK``, 13 of 20,481 pins,
       all on the result queue's head leaf net, which took all nine new
       head flops
   * - frozen
     - pass: pins, pin order, outline and placement unchanged apart from
       the nine listed tie cells

The project's final checks on run e1's final database all passed:
check-floorplan (46.97%, 20,471 scan flops), check-vt (7.34%),
check-rules (0, 0 and 0), check-clock (clk 305.3 / 63.7 ps, fclk 186.9 /
20.9 ps), scan-shift (24 chains, 20,471 flops, 996 cycles), xreset, and
lockstep with the patched RTL (8 runs).

Fixes after run e1
==================

* ``eco_hold.tcl`` (46241ff) repairs hold with buffers on the extracted
  full route and routes the buffers' nets incrementally with the clock
  nets drawn, before the fill goes back.
* The edit's hold repair tightens the flops behind the new scan links by
  12 ps (46241ff).
* The edit clocks each new register from the least-loaded of its
  siblings' leaf nets within 20 um of the nearest (2c17670). On run r18's
  database the result queue's head nets then drive 27 pins each, where
  one of them drove 31 in run e1.

Run e1h
=======

Run e1h is run e1's full route (``5_2_eco_route.odb``) taken on by the
hold stage of 46241ff and the flow's last stages, in a flow variant of its
own. The hold stage repaired 32 endpoints with 34 buffers on the
extracted route, routed their 66 nets incrementally with the clock nets
drawn (94, 27, 22 and 0 violations, no DRT-1231), and filled. The flow's
threshold-voltage repair then read setup at -112.5 ps and hold at +5.0 ps,
and left setup at +9.3 ps and hold at +5.1 ps with 51 swaps to a faster
flavour and 1 to a slower one. Run e1h keeps run e1's edit, so its
result queue head net still carries all nine new head flops.

``signoff run signoff/gacrux_me_eco1.toml -D variant=eco1h --only
slack,clocks`` on run e1h::

    PASS  slack        48 of 48 items passed, 390 s
    FAIL  clocks       14 of 16 items passed, 914 s
            fail slew/func/TT: 61.398 ps (at most 60), u_refine.u_result.res_data[19]$_DFF_P_/CLK; 15 of 20481 pins over

Hold is +5.1 ps at FF (clk; fclk +7.9 ps, the asynchronous group
+11.3 ps) and setup +9.3 ps at SS, so the hold stage mends run e1's hold
misses. The slew miss is run e1's edit, which the leaf-net balancing of
2c17670 answers; that edit has not been routed and judged. The other
items were not run on run e1h. ``layout-final-e1h.png`` is its routed
layout.

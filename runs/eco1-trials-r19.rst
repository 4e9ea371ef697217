============================================
Release 1.1 ECO trials on run r19's database
============================================

Run r19 (``runs/run-r19.rst``) rebuilt release 1.0 at 868dee2 from an
empty build folder. Run r21 rebuilt it again at a later commit with the
same flow inputs, yet its final netlist differs from run r19's in places,
so run r21's ECO met other stops than these (``runs/run-r21.rst``). The trials
below ran the ECO stages on that database in a work folder of their own
(``make FLOW_WORK=... FLOW_VARIANT=eco1`` with the patched netlist of the
flow's synthesis of the patched RTL), at the scripts of the named commits.
Together they are run e2. Thread counts were 4 to 6, beside run r21's
``make signoff``.

Edit
====

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Edit
     - Result (``eco_edit.log``)
   * - 22536d4's default, 12 ps more hold uncertainty behind the new scan
       links
     - 293 hold endpoints, 220 buffers: 622 cells added, against the
       ``cells_added`` goal of 600
   * - 40751f0 and later, no extra hold uncertainty
     - 143 buffers: 545 cells added, 9 removed (the tie cells), 0 resized;
       778 nets to route, 242 of them had wires. Head leaf nets of the
       result queue drive at most 27 pins.

Route
=====

Each route keeps the wires that the edit left alone and routes the changed
nets with the fill taken out.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Route
     - Result (``eco_route.log`` and the kept logs of stopped runs)
   * - Access points worked out afresh (40751f0), run 1
     - Pin access took 11 minutes at 4 threads, then DRT-1231 on
       ``u_refine.acc[1788]$_DFF_P_/SE`` at 40% of iteration 0
   * - The same, run 2, with that cell's nets taken off
     - Stopped by hand during pin access, to move to the stored access
       points; decided nothing
   * - Stored access points of release 1.0's route (efa4fa2,
       ``-no_pin_access``), run 1
     - 277 cells given their routed masters, 545 new cells in a routed
       class. DRT-1231 on the same pin at 40% of iteration 0: the stop does
       not come from access points worked out again
   * - Stored access points, run 2 (the 5 signal nets of
       ``u_refine.acc[1788]`` taken off)
     - DRT-1231 on ``u_blkbuf.rows0[15][38]$_DFF_P_/SE`` at 90% of
       iteration 0
   * - Stored access points, run 3 (10 nets taken off)
     - 2,544 violations after iteration 0, 0 after iteration 1; 194
       untouched nets rerouted by the router (by wire entry count). 25.5
       minutes at 6 threads, peak 25.4 GB

Both stops are on the scan enable of an SDFHx1 flop. Its M2 pin runs the
width of the cell (1.02 um); the stored preferred access point is on the
M1 shape at the cell's right end, while release 1.0's scan enable wire
meets the M2 shape at its left end. A comparison of wire ends with stored
preferred access points over run r19's database (a probe script, not kept)
found 12,002 of the 20,390 SDFHx1 scan enables met 300 nm or more from
their preferred point, and every scan input within 100 nm; on run r18's
database the scan input ``u_refine.m3_c[9]`` (its stop in
``runs/eco1-trials-r18.rst``) was among 4,654 scan inputs whose wire
overlapped the M2 pin by 5 nm only. The router raises DRT-1231 when a
worker's box holds such a wire's end but none of the pin's access points.
Release 1.0's own route did not stop on these pins; in an incremental
route, iterations 0 and 1 check every routed net over the whole die, each
with its own box grid. Which pins stop cannot be told in advance from the preferred
points alone (the router uses all of a class's points, and the database's
scripting interface gives only the preferred one), so the stage's recipe
names each stop and runs again.

Hold stage and the flow's last stages
=====================================

The hold stage (efa4fa2) read the extracted route, added 34 buffers,
routed their 68 nets on the stored access points (52 violations after
iteration 0, 0 at the end, no DRT-1231) and filled. The flow's
threshold-voltage repair then left setup at +8.5 ps and hold at +5.0 ps
(39 swaps to a faster flavour, 1 to a slower one, 5 on slew drivers).

Frozen figures
==============

``signoff run signoff/gacrux_me_eco1.toml --only frozen,goals`` on the
route of run 3 (``5_2_eco_route``, before the hold stage), against run
r19's final database:

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 45

   * - Figure
     - Run e2
     - Goal
     - Note
   * - ``cells_added``
     - 545
     - 600
     - 402 patch cells and 143 hold buffers
   * - ``cells_removed``
     - 9
     - 9
     - The tie cells of result bits 24 to 16
   * - ``cells_resized``
     - 0
     - 100
     - Before the flow's threshold-voltage repair
   * - ``cells_moved``
     - 0
     - 0
     -
   * - ``nets_rerouted``
     - 1,063
     - 1,000
     - Fails; see below

The check counts a net as rerouted when its shapes on any layer differ,
and a net that the start lacks counts too. A comparison of the DEF files
that the check wrote (the same probe) gives 536 new nets, all routed, and
632 old nets whose routed text differs: the 242 nets that the edit took
the wires off, the 10 nets taken off for access, 158 clock nets above the
last buffer level, which the flow's drawing step drew again from its plan
on other tracks around release 1.0's wires (their pin order changed too),
and about 220 nets that the router ripped up. These add to 1,168, 105
more than the check's count; the probe compared routed text, and the 105
are nets whose text differs while the check finds their shapes on each
layer equal (not broken down further). The goal's basis in
``eco/README.rst`` (about 230 old nets on changed pins and the router's
neighbours) left out the new nets, which the figure counts.

Run e2's final database
=======================

``signoff run signoff/gacrux_me_eco1.toml --only frozen,goals,slack,clocks
-j 4`` on run e2's final database (the flow's ``6_final`` of the ECO's
variant), against run r19's final database::

    PASS  frozen       5 of 5 items passed, 205 s
    PASS  slack        48 of 48 items passed, 431 s
    PASS  clocks       16 of 16 items passed, 971 s
    FAIL  goals        4 of 7 items passed, 0 s
            error bench_block_cycles: this run measured no figure bench_block_cycles; ...
            error die_area_um2: this run measured no figure die_area_um2; ...
            fail nets_rerouted: 1046 (at most 1000)

The two errors are goals on figures of checks that ``--only`` left out.
Setup is +8.5 ps at SS and hold +5.0 ps at FF (func mode); clock-pin slew
at TT is 59.57 ps against 60 ps at ``u_refine.u_result.mem[19]``, on a head
leaf net of the result queue (27 pins), with 0 of 20,481 pins over. Frozen
figures: 579 cells added (545 from the edit, 34 from the hold stage), 9
removed, 4 resized, 0 moved, and 1,046 nets rerouted, which misses the goal
of 1,000.

The upper clock nets
====================

The 158 upper clock nets that the drawing step moved are not part of the
change. ``eco/clock_hold.tcl`` (after run r21's commit) holds them as they
are when the route keeps release 1.0's wires: each net's wire is detached,
its shapes stand as a special wire while the router runs, its cell pins are
disconnected, and afterwards the same wire is attached again. A static
trial on run e2's edit (hold, then give back, without a route) held the
160 upper nets with 15,694 shapes and gave each back with its wire entry
count and pin count unchanged.

Run e2c is run e2's edit routed again with the clock nets held (46910c5's
``eco_route.tcl`` run alone at 6 threads, with the two pins of run e2's
stops named from the start instead of found by the recipe): 2,526
violations after iteration 0, 0 at the end, 200 untouched nets rerouted by
wire entry count. ``signoff run signoff/gacrux_me_eco1.toml --only
frozen,goals`` on its route (``5_2_eco_route``) against run r19's final
database::

    PASS  frozen       5 of 5 items passed, 167 s
    FAIL  goals        4 of 7 items passed, 0 s
            fail nets_rerouted: 1012 (at most 1000)

That is 51 fewer than run e2's route (1,063) at the same stage, not 158:
most of the redrawn clock nets had come out with the same shapes per
layer, which the check does not count, and the 105 nets by which the
probe's count exceeded the check's were among them. The hold stage and the
flow's last stages were not run on run e2c. Run e2's own figure fell from
1,063 after the route to 1,046 on its final database, so run e2c's final
figure is not known to lie under 1,000.


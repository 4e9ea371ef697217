Run r15: clock cells moved ahead of pin access
==============================================

Run r15 takes run r13's tree database (``4_cts.odb``, RTL af0c702, flow of
b31ff9d up to the tree) through the global-route stage and the route stage
with the clock drawing of ``GACRUX_CLOCK_ROUTE = 1``, then fill, the ECO
stage, the final stage, the sign-off command and the project's checks. All
flow steps ran at 14 threads. The stages up to the tree were not run again.

What changed since run r14
--------------------------

Run r14 (``runs/clock-route-r14.rst``) moved 18 cells in the hook before
detailed routing, after the global-route stage had stored pin access for
them, and the router stopped with DRT-0300 on writing its result. In
7e56340 the moves belong to the global-route stage:

* ``flow/grt_pre.tcl`` sources ``flow/clock_route.tcl`` in its move phase
  when ``GACRUX_CLOCK_ROUTE = 1``, before the stage's ``pin_access`` and
  first global route. Cells whose clock pins have no room for a via stack
  move there, and every cell on the 160 nets above the last buffer level is
  then held FIRM, so that the stage's repairs and legalisation leave it in
  place.
* The hook before detailed routing only plans and draws; it stops with an
  error if a cell would still have to move.

Global-route stage
------------------

.. code-block:: text

    clock_route: 160 clock nets above the last buffer level
    clock_route: 18 cells moved, 0 not
    clock_route: 1595 cells on the nets above the last buffer level held in place

The same 18 cells moved as in run r14. The stage then routed with no
overflow, as run r13's did (38 min 48 s, 5.5 GB peak):

.. list-table::
   :header-rows: 1

   * - Global-route stage
     - Run r13
     - Run r15
   * - Worst setup slack before repair (ps)
     - -34.4
     - -36.0
   * - Worst hold slack before repair (ps)
     - -3.3
     - -6.2
   * - Buffers for slew, setup and hold repair
     - 85, 237, 469
     - 95, 230, 456
   * - Worst setup slack after repair (ps)
     - -20.6
     - -22.9
   * - Setup TNS after repair (ps)
     - -36.0
     - -43.8
   * - Worst hold slack after repair (ps)
     - +10.0
     - +9.8
   * - Overflow
     - 0
     - 0

In the route stage the hook found nothing to move and planned all 160
nets (the one net whose M7 trunk leaves a pin without a branch takes an M6
trunk, as in run r14):

.. code-block:: text

    clock_route: 0 cells moved, 0 not
    clock_route: no free M6 branch for a pin of clkbranch_clk_2_6_clk
    clock_route: 160 nets, 160 planned, 0 failed, 11283.4 um estimated
    clock_route: special wires drawn for 160 nets

First try: routed clean, crashed on writing the result
-------------------------------------------------------

The detailed router kept the drawn nets and routed every other net to zero
violations in six iterations (56 min 7 s of routing, 26.8 GB peak):

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Violations, run r15 first try
     - 50,606
     - 8,435
     - 6,287
     - 161
     - 1
     - 1
     - 0

It then crashed while writing its result, so no database was written:

.. code-block:: text

    [INFO DRT-0198] Complete detail routing.
    Signal 11 received
     2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*) in /usr/local/bin/openroad.bin
     3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*) in /usr/local/bin/openroad.bin
     4# drt::io::Writer::updateDb(odb::dbDatabase*, drt::RouterConfiguration*, bool, bool) in /usr/local/bin/openroad.bin
     5# drt::TritonRoute::endFR() in /usr/local/bin/openroad.bin

It is the crash of run r14's third try, where ``pin_access`` ran after the
drawing, so the moves were not its cause. Cause, as read in a public copy
of the router's source (``io::Writer::updateDbAccessPoints``, not
necessarily the installed version): for each instance whose pin access the
router computed in the run, the writer stores each connected pin's
preferred access point, and passes a null access point where the router
has none. The router gives none to a pin on a special net, and the
installed ``dbITerm::setAccessPoint`` crashes on the null. A pin on no net
is skipped before that point. The fix (the commit that records this): the
hook takes the cells' pins off the drawn nets while the router runs
(1,753 pins), and the restoring hook connects them again before it draws
the regular wires. The router then sees the pins as fixed shapes of no net
beside the fixed special wires; its shorts and spacing checks skip pairs of
fixed shapes (read in the same source), so it routes the other nets around
both as before.

Second try: routed, rules met
-----------------------------

With the pins taken off the drawn nets (88e497f), the route stage
completed (1 h 11 min, 27.4 GB peak at 14 threads; the router itself
57 min 29 s):

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Violations, run r15 second try
     - 50,854
     - 8,617
     - 6,432
     - 119
     - 1
     - 1
     - 0

.. code-block:: text

    clock_route: 1753 cell pins taken off the drawn nets while the router runs
    [INFO DRT-0198] Complete detail routing.
    clock_route: wires drawn for 160 nets, 1753 cell pins connected again
    [INFO ANT-0002] Found 0 net violations.

The project's checks on the route stage's database (``5_2_route.odb``):

.. code-block:: text

    check_rules: clock layers 0 violations
    check_rules: padding 0 violations
    check_rules: reserved tracks 0 violations
    check_rules: pass
    check_clock: clk 19313 sinks (8 macros), insertion 291.0 ps at u_refine.hrow_cy[58]$_DFF_P_/CLK, earliest 223.7 ps at u_refine.g_lane[3].shift[2]$_DFF_P_/CLK
    check_clock: clk skew 67.3 ps, 99.9 ps from the earliest early arrival (191.1 ps)
    check_clock: fclk 1095 sinks (0 macros), insertion 193.7 ps at u_refill.rf_req_valid$_SDFFE_PN0P_/CLK, earliest 174.7 ps at u_sync_rst.stage[0]$_DFF_P_/CLK
    check_clock: fclk skew 19.0 ps, 44.6 ps from the earliest early arrival (149.1 ps)
    check_clock: pass (insertion at most 350 ps, skew at most 80 ps, extracted parasitics)

The clock-layer rule has no violation for the first time (run r13: 1,865),
and insertion and skew stay within 350 ps and 80 ps (run r13: clk 293.9
and 69.4 ps, fclk 191.3 and 20.8 ps).

ECO stage: hold misses on scan connections
------------------------------------------

Fill and the ECO stage followed. The ECO stage read the extracted database
with hold at -26.1 ps (run r13: +1.8 ps) and left it at -17.4 ps after 369
swaps to slower twins; setup ended at +3.0 ps (run r13: +7.1 ps):

.. code-block:: text

    eco: before setup -13.1 ps, hold -26.1 ps, 0 slew violations
    eco: min pass 1, 363 endpoints, 369 swaps setup 3.0 ps, hold -17.4 ps, 0 slew violations
    eco: min pass 3, 119 endpoints, 0 swaps setup 3.0 ps, hold -17.4 ps, 0 slew violations
    eco: after setup 3.0 ps, hold -17.4 ps, 0 slew violations

A report of the ECO database (extracted parasitics, func constraints with
the test controls free, as the ECO stage reads them) lists 49 endpoints
below zero, all at the fast corner and all scan connections, one flop's QN
into the next flop's SI:

.. code-block:: text

    hold -17.4 u_refine.g_lane[3].u_fir.prod[137]$_DFF_P_/QN -> u_refill.move_old_col[0][6]$_DFFE_PP_/SI
    hold -16.0 u_refine.g_lane[3].u_fir.prod[133]$_DFF_P_/QN -> u_refill.move_new_col[1][1]$_DFFE_PP_/SI
    hold -15.0 u_refine.g_lane[3].u_fir.prod[108]$_DFF_P_/QN -> u_refill.move_old_col[1][6]$_DFFE_PP_/SI
    hold -13.9 u_refine.nx0[0]$_DFF_P_/QN -> u_refine.nx0[8]$_DFF_P_/SI

In the worst path the launching flop's clock arrives at 128.4 ps through
``clkbranch_clk_3_1``, ``2_10``, ``1_80`` and a gate, and the capturing
flop's at 182.1 ps through ``clkbranch_clk_3_0``, ``2_5``, ``1_31`` and
a leaf buffer; the drawn nets below ``clkbranch_clk_3_0`` add 43.8, 37.9
and 26.8 ps a level, against 33.8, 16.3 and 15.5 ps on the other side. The
global-route stage repaired hold on the global router's estimate of these
nets, whose Steiner shapes are shorter and better balanced than the combs
that are drawn, so the skew between chain neighbours that sit under
different halves of the tree grew by up to about 36 ps. Scan connections
are the shortest paths in the block, so they miss first. That reading was
wrong: run r15's database had 41 clock nets open (next section), and run
r16, routed with the planner's fix, reads hold -5.5 ps before its ECO
stage and +2.6 ps after it (below). The extraction of the open nets, not
the combs' balance, gave these misses.

The project's other final checks on run r15's final database and netlist
passed: ``make check-vt`` (SLVT 27,311 of 367,517 instances, 7.43%),
``make xreset``, ``make lockstep`` (eight runs, 274 s) and ``make
scan-shift`` (24 chains, 20,390 flops; run with the chain list of run
r13's placement, which run r15 shares, since run r15 began at the tree
stage and has no chain list of its own).

Sign-off: 41 clock nets open
----------------------------

The final stage wrote the GDS, and the sign-off command ran until its lvs
item, which failed; the run was then stopped to use the time for run r16,
so there are no timing, drc or power figures from run r15:

.. code-block:: text

    PASS  equiv        6 of 6 items passed, 390 s
    PASS  crossings    7 of 7 items passed, 405 s
    FAIL  lvs          6 of 7 items passed, 1059 s
            fail opens: 41 of 139710 nets open: clkbranch_clk_1_37_clk (clkleaf_clk_18/A on M1 at 12.294 175.266 um does not reach clkleaf_clk_20/A), clkbranch_clk_1_51_clk (clkleaf_clk_33/A on M1 at 104.841 160.190 um does not reach clkleaf_clk_32/A), ...
    PASS  macros       7 of 7 items passed, 1261 s

Every item before lvs passed (lock, size, design, bench, structure,
placement, coverage, grid, equiv, crossings), and macros after it.

Cause: the planner set each trunk's span from the first stack candidate of
each pin, but a pin whose first candidate is taken uses a later one, on
another M6 track (M7 trunk) or with a column on another M7 track (M6
trunk). Its junction then lies beyond the trunk's end. The product-rule
check counts layers, not connections, so it could not see this. The fix
(a629ba7): each trunk stretches over all its junctions where its track is
free (else that shape fails and the other is tried), and the planner stops
with an error if any junction lies off its trunk. The check, run on run
r15's global-route database with the old planner, fails as it should, and
names all five nets that sign-off names among its 92 (its test is the exact
span, stricter than the wire's end extension that sign-off allows for):

.. code-block:: text

    clock_route: clkbranch_clk_1_51_clk has 1 junctions off its trunk
    clock_route: 160 nets, 160 planned, 0 failed, 11283.4 um estimated
    Error: clock_route_check_only.tcl, 751 clock_route: 92 nets have junctions off their trunks

With the fix, on the same database: ``160 nets, 160 planned, 0 failed``
and no junction off a trunk.

Run r16: the planner's fix through the route stage
--------------------------------------------------

Run r16 takes run r15's global-route database through the route stage
with the planner of a629ba7 (11 threads, 1 h 23 min 30 s, 27.0 GB peak).
The hook planned all 160 nets with no junction off a trunk, and the router
gave the same violation counts as run r15's second try (50,854 / 8,617 /
6,432 / 119 / 1 / 1 / 0). On its routed database:

.. code-block:: text

    check_rules: clock layers 0 violations
    check_rules: padding 0 violations
    check_rules: reserved tracks 0 violations
    check_rules: pass
    check_clock: clk 19313 sinks (8 macros), insertion 302.2 ps at u_wbank.u_bank2.u_even.u_ram/clk, earliest 234.9 ps at u_wbank.u_bank1.odd_data[32]$_DFF_P_/CLK
    check_clock: clk skew 67.3 ps, 101.5 ps from the earliest early arrival (200.8 ps)
    check_clock: fclk 1095 sinks (0 macros), insertion 199.6 ps at u_refill.u_data_fifo.g_entry[0].entry_q[97]$_DFF_P_/CLK, earliest 176.8 ps at u_sync_rst.stage[0]$_DFF_P_/CLK
    check_clock: fclk skew 22.8 ps, 46.9 ps from the earliest early arrival (152.7 ps)
    check_clock: pass (insertion at most 350 ps, skew at most 80 ps, extracted parasitics)

Run r15's clock figures (clk 291.0 and 67.3 ps, fclk 193.7 and 19.0 ps)
were read on a database with the 41 open nets, whose cut-off pieces the
extraction did not load, so run r16's are the ones that stand.

Fill, the ECO stage and the final stage followed. The ECO stage, on run
r16's extracted database:

.. code-block:: text

    eco: before setup -7.2 ps, hold -5.5 ps, 0 slew violations
    eco: 98 swaps to a faster flavour, 48 to a slower one, 0 on slew drivers, 0 twins refused for their footprint
    eco: after setup 5.9 ps, hold 2.6 ps, 0 slew violations

So with every drawn net connected, hold closes in the ECO stage as in run
r13 (+5.2 ps), and run r15's hold misses came from its open nets.

The sign-off command's lvs, drc and routing items were then run on run
r16's final database (``signoff run --only lvs,drc,routing``). Its lvs
item passes, so no drawn net is open:

.. code-block:: text

    PASS  lvs          7 of 7 items passed, 620 s

Run r16's whole sign-off
------------------------

The whole sign-off run on run r16's final database
(``signoff run signoff/gacrux_me.toml -D variant=r16 -j 8``, at fc7471b)
then gave:

.. code-block:: text

    SIGNOFF FAIL: 27 passed; failed: routing, drc

Every other item passed, timing, electrical, clocks, ir, rtl, gatesim,
mutants and lvs among them. Read per clock group from that run's own
timing reports: setup at SS clk +5.9 ps and fclk +74.9 ps; hold at FF clk
+2.6 ps, fclk +7.8 ps and the asynchronous group +3.2 ps.

The drc item found, in 173 of its 861 windows:

.. code-block:: text

    V1.M1.EN.1  16     V1.S.1  54     V1.S.2  6     V1.W.1  58
    V6.S.1-2-3  30

and the routing item (the router's own checker on the final database)
found, nearly all of them on the drawn branch nets at clock-gate and
register clock pins:

.. code-block:: text

    Cut_Short V1 408, Metal_Spacing M2 378, Cut_Spacing V1 378,
    Lef58EolKeepOut M2 304, Cut_Short V6 164, Corner_Spacing M2 103,
    Lef58CutSpacingTable V6 62, Lef58SpacingEndOfLine M2 29,
    Corner_Spacing M4 2 (against VDD and VSS), Lef58EolKeepOut M4 1 (VDD),
    Corner_Spacing M6 1, Corner_Spacing M7 1, and two more classes

Cause, read from the markers' positions: the drawn pin stacks put their
V1 cut on the M1 pin without looking at the cell's own V1 cuts and M2
shapes, and the clock gate's LEF gives its CLK pin V1 cuts and M2 of its
own, so the drawn cut touched or stood within 30 nm of the cell's cut
(V1.S.1, Cut_Short) and its M2 landing lay on the cell's M2 (M2 spacing
and end-of-line). At branch junctions on neighbouring tracks the drawn
V6 cuts of one net stood 32 nm apart, where the deck wants 45 nm
(V6.S.1-2-3). The router does not repair shapes that the hook drew, so
none of this shows in its own count at the route stage (0 violations).

Fix (88041f7): a pin stack is only placed where its V1 cut stands at least
30 nm from every V1 cut of the cell, its M2 landing keeps M2 spacing from
the cell's other M2 shapes, and the M1 pin reaches 14 nm beyond the cut
centre on both ends; V6 cuts are booked as they are drawn and a new one,
of any net, keeps 45 nm from those booked unless it is the same spot of
the same net. On run r15's global-route database the new planner still
planned all 160 nets with no cell to move, and a probe of the drawn cuts
found no V6 pair under 45 nm and no drawn V1 cut within 30 nm of a cell's
(nearest 39 nm). The router's own checker was not run on that drawing
before the machine was replaced (run r16's databases and reports were
lost with it; the figures above are those written down from its log), so
the closing run is the first test of the fix against the routing item.

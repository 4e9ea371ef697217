Runs
====

One row for each run of the flow that decided something. Timing is at the
slow corner with the functional constraints; before the clock tree it uses
ideal clocks and estimated parasitics. Overflow is the total of a
three-iteration global route on the placed database. Area is the standard-cell
and macro area that the resizer reports after detailed placement.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - clk WNS (ps)
     - clk TNS (ns)
     - fclk WNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - ``synth`` n16, n8
     - bc50432
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - 31,336 and 29,244
   * - ``base``
     - 3237388
     - global placement
     - -223.5
     - -131.9
     - 0.0
     - not run
     - 8,677
     - not run
     - not read
   * - ``r1``
     - 3237388
     - detailed placement
     - -250.3
     - -145.0
     - 0.0
     - not run
     - 8,886
     - not run
     - 30,294
   * - ``r3``
     - 825b81f
     - detailed placement
     - -73.4
     - -10.3
     - 0.0
     - not run
     - 7,682
     - not run
     - 30,158
   * - ``r4``
     - 4f85c2e
     - detailed placement
     - -92.0
     - -26.5
     - not read
     - not run
     - not run
     - not run
     - not read
   * - ``r5``
     - 2d5e854
     - detailed placement
     - -72.1
     - -21.3
     - 0.0
     - not run
     - 181
     - not run
     - 30,725
   * - ``r6``
     - 847c1a2 (flow c56d8f4)
     - detailed placement
     - -41.9
     - -2.2
     - 0.0
     - not run
     - 25
     - not run
     - 30,792
   * - ``r7``
     - 354badf
     - clock tree, stopped
     - -506.8 (trial tree)
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
   * - ``r8``
     - 8c4ec64
     - GDS (three detailed-route iterations)
     - -171.2 after the tree, -249.7 at global route
     - -142.0 at global route
     - not read
     - -75.2 after the tree, -104.2 at global route
     - 261
     - 7,991 (detailed router)
     - not read
   * - ``r9``
     - 847c1a2
     - GDS
     - -37.3 placed, -56.1 after the tree, -64.2 at global route
     - -1.5 placed, -8.7 at global route
     - not read
     - -60.4 after the tree, +9.4 at global route
     - 0 (clock nets on M6 and M7)
     - 1 (after 64 detailed-route iterations), GDS
     - 30,712 placed
   * - ``r10``
     - 847c1a2 (flow 304236c)
     - global routing, detailed routing stopped
     - -101.6 placed, -70.4 after the tree, -90.2 at global route
     - -7.4 placed, -4.2 at global route
     - not read
     - -21.0 after the tree, +9.6 at global route
     - 0
     - not run
     - not read
   * - ``r11``
     - 847c1a2 (r10's placement, tree 8baa6e3)
     - GDS, whole sign-off run
     - -13.0 after the tree, -19.1 at global route, -37.0 in sign-off
     - -0.07 at global route, -0.60 in sign-off
     - not read
     - +10.0 after the tree and at global route, -3.5 at FF in sign-off
     - 0
     - 0 (detailed router), drc check passes
     - 20,233 (sign-off)
   * - ``r12n``
     - af0c702 without the synthesis hook (6 threads)
     - placement
     - -44.8 placed
     - -1.05 placed
     - not read
     - not run
     - not run
     - not run
     - 30,569 placed
   * - ``r12``
     - af0c702 (flow 13b3d80, tree onwards 2b5c0f5)
     - GDS, sign-off run stopped after drc and lvs failed on wires re-encoded by the ECO's extraction
     - -56.2 placed, -4.6 after the tree, -17.6 at global route, -10.3 routed and extracted, +5.5 after the ECO
     - -3.30 placed, -0.03 at global route
     - not read
     - +10.0 after the tree and at global route, +1.6 routed, +5.2 after the ECO
     - 0
     - 0 (detailed router); sign-off drc fails (re-encoded wires)
     - 30,616 placed
   * - ``r12e``
     - af0c702 (r12's routed database, ECO and final stages of 50d7ca4)
     - GDS, whole sign-off run, final checks
     - +5.5 in sign-off
     - 0 in sign-off
     - +80.0 in sign-off
     - +5.2 at FF in sign-off
     - 0
     - 0 (detailed router), drc and lvs checks pass
     - 30,616 placed (run r12)
   * - ``r13``
     - af0c702 (place at 642a964, ``make signoff`` from the tree at b31ff9d)
     - GDS, whole sign-off run (every item passes, verdict fails on the stale clock-slew pending row), final checks, views
     - -56.2 placed, +0.5 after the tree, -20.6 at global route, -11.6 routed and extracted, +7.1 after the ECO and in sign-off
     - -3.30 placed, -0.04 at global route
     - within the func figure in sign-off
     - +10.0 after the tree and at global route, +1.8 routed, +5.2 after the ECO and at FF in sign-off
     - 0
     - 0 (detailed router), drc and lvs checks pass
     - 30,616 placed
   * - ``r14``
     - af0c702 (run r13's global-route database, route stage of 01e3857 with ``GACRUX_CLOCK_ROUTE=1``)
     - detailed route only, three tries, no database written
     - not read
     - not read
     - not read
     - not read
     - 0 (run r13's global route)
     - 0 after six iterations (first try), then DRT-0300 on writing the result
     - not read
   * - ``r15``
     - af0c702 (run r13's tree database, global-route and route stages of 88e497f with ``GACRUX_CLOCK_ROUTE=1``, 14 threads)
     - GDS; sign-off run stopped after lvs failed (41 clock nets open); product rules and clock check on the routed database
     - -22.9 at global route, +3.0 after the ECO
     - -0.04 at global route
     - not read
     - +9.8 at global route, -26.1 routed and extracted, -17.4 after the ECO (49 scan connections at FF, read with 41 clock nets open)
     - 0
     - 0 (first try crashed on writing its result), product rules 0, 0 and 0
     - not read
   * - ``r16``
     - af0c702 (run r15's global-route database, route stage of a629ba7, 11 threads)
     - GDS; product rules and clock check on the routed database; whole sign-off run: 27 items pass, drc and routing fail on the drawn pin stacks and V6 cuts
     - +5.9 after the ECO and in sign-off (clk; fclk +74.9)
     - not read
     - +74.9 in sign-off
     - -5.5 routed and extracted, +2.6 after the ECO and at FF in sign-off (fclk +7.8, asynchronous +3.2)
     - 0 (run r15's global route)
     - 0 after six iterations, product rules 0, 0 and 0; sign-off drc 164 cut markers, routing item fails
     - not read
   * - ``r17``
     - af0c702 (synthesis to the tree at 88041f7, global route onwards at f9c85a5, 14 threads)
     - GDS, whole sign-off run (26 pass, parasitics fails on one drawn net), final checks, views
     - +0.5 after the tree, -11.3 at global route, -14.9 routed and extracted, +6.4 after the ECO and in sign-off (clk; fclk +80.2)
     - not read
     - +80.2 in sign-off
     - +10.0 after the tree and at global route, -0.9 routed and extracted, +5.0 after the ECO and at FF in sign-off
     - 0
     - 0 after six iterations; sign-off drc, routing and lvs pass; product rules 0, 0 and 0
     - 30,616 placed
   * - ``r18``
     - af0c702 (run r17's tree database, global route onwards at 335c6c2, 14 threads)
     - GDS, whole sign-off run, final checks, views
     - -11.3 at global route, -13.6 routed and extracted, +6.8 after the ECO and in sign-off (clk; fclk +80.2)
     - not read
     - +80.2 in sign-off
     - +10.0 at global route, -0.7 routed and extracted, +5.0 after the ECO and at FF in sign-off
     - 0
     - 0 after six iterations; sign-off drc, routing, lvs and parasitics pass; product rules 0, 0 and 0
     - 30,616 placed (run r17)
   * - ``r19``
     - af0c702 (one ``make signoff`` at 868dee2 from an empty build folder, 14 threads)
     - GDS, whole sign-off run (SIGNOFF PASS, 28 passed), final checks
     - +11.1 in sign-off (clk; fclk +78.0)
     - not read
     - +78.0 in sign-off
     - +5.0 at FF in sign-off
     - not read
     - 0; sign-off drc, routing, lvs and parasitics pass; product rules 0, 0 and 0
     - 20,056 (sign-off cell area)
   * - ``e1`` (release 1.1 ECO on run r18's database)
     - af0c702 with the count patch
     - GDS, whole sign-off run (SIGNOFF FAIL: slack, clocks, goals), final checks
     - +6.8 before the edit; -112.5 after the full route, +9.3 after the flow's repair and in sign-off
     - not read
     - +66.0 in sign-off
     - -28.2 before the edit's repair, -10.0 after the full route, -1.0 after the flow's repair and at FF in sign-off
     - not read
     - 0 after the full route; sign-off drc, routing and lvs pass; product rules 0, 0 and 0
     - 20,121 (sign-off cell area)
   * - ``e2`` (release 1.1 ECO stages on run r19's database)
     - af0c702 with the count patch
     - GDS; sign-off frozen, goals, slack and clocks only (goals fail: nets_rerouted 1,046)
     - +8.5 after the flow's repair and in sign-off
     - not read
     - not read
     - +5.0 at FF after the flow's repair and in sign-off
     - not read
     - 0 after the route and the hold stage
     - not read
   * - ``r21``
     - af0c702 (one ``make signoff`` at efa4fa2 from an empty build folder, 14 threads)
     - GDS, whole sign-off run (SIGNOFF PASS, 28 passed), final checks
     - +8.7 in sign-off (clk; fclk +75.5)
     - not read
     - +75.5 in sign-off
     - +4.8 at FF in sign-off (asynchronous group; clk +5.1)
     - not read
     - 0; sign-off drc, routing, lvs and parasitics pass; product rules 0, 0 and 0
     - 20,056 (sign-off cell area)
   * - ``r21`` release 1.1 (ECO on run r21's own release 1.0)
     - af0c702 with the count patch, same ``make signoff``
     - GDS, whole sign-off run (SIGNOFF FAIL: goals, nets_rerouted 1,044 against 1,000), final checks
     - -91.4 before the flow's repair, +5.6 after it and in sign-off
     - not read
     - +61.3 in sign-off
     - +5.1 at FF in sign-off
     - not read
     - 0 after the route and the hold stage; sign-off drc, routing and lvs pass; product rules 0, 0 and 0
     - 20,126 (sign-off cell area)
   * - ``e3`` (release 1.1 edit and route of a84c412 on run r21's database)
     - af0c702 with the count patch
     - route; sign-off frozen and goals only (763 nets rerouted)
     - not read
     - not read
     - not read
     - not read
     - not read
     - 0 after the route
     - not read
   * - ``r22``
     - af0c702 (one ``make signoff`` at a84c412 from an empty build folder, 14 threads)
     - GDS, whole sign-off run (SIGNOFF PASS, 28 passed), final checks
     - +6.8 in sign-off (clk; fclk +80.2)
     - not read
     - +80.2 in sign-off
     - +5.0 at FF in sign-off (clk; asynchronous group +5.3)
     - not read
     - 0; sign-off drc, routing, lvs and parasitics pass; product rules 0, 0 and 0
     - 20,056 (sign-off cell area)
   * - ``r22`` release 1.1 (ECO on run r22's own release 1.0)
     - af0c702 with the count patch, same ``make signoff``
     - GDS, whole sign-off run (SIGNOFF FAIL: clocks, clock-pin slew 63.2 ps; routing, 29 violations beside held upper clock nets; goals pass, 780 nets rerouted), final checks
     - -104.4 before the flow's repair, +6.8 after it and in sign-off
     - not read
     - +80.2 in sign-off
     - +5.0 at FF in sign-off
     - not read
     - 0 in the router's own count after the route and the hold stage; sign-off routing finds 29; product rules 0, 0 and 0
     - 20,116 (sign-off cell area)
   * - ``e4`` (release 1.1 ECO of 3a83304 on run r21's database)
     - af0c702 with the count patch
     - GDS; sign-off frozen, goals, slack, clocks and routing only (clocks fail: port skew of the head's new registers at SS, 50.6 ps against 47.2 ps; clock-pin slew 53.0 ps passes; 759 nets rerouted)
     - -102.8 before the flow's repair, +7.4 after it and in sign-off
     - not read
     - +75.5 in sign-off
     - +5.1 at FF in sign-off
     - not read
     - 0 after the route and the hold stage; sign-off routing passes
     - not read
   * - ``r23``
     - af0c702 (``make full`` at 4f51ca6 from an empty build folder, 14 threads; checks and sign-off at fee77c0)
     - GDS, sign-off run (SIGNOFF PASS, 28 passed), final checks (SLVT 8.53% of the logic cells)
     - +6.8 in sign-off (clk)
     - not read
     - not read
     - +5.0 at FF in sign-off
     - not read
     - 0; sign-off drc, routing, lvs and parasitics pass; product rules 0, 0 and 0
     - 20,056 (sign-off cell area)
   * - ``r24``
     - af0c702 (one ``make signoff`` at 63cb401 in a fresh clone, 14 threads; twenty-cut M7-M8 joins)
     - GDS, whole sign-off run (SIGNOFF PASS, 28 passed), final checks; check-spacing fails (24,756 M1.S.2, 6,468 M1.S.5, 14,471 M3.S.2)
     - +8.7 in sign-off (worst of both clocks)
     - not read
     - not read
     - +4.8 at FF in sign-off
     - not read
     - 0; sign-off drc (also at seed 60), routing, lvs and parasitics pass; check-enclosure passes; product rules 0, 0 and 0
     - 20,056 (sign-off cell area)
   * - ``r24`` release 1.1 (ECO with gate copies on run r24's own release 1.0)
     - af0c702 with the count patch, same ``make signoff``
     - GDS, whole sign-off run (SIGNOFF FAIL, 28 passed: electrical, a patch gate on ``res_ready``'s port net; clocks pass, port skew 27.9 ps; goals pass, 760 nets rerouted), final checks
     - +6.9 after the flow's repair and in sign-off
     - not read
     - not read
     - +5.0 at FF in sign-off
     - not read
     - 0 after the route and the hold stage; sign-off routing passes
     - 20,117 (sign-off cell area)
   * - ``r25`` release 1.1 (ECO of ad2454b on run r24's release 1.0)
     - af0c702 with the count patch (``make eco-flow`` and the sign-off by hand in a fresh clone at ad2454b)
     - GDS, whole sign-off run (SIGNOFF PASS, 29 passed; 764 nets rerouted), final checks; check-spacing fails (24,822 M1.S.2, 6,482 M1.S.5, 14,519 M3.S.2)
     - +7.6 after the flow's repair and in sign-off
     - not read
     - not read
     - +5.1 at FF in sign-off
     - not read
     - 0 after the route and the hold stage; sign-off routing passes
     - 20,117 (sign-off cell area)

Records:

* ``synth-first-count.rst``: the first cell count and the choice of N_COL.
* ``place-r1.rst``: the first placement on the L-shaped floorplan, its worst
  paths, congestion and the fixes that followed.
* ``place-r3.rst``: the refiner pipelined for placed timing, before and after.
* ``place-r4.rst``: a refiner change that made placed timing worse, and its revert.
* ``place-r5.rst``: the soft blockage over the macro row that removed the
  congestion of run r3.
* ``place-r6.rst``: the refiner's carry chains shortened, which meets the
  placed timing target.
* Run r7 stitched its chains before the synchronizer pairing worked
  (354badf), so it was stopped at the clock tree and run r8 placed again
  from its floorplan with 14d6da1. A trial tree on its placement showed the
  raw-reset paths and the clock skew that 8c4ec64 deals with.
* ``route-r8.rst``: the first pass through clock tree, routing and GDS,
  and the checks of its final database.
* ``signoff-r8.rst``: the first whole sign-off run, on run r8.
* ``route-r9.rst``: the frozen RTL with the packed macro row and the clock
  gate split, through global routing without overflow, and the clock tree
  trials on its placement.
* ``route-r11.rst``: runs r10 and r11, the clock tree trials on their
  placement and the project's own clock tree stage, through GDS and the
  final checks.
* ``signoff-r11.rst``: the whole sign-off run on run r11.
* ``closure-r12.rst``: each miss of run r11 read to its cause, the trials
  t20 (sized tree) and e11 (ECO stage on run r11's routed database), runs
  r12, r12n and r12e, and the whole sign-off run on run r12e.
* ``closure-r13.rst``: the closing run r13, the tree trial t1 (gates
  halved to meet the slew target), the bump feed points of the IR check,
  the clock-layer trials A and B, its sign-off run, final checks and views.
* ``clock-route-r14.rst``: run r14, the clock nets drawn ahead of the
  route stage's detailed route, its three tries and where they stopped.
* ``clock-route-r15.rst``: runs r15 and r16, the clock cells moved ahead
  of the global-route stage's pin access, the first route with the drawn
  nets (product rules 0), the hold misses on scan connections and the
  open clock nets that sign-off found, with the planner's fix, and run
  r16's whole sign-off run with its drc and routing misses.
* ``closure-r17.rst``: the clock drawing checked alone (``make
  clock-draw-check``), its fixes, run r17 (sign-off fails only parasitics
  on one drawn net) and the closing run r18.
* ``check-rules-r18.rst``: the product-rule check on run r18.
* ``run-r21.rst``: run r21, both releases built and judged by one ``make
  signoff`` at efa4fa2; release 1.0 SIGNOFF PASS, release 1.1 SIGNOFF FAIL
  on its nets-rerouted goal alone.
* ``run-r25.rst``: run r25, release 1.1 built again at ad2454b on run
  r24's release 1.0 with the patch reading ports behind their buffers;
  SIGNOFF PASS.
* ``run-r24.rst``: run r24, both releases built and judged by one ``make
  signoff`` at 63cb401, with the twenty-cut M7-M8 joins of the supply grid
  and the ECO's gate copies; the short-edge spacing measured on both GDS.
* ``run-r23.rst``: run r23, release 1.0 rebuilt from 4f51ca6, its SLVT
  share and clock tree measured by the checks of fee77c0, and its sign-off
  run.
* ``probe-spec-figures.rst``: probe simulation p27, the refill, jump,
  refinement, block-interval, isolated-block and reset figures of the
  specifications; probe simulation p28, ``rf_data_ready`` and
  ``rf_req_valid`` after ``frst_n`` in a whole-window move.
* ``run-r22.rst``: run r22, both releases built and judged by one ``make
  signoff`` at a84c412; release 1.0 SIGNOFF PASS, release 1.1 SIGNOFF FAIL
  on clock-pin slew and on routing beside the held upper clock nets, its
  goals met.
* ``eco1-trials-r21.rst``: run e3, run r21's rerouted nets sorted by class
  and a84c412's edit and route on run r21's database; run e4, the leaf
  buffers for full gates and the upper clock nets drawn again, on run
  r21's database too.
* ``eco1-trials-r19.rst``: run e2, the ECO's stages on run r19's database:
  the route's DRT-1231 stops, the stored access points, the frozen figures
  and what the nets-rerouted figure counts.
* ``run-r19.rst``: run r19, release 1.0 rebuilt by one ``make signoff``
  at one commit.
* ``eco1-trials-r18.rst``: the release 1.1 ECO stages on run r18's
  database, their route trials and run e1 with its sign-off run.
* ``clock-route-r13.rst``: the clock routing trials t1 to t5 on run r13's
  routed database (nets above the last buffer level drawn on M6 and M7).
* ``check-rules-r13.rst``: the product-rule report of run r13.
* ``check-lib-model.rst``: the Liberty model check and its self-test.
* ``rtl-freeze.rst``: the RTL freeze.
* ``check-selftests.rst``: each project check failing on a bad input.
* ``layout-place-r1.png``, ``layout-place-r3.png`` and ``layout-place-r5.png``: the placed layouts of runs r1, r3 and r5, ``layout-final-r8.png`` the routed layout of run r8 (fill cells grey), ``layout-place-r9.png`` the placed layout of run r9 ``layout-final-r11.png`` the routed layout of run r11 and ``layout-final-r12e.png`` and ``layout-final-r13.png`` those of runs r12e and r13, cells coloured by
  unit (refiner red, block buffers green, search engine blue, refill orange,
  bank controllers dark blue; unnamed repair and synthesis cells grey).

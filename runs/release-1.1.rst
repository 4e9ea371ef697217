Release 1.1 record
==================

Release 1.1 is not released. Its latest complete build at one commit, run
r22, meets the ECO's goals but fails two sign-off checks, clock-pin slew
and routing, so the release run (``signoff run
signoff/gacrux_me_eco1.toml --release``) was not made.

Run r22
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Run r22 (``runs/run-r22.rst``)
   * - Commit and command
     - a84c412; ``make signoff NUM_CORES=14 SIGNOFF_JOBS=12
       SIGNOFF_ARGS=--record`` in a fresh clone with an empty build folder
       and the locked limits beside it, no step by hand
   * - Release 1.0 verdict
     - SIGNOFF PASS, 28 passed; every project check passes
   * - Release 1.1 verdict
     - SIGNOFF FAIL, 27 passed; clocks fail on clock-pin slew (63.2 ps at
       TT against 60 ps, 4 pins of a result queue gate net with 27
       registers), routing fails on 29 spacing and end-of-line violations
       between upper clock nets held during the route and the nets beside
       them
   * - Release 1.1 checks
     - every other check passes, goals among them: setup +6.8 ps at SS,
       hold +5.0 ps at FF, frozen pins, pin order, outline and placement;
       project checks all pass (check-floorplan, check-vt 7.34%,
       check-rules 0, 0 and 0, check-clock clk 309.5 / 68.0 ps and fclk
       186.5 / 21.2 ps, scan-shift 24 chains in 1,004 cycles, xreset,
       lockstep 8 runs)
   * - Frozen figures
     - 448 cells added, 9 removed, 7 resized, 0 moved, 780 nets rerouted
       (goals 600, 9, 100, 0 and 1,000; plan in ``eco/README.rst``)
   * - Run times
     - release 1.0's flow 84 minutes; release 1.1's build 81 minutes
       beside release 1.0's sign-off; release 1.1's sign-off and checks
       39 minutes; 3 hours 23 minutes in all
   * - Views
     - not written for run r22, whose release 1.1 fails its sign-off; the
       views of run r21 below are the latest
   * - Layout
     - ``layout-final-r22-eco1.png``

Run r21
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Run r21 (``runs/run-r21.rst``)
   * - Commit and command
     - efa4fa2; ``make signoff NUM_CORES=14 SIGNOFF_JOBS=12
       SIGNOFF_ARGS=--record`` in a fresh clone with an empty build folder
       and the locked limits beside it, no step by hand
   * - Release 1.0 verdict
     - SIGNOFF PASS, 28 passed; every project check passes
   * - Release 1.1 verdict
     - SIGNOFF FAIL, 28 passed; goals fail on ``nets_rerouted`` (1,044
       against 1,000)
   * - Release 1.1 checks
     - every check passes but goals: setup +5.6 ps at SS, hold +5.1 ps at
       FF, clock-pin slew 57.2 ps at TT, frozen pins, pin order, outline
       and placement; project checks all pass (check-floorplan, check-vt
       7.34%, check-rules 0, 0 and 0, check-clock clk 310.6 / 69.0 ps and
       fclk 186.1 / 21.4 ps, scan-shift 24 chains in 996 cycles, xreset,
       lockstep 8 runs)
   * - Frozen figures
     - 581 cells added, 9 removed, 5 resized, 0 moved, 1,044 nets rerouted
       (goals 600, 9, 100, 0 and 1,000; plan in ``eco/README.rst``)
   * - Run times
     - release 1.0's flow 87 minutes; release 1.1's build 78 minutes
       beside release 1.0's sign-off; release 1.1's sign-off and checks
       36 minutes; 3 hours 22 minutes in all
   * - Views
     - ``make eco-views`` on run r21's release 1.1 database, in the run's
       clone after its ``make signoff``: LEF (with its track check passing),
       netlists, SPEF at both corners, SDC for both modes and the slow and
       fast Liberty models with their early copies in
       ``build/views-eco1/``; the model check passes at both corners, and
       its self-test, run again on these models, passes (the check fails
       without an early model, and on the altered copies with 3 faults
       naming ``frst_n`` and ``in_ready``). The views are not a release:
       the sign-off run fails on its goal.
   * - Layout
     - ``layout-final-r21-eco1.png``

Earlier builds
--------------

* Run e1, the ECO on run r18's database with every net routed again:
  SIGNOFF FAIL with 26 passed (hold, clock slew, 65,544 nets rerouted);
  run e1h, its route with the hold stage (``runs/eco1-trials-r18.rst``).
* Run r21, above: SIGNOFF FAIL with 28 passed, on its nets-rerouted goal
  alone (1,044 against 1,000).
* Run e3, the edit and route of a84c412 on run r21's database, and run e4,
  the leaf buffers and the upper clock nets drawn again, on run r21's too
  (``runs/eco1-trials-r21.rst``).
* Run e2, the ECO's stages on run r19's database in a work folder of
  their own, which found the route's stops and the stored access points
  (``runs/eco1-trials-r19.rst``): 1,046 nets rerouted, slack and clocks
  pass.

What stays open
---------------

* Clock-pin slew and routing of run r22. The edit at HEAD gives the new
  registers of a gate whose nets have no room left a leaf buffer of their
  own, and the route draws the upper clock nets again; run e4 tried them
  on run r21's database: slew passes (53.0 ps at TT), routing passes but the
  head's new registers, behind their buffer, miss the port skew at SS
  (50.6 ps against 47.2 ps). No whole ``make signoff`` has run with them.
* One ``make signoff`` at one commit with SIGNOFF PASS for both releases,
  then ``signoff run signoff/gacrux_me_eco1.toml --release``.

Release 1.1 record
==================

Release 1.1 is not released. Its one complete build at one commit, run
r21, passes every sign-off check but one of the ECO's own goals, so the
release run (``signoff run signoff/gacrux_me_eco1.toml --release``) was
not made.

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
* Run e2, the ECO's stages on run r19's database in a work folder of
  their own, which found the route's stops and the stored access points
  (``runs/eco1-trials-r19.rst``): 1,046 nets rerouted, slack and clocks
  pass.

What stays open
---------------

* The ``nets_rerouted`` goal. Its basis in ``eco/README.rst`` counted old
  nets only; the check counts new nets too. ``eco/clock_hold.tcl``, after
  run r21, keeps the upper clock nets as they are, which took the route's
  figure on run r19's database from 1,063 to 1,012 (run e2c); no build has
  yet shown the figure under 1,000.
* One ``make signoff`` at one commit with SIGNOFF PASS for both releases,
  then ``signoff run signoff/gacrux_me_eco1.toml --release``.

Release 1.1 record
==================

Release 1.1 is not released. No build of it has passed sign-off, so the
release run (``signoff run signoff/gacrux_me_eco1.toml --release``) was
not made and no release 1.1 views were written.

What exists
-----------

* The change: ``eco/rtl.patch``, ``eco/model.patch`` and ``eco/tb.patch``
  on a copy of release 1.0's sources, with the plan, the bench and the
  goals in ``eco/README.rst`` and the review of the plan in the design
  review (E1 and E2).
* ``make eco-test`` on the patched copy: model tests, bench, coverage
  (99.0% of lines, 96.9% of branches) and mutants (29 of 30 caught)
  pass.
* Run e1, the ECO on run r18's database, with its whole sign-off run and
  the project's final checks (``runs/eco1-trials-r18.rst``).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Run e1
   * - Commits
     - edit 0b149a2, route d647832, configuration 46241ff
   * - Sign-off
     - SIGNOFF FAIL, 26 passed; slack (hold -1.0 ps at FF on 2
       endpoints), clocks (61.4 ps of slew at TT on 13 pins) and goals
       (nets_rerouted 65,544 against 1,000) fail
   * - Frozen figures
     - 512 cells added, 9 removed, 47 resized, 0 moved, 65,544 nets
       rerouted; pins, pin order, outline and placement pass
   * - Project checks
     - all pass: check-floorplan 46.97%, check-vt 7.34%, check-rules 0,
       0 and 0, check-clock clk 305.3 / 63.7 ps and fclk 186.9 / 20.9 ps,
       scan-shift 24 chains in 996 cycles, xreset, lockstep 8 runs
   * - Run time
     - edit 4 min, full route about 50 min at 10 threads beside other
       runs, the flow's last stages 5 min, sign-off about 55 min at 10 jobs beside other runs

What stays open
---------------

* The hold stage and the edit's leaf-net balancing, written after run e1
  for its hold and slew misses, have not been through a complete build
  and whole sign-off run. The hold stage ran on run e1's route as run
  e1h (``runs/eco1-trials-r18.rst``).
* The ECO routes every signal net again because routing only the
  changed nets stopped with DRT-1231, so it misses its nets-rerouted goal.
* One ``make signoff`` at one commit that builds both releases from an
  empty build folder and gives SIGNOFF PASS for both has not been run.
* ``make eco-views`` and the model check's self-test on release 1.1's
  views, and ``signoff run ... --release`` on release 1.1.

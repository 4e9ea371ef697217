Release 1.0 record
==================

Release 1.0 is run r18's database, the closing run of the closure work.
The sign-off command gives SIGNOFF PASS on it, also with the release bars,
and every project check passes on its final database.

Its supply grid breaks the kit's rule V7.M7.EN.1 at the 195 VSS M7 straps on
the core's south edge, which the sign-off command's windowed DRC did not
read; the flow has made 20-cut M7-M8 joins since f261c0d, and run r24
rebuilt release 1.0 with them (``runs/run-r24.rst``). Its layout, and run
r24's, also breaks the M1 to M3 spacing rules S.2 and S.5, which the
deck does not check. Both are under Open below.

Build and sign-off
------------------

Command: ``make signoff NUM_CORES=14 SIGNOFF_JOBS=12
SIGNOFF_ARGS=--record`` in a fresh clone with an empty build folder. The
RTL is af0c702's. Synthesis, floorplan, placement and the tree stage ran
at 88041f7; the run was stopped in its global-route stage, and the same
command in the same clone continued at f9c85a5 (run r17) and then at
335c6c2 (run r18), each time from the tree database, because only the
clock drawing changed (``runs/closure-r17.rst``). Nothing that synthesis,
floorplan, placement or the tree stage reads differs between those
commits. The last lines of the sign-off command::

    PASS  routing      6 of 6 items passed, 2135 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS gacrux_me: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock item is not applicable in the clone, which has no locked limits
beside it, and the record item not in a run that writes the record
(``runs/signoff.csv``, copied from this run).

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result on run r18
   * - ``make check-floorplan``
     - pass, 46.97%
   * - ``make check-vt``
     - pass, 7.33% SLVT
   * - ``make check-rules``
     - pass, clock layers 0, padding 0, reserved tracks 0
       (``runs/check-rules-r18.rst``)
   * - ``make check-clock``
     - pass, clk 305.1 / 63.6 ps, fclk 186.5 / 21.2 ps
   * - ``make scan-shift``
     - pass, 24 chains, 20,390 flops, 978 cycles
   * - ``make xreset``
     - pass
   * - ``make lockstep``
     - pass, 8 bench runs

Views
-----

``make views`` on run r18's final database, in the same clone, wrote
``gacrux_me.gds``, ``gacrux_me.lef`` (track check passes: 789 M6 and
1,577 M7 reserved tracks open, the rest of M6 and M7 inside the L
covered), ``gacrux_me_pg.v``, ``gacrux_me.v``, ``gacrux_me_slow.spef``,
``gacrux_me_fast.spef``, ``gacrux_me_func.sdc``, ``gacrux_me_shift.sdc``
and the late and early Liberty models of both corners, each written in a
session of its own. The model check passes at both corners::

    check_lib_model: setup 574 figures, worst difference +0.00 ps at in_data[14] clk rise rise
    check_lib_model: hold 570 figures, worst difference -0.00 ps at in_data[51] clk rise rise
    check_lib_model: late clock-to-output 202 figures, worst difference -0.00 ps at scan_out[0] clk rise fall
    check_lib_model: early clock-to-output 202 figures, worst difference +0.00 ps at res_data[8] clk rise fall
    check_lib_model: clock pin capacitance 2 figures, worst difference -0.00 fF at fclk
    check_lib_model: pass

(the slow corner; the fast corner's lines are alike). ``make
check-lib-model-selftest`` shows the check failing on altered models
(``runs/check-lib-model.rst``); it was not run again on run r18's models.

Release run
-----------

``signoff run signoff/gacrux_me.toml --release -j 12`` in the project's
checkout at e16699e, on run r18's databases (the checkout's build folder
pointing at the clone's results), gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS gacrux_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

So the release bars pass with nothing open: the locked limits equal the
lock, and the run's main figures lie within 2% of ``runs/signoff.csv``.
It took about 42 minutes. No ``[[rebuilt]]`` view is listed, so the
committed files hold no view to compare.

Run time
--------

``make stage-times`` in the clone, at 14 threads (steps 1 to 4 from the
first part of the run, the rest from run r18):

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Peak memory (GB)
   * - Synthesis
     - 4.4
     - 0.9
   * - Floorplan
     - 2.3
     - 1.4
   * - Placement
     - 17.2
     - 2.7
   * - Tree and its report
     - 7.9
     - 2.7
   * - Global route
     - 19.0
     - 5.3
   * - Route
     - 40.5
     - 26.0
   * - Fill, ECO extraction and ECO
     - 3.9
     - 3.5
   * - Final fill, merge and write
     - 0.8
     - 1.1

In all 96 minutes of flow. The sign-off command took about 36 minutes at
12 jobs, with the final checks beside it, and ``make views`` about 25
minutes.

Open
----

* V7.M7.EN.1 on run r18's grid: each M7 strap ends at the edge of the
  first M8 strap, and the end cut of its 21-cut join lies 4 nm from the
  strap's end, against 11 nm: 195 cuts at y = 2.380 um, from x = 2.640
  to 399.952 um (the earlier grid rebuilt from this checkout's tapcell
  database). The release run and the views above are
  run r18's and carry the fault. Run r24 has no such cut
  (``make check-enclosure``), and ``signoff run --only drc --seed 60``,
  the draw that meets the first place, passes on it; neither the release
  run nor ``make views`` has been repeated on run r24.
* The M1 to M3 spacing rules S.2 and S.5, which the flow's deck does not
  report: 24,756 pairs on M1.S.2, 6,468 on M1.S.5 and 14,471 on M3.S.2 on
  run r24 (``make check-spacing``); run r18 was not measured.
* The models' clock-to-output slope away from the 4 fF load point is the
  tool's and is not checked.
* Five surviving mutants (18, 95, 105, 106, 108). A port-level test was
  sought for 108 and 18 and none exists within the specification's
  bounds (``doc/spec.rst``); 95, 105 and 106 were not looked at again.
* No mode times scan capture.
* The 16-cycle result latency is checked only by the RTL assertion, not
  at the ports or on the netlists.

Rebuilt at one commit
---------------------

Run r19 rebuilt release 1.0 by one ``make signoff NUM_CORES=14
SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` at 868dee2, in a fresh clone with
an empty build folder and the locked limits beside it. Nothing that
release 1.0's flow reads differs from this record's commit. It gave
SIGNOFF PASS with 28 checks, the lock among them, and every project check
passed; setup came out at +11.1 ps at SS and hold at +5.0 ps at FF
(``runs/run-r19.rst``). Run r21 did the same at efa4fa2, in the
``make signoff`` that also built release 1.1: SIGNOFF PASS with 28 checks
and every project check passed, setup +8.7 ps at SS and hold +4.8 ps at
FF (``runs/run-r21.rst``). The README's figures are run r21's. The views
and the release run above are run r18's.

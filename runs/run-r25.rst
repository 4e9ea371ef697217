================================================================
Run r25: release 1.1 with the patch reading ports behind buffers
================================================================

Run r25 built release 1.1 again on run r24's release 1.0, at ad2454b,
whose edit reads an input port behind the port's buffer when every load
of the port's net is a buffer. It ran in a fresh clone at ad2454b with
the locked limits beside it; its build folder held copies of run r24's
release 1.0 results, reports and logs and of run r24's patched synthesis
(release 1.0's flow inputs are the same at 63cb401 and ad2454b). Commands,
by hand:

* ``make eco-flow NUM_CORES=12`` from 05:04 to 06:00 (57 minutes of
  stages): the edit gave the same four groups a gate copy each, the move
  phase moved no cell, every copy's clock stack was clear; 447 cells
  added at the edit (41 hold buffers among them), 508 nets to route. The
  route ran clean on its first run (no DRT-1231 stop), 240 untouched nets
  moved by the router; the hold stage added 2 buffers; the
  threshold-voltage repair ended at setup +7.6 ps and hold +5.1 ps.
* ``signoff run signoff/gacrux_me_eco1.toml -j 12 --out
  build/signoff-eco1 --record`` and ``make eco-final-checks`` side by
  side, from 06:00 to 06:47.

The sign-off command's last lines::

    PASS  electrical   13 of 13 items passed, 852 s
    PASS  clocks       16 of 16 items passed, 1959 s
    PASS  routing      6 of 6 items passed, 2752 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS gacrux_me_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +7.6 ps at SS, hold +5.1 ps at FF, clock-pin slew 50.2 ps at TT,
port skew 27.9 ps at SS against 47.15 ps (``u_wbank.u_bank1.odd_data[32]``;
no register of the result queue's head is the worst at any corner),
static drop 1.14% (8.01 mV), power 102.1 mW, coverage 99.0% of lines and
96.9% of branches, mutants 96.7% and 80.0%. Goals: 449 cells added, 9
removed, 10 resized, 0 moved, 764 nets rerouted (bounds 600, 9, 100, 0,
1,000); frozen pins, pin order, outline and placement pass.

The project's checks of ad2454b on its final database:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``check-floorplan``
     - pass, 46.97%
   * - ``check-vt``
     - pass, 11,869 SLVT of 138,827 logic cells (8.55%)
   * - ``check-rules``
     - pass: 0, 0, 0
   * - ``check-clock``
     - pass: clk 308.5 ps and 66.9 ps, fclk 186.1 ps and 21.4 ps
   * - ``check-enclosure``
     - pass (158,340 V7 cuts among them, none failing)
   * - ``check-spacing``
     - fail: 24,822 pairs on M1.S.2, 6,482 on M1.S.5, 14,519 on M3.S.2,
       none on M2 (45,823 in all), the miss of ``runs/run-r24.rst``
   * - ``scan-shift``
     - pass, 24 chains, 20,471 flops, 1,003 cycles
   * - ``xreset``
     - pass
   * - ``lockstep``
     - pass, 8 runs on the patched RTL

So release 1.1 passes the sign-off command and misses only the
short-edge spacing that it shares with release 1.0. This was not one
``make signoff`` at one commit: release 1.0 came from run r24 at 63cb401
and release 1.1 from this run at ad2454b. The release run
(``--release``) was not made.

Release 1.0 record
==================

Release 1.0 is meant to be run r13's database, the closing run of the
closure work. The sign-off command gives SIGNOFF PASS on it, but the
project's product-rule check fails on the clock-layer rule, so it is not
released and ``signoff run signoff/gacrux_me.toml --release`` was not
run.

Build and sign-off
------------------

Commit: the flow of b31ff9d on af0c702's RTL, in a fresh clone with an
empty build folder, at 8 threads. ``make place`` ran at 642a964 and
``make signoff SIGNOFF_ARGS=--record`` continued from the placed database
at b31ff9d; nothing that synthesis and placement read differs between the
two commits. The last lines of the sign-off command::

    FAIL  clocks       16 of 17 items passed, 2771 s
            fail pending/*: nothing fails under the pending row gacrux_me:clocks: remove the row
    SIGNOFF FAIL gacrux_me (not signed off): 26 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The single failure is the pending row of the clock slew, which this run
closed (41.1 ps at TT against 60 ps). The row was removed in 4e9acb7, and
the command run again on the same databases from a clone of 4e9acb7 ended
with ``SIGNOFF PASS gacrux_me: 27 passed``. The
lock item was not applicable in the run's own checkout, which had no
locked limits beside it; ``signoff run --only lock`` in the project's
checkout passes (2 of 2 items).

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result on run r13
   * - ``make check-floorplan``
     - pass, 46.97%
   * - ``make check-vt``
     - pass, 7.29% SLVT
   * - ``make check-rules``
     - fail, clock layers 1,865, padding 0, reserved tracks 0
       (``runs/check-rules-r13.rst``)
   * - ``make check-clock``
     - pass, clk 293.9 / 69.4 ps, fclk 191.3 / 20.8 ps
   * - ``make scan-shift``
     - pass, 24 chains, 20,390 flops, 978 cycles
   * - ``make xreset``
     - pass
   * - ``make lockstep``
     - pass, 8 bench runs

Views
-----

``make views`` on run r13's final database wrote ``gacrux_me.gds``,
``gacrux_me.lef`` (track check passes: 789 M6 and 1,577 M7 reserved
tracks open, the rest of M6 and M7 inside the L covered),
``gacrux_me_pg.v``, ``gacrux_me.v``, ``gacrux_me_slow.spef``,
``gacrux_me_fast.spef``, ``gacrux_me_func.sdc``, ``gacrux_me_shift.sdc``
and the late and early Liberty models of both corners. The first model
check failed on clock-to-output by up to 45.8 ps (closure record of run
r13, Views). With the late tables moved onto the block's latest arrival,
``make views-lib`` wrote the models again and the check passes at both
corners, and ``make check-lib-model-selftest`` fails the altered copies.

Run time
--------

The stage times and peak memory are in the closure record of run r13 (Run
time). In short: synthesis 8 min, floorplan 5, placement 35, tree 18,
global route 44, detailed route 116 (24.0 GB), ECO 7, final 2, sign-off
command 69 at 8 jobs, final checks about 35.

Open
----

* The clock-layer product rule (``signoff/pending``).
* The models' clock-to-output slope away from the 4 fF load point.
* Five surviving mutants without a better test.
* No mode times scan capture.

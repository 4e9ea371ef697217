=====================================
Run r19: release 1.0 rebuilt at one commit
=====================================

Run r19 is ``make signoff NUM_CORES=14 SIGNOFF_JOBS=12
SIGNOFF_ARGS=--record`` in a fresh clone at 868dee2 with an empty build
folder and the locked limits beside the checkout. Nothing that release
1.0's flow reads differs from fa34209, the commit of release 1.0's record.
The run started at 20:12 and its flow reached the final GDS at 22:05
(109 minutes of stage time at 14 threads, the detailed route 47.7 minutes
and 25.9 GB).

The same ``make signoff`` then went on to build release 1.1 beside release
1.0's sign-off. At 868dee2 the ECO's detailed route still routed only the
changed nets, which the trials on run r18's database had shown to stop
with DRT-1231 (``runs/eco1-trials-r18.rst``), and the ECO's sign-off
configuration lacked its modes, macro and scan entries. Its synthesis was
therefore stopped by hand, and the target went on to release 1.0's
sign-off and final checks, so run r19 is a release 1.0 run only and ends
with a failed status for the missing release 1.1.

Sign-off
========

The last lines of release 1.0's sign-off command::

    PASS  routing      6 of 6 items passed, 3530 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS gacrux_me: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock item passed with the locked limits beside the clone, and the
record item is not applicable in a run that writes the record
(``runs/signoff.csv``, copied from this run). Clock-pin slew at TT is
47.0 ps, static drop 1.14% (7.96 mV), power 102.0 mW, and the detailed
router left 0 violations. ``make signoff`` itself ended with status 2, as
release 1.1 was not built.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Mode, corner
     - clk setup
     - fclk setup
     - clk hold
     - fclk hold
   * - func SS
     - +11.1 ps
     - +78.0 ps
     - +22.4 ps
     - +29.7 ps
   * - func TT
     - +151.0 ps
     - +249.7 ps
     - +13.0 ps
     - +16.5 ps
   * - func FF
     - +203.5 ps
     - +349.1 ps
     - +5.0 ps
     - +7.6 ps

The asynchronous group holds +5.4 ps at FF, and the shift mode gives the
same hold figures. Setup is 4.3 ps better than run r18's at SS, and the
worst path now ends at ``u_refine.y6[89]``.

Project checks
==============

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result on run r19's final database
   * - ``make check-floorplan``
     - pass, 46.97%, 20,390 scan flops
   * - ``make check-vt``
     - pass, 7.33% SLVT (26,943 of 367,525 instances)
   * - ``make check-rules``
     - pass: clock layers 0, padding 0, reserved tracks 0
   * - ``make check-clock``
     - pass: clk 305.4 ps insertion and 63.7 ps skew, fclk 186.8 ps and
       21.4 ps (extracted)
   * - ``make scan-shift``
     - pass, 24 chains, 20,390 flops, 978 cycles
   * - ``make xreset``
     - pass
   * - ``make lockstep``
     - pass, 8 runs

These figures equal those of the clean run at fa34209 that release 1.1's
work started from, so the flow repeats exactly at 14 threads.

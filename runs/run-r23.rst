=================================================================
Run r23: release 1.0 rebuilt, SLVT share and clock tree measured
=================================================================

Run r23 rebuilt release 1.0 on a machine without any earlier build, and
measured the SLVT share and the clock tree again with the checks of
fee77c0. ``make full NUM_CORES=14`` ran in the project checkout at 4f51ca6
from an empty build folder, from 21:19 to 01:01 (3 hours 42 minutes). The
flow's inputs at 4f51ca6 are those of run r22's a84c412; only the ECO's
make variables and documents differ. This machine took 89.7 minutes for
the route stage (26.9 GB), against run r22's 33.6 minutes for its detailed
route, and 40.5 minutes for global route.

The final database has run r22's figures where both were read: 367,524
instances with 26,931 SLVT by the earlier SLVT count, and clk 305.1 ps and
63.6 ps, fclk 186.5 ps and 21.2 ps by the earlier clock check (run from a
worktree at 4f51ca6 on this database).

At fee77c0, ``make final-checks`` and ``signoff run signoff/gacrux_me.toml
-D variant=base -j 12 --record`` then ran side by side on it, from 01:02.

SLVT share
==========

The earlier count took every instance with a flavour, fill, decap and tap
cells included. The flow fills the free area in all three flavours, so
229,137 of the 367,524 instances carry no logic: 221,904 fill and decap
cells (15,127 of them SLVT) and 7,233 LVT tap cells. The check now leaves
out every cell whose pins are all supply pins.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Count
     - Earlier check
     - ``make check-vt`` at fee77c0
   * - Instances counted
     - 367,524
     - 138,387
   * - LVT, RVT, SLVT
     - 125,101, 215,492, 26,931
     - 31,873, 94,710, 11,804
   * - SLVT share (limit 25%)
     - 7.33%
     - 8.53%

With the limit lowered to 8% the earlier count passes and the check fails
(``runs/check-selftests.rst``).

Clock insertion and skew
========================

The technology LEF gives the cut layers no resistance, but the databases
of the flow carry the platform's figures: the floorplan stage reads the
platform's ``setRC.tcl``, whose ``set_layer_rc -via`` lines write them
into the technology, and every later database keeps them. Read back from
``2_floorplan.odb`` through ``6_final.odb`` of this run, V1 to V3 have
17.2 ohms, V4 and V5 11.8, V6 and V7 8.2 and V8 6.3 (V9 none). The
earlier check therefore extracted with the cut resistances: its SPEF
equals the new check's line for line below the header, and its figures
are the same. The check now sets the figures itself from ``setRC.tcl``
and stops if any of V1 to V6 lacks one, so it no longer rests on what the
database holds.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Extraction of the final database
     - clk insertion, skew
     - fclk insertion, skew
   * - Earlier check (cuts from the database)
     - 305.1 ps, 63.6 ps
     - 186.5 ps, 21.2 ps
   * - ``make check-clock`` at fee77c0 (cuts from ``setRC.tcl``)
     - 305.1 ps, 63.6 ps
     - 186.5 ps, 21.2 ps
   * - A copy of the check with every cut at zero
     - 292.6 ps, 63.5 ps
     - 179.3 ps, 20.5 ps

The cuts add 12.5 ps to the insertion delay of ``clk``. One
``clkbranch_clk_1_57_clk`` net reads 1,729 ohms in all with them and 766
without. The limits are 350 ps and 80 ps.

Final checks
============

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Project check
     - Result on run r23's final database, checks of fee77c0
   * - ``make check-floorplan``
     - pass, 46.97%, 20,390 scan flops, 24 chains of 545 to 878 flops
   * - ``make check-vt``
     - pass, 8.53% SLVT (11,804 of 138,387 logic cells)
   * - ``make check-rules``
     - pass: clock layers 0, padding 0, reserved tracks 0
   * - ``make check-clock``
     - pass: clk 305.1 ps insertion, 63.6 ps skew; fclk 186.5 ps, 21.2 ps
   * - ``make scan-shift``
     - pass, 24 chains, 20,390 flops, 978 cycles
   * - ``make xreset``
     - pass
   * - ``make lockstep``
     - pass, 8 runs

Sign-off
========

The sign-off command ran from 01:02 to 02:22 (1 hour 20 minutes at 12
jobs, its routing check 4,772 s)::

    PASS  routing      6 of 6 items passed, 4772 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS gacrux_me: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its 14 recorded figures in ``runs/signoff.csv`` equal run r22's: setup
+6.8 ps and hold +5.0 ps, power 102.0 mW, cell area 20,055.9 um2, 129,755
synthesized cells and 2,048 cycles a block. Clock-pin slew reads 46.6 ps
at TT and static drop 1.14% (7.96 mV), as in run r22.

Not run
=======

Release 1.1 was not built in this run, so the corrected checks have not
measured its candidate. The release 1.1 figures in the README stay run
r22's, whose SLVT share (7.34%) counts fill, decap and tap cells.

==========================================
Run r21: both releases built at one commit
==========================================

Run r21 is ``make signoff NUM_CORES=14 SIGNOFF_JOBS=12
SIGNOFF_ARGS=--record`` in a fresh clone at efa4fa2 with an empty build
folder and the locked limits beside the checkout. It started at 01:45 and
ran with no step by hand: release 1.0's flow to GDS, release 1.0's
sign-off and final checks beside the ECO's build of release 1.1, then
release 1.1's sign-off and final checks. An earlier start at 40751f0 (run
r20) was stopped by hand in release 1.0's placement, when the ECO's route
moved to the stored access points; it decided nothing.

Release 1.0
===========

The flow reached the final GDS at 03:12 (87 minutes at 14 threads; the
detailed route 36.8 minutes and 27.1 GB). Nothing that release 1.0's flow
reads differs from run r19's commit, yet the final netlist differs from
run r19's in places, so the figures below are run r21's own.

The last lines of release 1.0's sign-off command::

    PASS  routing      6 of 6 items passed, 2082 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS gacrux_me: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Mode, corner
     - clk setup
     - fclk setup
     - clk hold
     - fclk hold
   * - func SS
     - +8.7 ps
     - +75.5 ps
     - +22.4 ps
     - +29.5 ps
   * - func TT
     - +155.0 ps
     - +247.5 ps
     - +13.2 ps
     - +16.3 ps
   * - func FF
     - +207.3 ps
     - +346.5 ps
     - +5.1 ps
     - +7.6 ps

The asynchronous group holds +4.8 ps at FF, the worst hold of the run;
the shift mode gives the same hold figures. The worst setup path runs from
``u_refine.e_sy[1]`` to ``u_refine.g_lane[3].u_fir.mcand_q[36]``.
Clock-pin slew at TT is 47.98 ps, static drop 1.13% on VDD and 1.14% on
VSS (7.96 mV), power 102.0 mW.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Project check
     - Result on run r21's release 1.0 database
   * - ``make check-floorplan``
     - pass, 46.97%, 20,390 scan flops, 24 chains of 545 to 878 flops
   * - ``make check-vt``
     - pass, 7.33% SLVT (26,938 of 367,525 instances)
   * - ``make check-rules``
     - pass: clock layers 0, padding 0, reserved tracks 0
   * - ``make check-clock``
     - pass: clk 305.2 ps insertion, 63.6 ps skew; fclk 186.1 ps, 21.4 ps
   * - ``make scan-shift``
     - pass, 24 chains, 20,390 flops, 978 cycles
   * - ``make xreset``
     - pass
   * - ``make lockstep``
     - pass, 8 runs

Release 1.1
===========

The ECO's stages ran on release 1.0's final database of this run at 8
threads (``eco/README.rst``):

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Stage
     - Result
   * - Synthesis and patch
     - done 03:16; 402 cells, 1,171 pins, 9 ports
   * - Edit
     - 3.3 minutes: 543 cells added (141 hold buffers), 9 tie cells and
       1,838 fill cells removed, 774 nets to route, 240 of them with wires;
       81 registers on the existing tree (the busiest leaf net now drives
       27 pins) and stitched into 18 chains
   * - Access map
     - 583 classes from release 1.0's ``5_2_route.odb``
   * - Route, run 1
     - 22.1 minutes, 26.0 GB: DRT-1231 on ``u_refine.m3_c[9]$_DFF_P_/SI``
       at 90% of iteration 0 (477 violations then)
   * - Route, run 2
     - 21.0 minutes, 25.5 GB: the 5 signal nets of that cell taken off,
       0 violations at the end, 190 untouched nets rerouted by the router
       (by wire entry count)
   * - Hold stage
     - 21.6 minutes, 28.7 GB: 38 buffers, 76 nets routed on the stored
       access points, 0 violations at the end
   * - The flow's last stages
     - threshold-voltage repair from setup -91.4 ps and hold +4.6 ps to
       setup +5.6 ps and hold +5.1 ps (39 swaps to a faster flavour, 2 to
       a slower one, 2 on slew drivers); final GDS at 04:30

The last lines of release 1.1's sign-off command
(``signoff run signoff/gacrux_me_eco1.toml -j 12 --record``), which started
when the ECO's build ended and took 36 minutes::

    PASS  routing      6 of 6 items passed, 2188 s
    FAIL  goals        6 of 7 items passed, 0 s
            fail nets_rerouted: 1044 (at most 1000)
    SIGNOFF FAIL gacrux_me_eco1 (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record

Every check passes but the ECO's own goal on rerouted nets: the lock, the
patched RTL's bench, coverage, mutants, gate-level simulation, equivalence
and RTL comparison, structure, crossings, frozen (pins, pin order, outline
and placement against release 1.0's final database, with the nine tie
cells listed), placement, macros, grid, routing, LVS, DRC, parasitics,
corners, slack in both modes at every corner, clocks, electrical, power, IR
and the constraint checks. ``make signoff`` therefore ended with status 2
at 05:07, after both releases' final checks.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Mode, corner
     - clk setup
     - fclk setup
     - clk hold
     - fclk hold
   * - func SS
     - +5.6 ps
     - +61.3 ps
     - +22.3 ps
     - +29.5 ps
   * - func TT
     - +154.3 ps
     - +237.2 ps
     - +13.1 ps
     - +16.3 ps
   * - func FF
     - +207.4 ps
     - +338.5 ps
     - +5.1 ps
     - +7.5 ps

The asynchronous group holds +11.5 ps at FF. The worst setup path runs
from ``u_refine.win_word[13]`` to
``u_refine.g_lane[3].u_fir.mcand_q[36]``. Clock-pin slew at TT is
57.15 ps at ``u_refine.u_result.mem[19]``, on a head leaf net of the
result queue (27 pins), against 60 ps; static drop 1.13% and 1.14%
(7.96 mV); power 102.1 mW.

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 45

   * - Frozen figure
     - Run r21
     - Goal
     - Note
   * - ``cells_added``
     - 581
     - 600
     - 402 patch cells, 141 hold buffers of the edit, 38 of the hold stage
   * - ``cells_removed``
     - 9
     - 9
     - The tie cells of result bits 24 to 16
   * - ``cells_resized``
     - 5
     - 100
     - Threshold-voltage swaps that end on another master than release
       1.0's
   * - ``cells_moved``
     - 0
     - 0
     -
   * - ``nets_rerouted``
     - 1,044
     - 1,000
     - Fails. The check counts every net whose shapes on a layer differ,
       new nets included; the drawing step's upper clock nets are among
       them (``runs/eco1-trials-r19.rst``)

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Project check
     - Result on run r21's release 1.1 database (``make eco-final-checks``)
   * - ``make check-floorplan``
     - pass, 46.97% (release 1.0's floorplan), 20,471 scan flops on the
       24 chains
   * - ``make check-vt``
     - pass, 7.34% SLVT (27,002 of 367,877 instances)
   * - ``make check-rules``
     - pass: clock layers 0, padding 0, reserved tracks 0
   * - ``make check-clock``
     - pass: clk 310.6 ps insertion (at ``u_refine.e_count[4]``, a new
       register), 69.0 ps skew; fclk 186.1 ps, 21.4 ps
   * - ``make scan-shift``
     - pass, 24 chains, 20,471 flops, 996 cycles
   * - ``make xreset``
     - pass
   * - ``make lockstep`` with the patched RTL
     - pass, 8 runs

The record (``runs/signoff.csv``) is this run's: release 1.0's rows and
release 1.1's rows, as its two sign-off runs wrote them with ``--record``.

Run times
=========

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Part
     - Wall time
   * - Release 1.0's flow, synthesis to GDS
     - 01:45 to 03:12, 87 minutes at 14 threads
   * - Release 1.0's sign-off and final checks
     - sign-off 03:12 to 03:46, beside the ECO's build, with the final checks beside it
   * - Release 1.1's build (synthesis, edit, two route runs, hold stage,
       the flow's last stages)
     - 03:12 to 04:30, 78 minutes at 8 threads
   * - Release 1.1's sign-off and final checks
     - 04:30 to 05:07
   * - Whole ``make signoff``
     - 3 hours 22 minutes

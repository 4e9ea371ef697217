==========================================
Run r22: both releases built at one commit
==========================================

Run r22 is ``make signoff NUM_CORES=14 SIGNOFF_JOBS=12
SIGNOFF_ARGS=--record`` in a fresh clone at a84c412 with an empty build
folder and the locked limits beside the checkout. It started at 07:01 and
ran with no step by hand to its end at 10:25 (3 hours 23 minutes), with
status 2: release 1.0 signed off, release 1.1 failed two checks. a84c412
changed the ECO's edit after run r21 (``runs/eco1-trials-r21.rst``): hold
is timed with the functional constraints read after release 1.0's
parasitics, the ECO's capture flops are repaired to 5 ps and every other
endpoint below 0 ps, and the new registers of one neighbourhood form one
scan run.

Release 1.0
===========

The flow reached the final GDS at 08:25 (84 minutes at 14 threads; the
detailed route 33.6 minutes and 26.9 GB). Its final netlist is not run
r21's to the bit, so the figures below are run r22's own.

The last lines of release 1.0's sign-off command::

    PASS  routing      6 of 6 items passed, 2226 s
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
     - +6.8 ps
     - +80.2 ps
     - +22.1 ps
     - +29.1 ps
   * - func TT
     - +157.8 ps
     - +250.6 ps
     - +12.9 ps
     - +16.1 ps
   * - func FF
     - +210.2 ps
     - +349.0 ps
     - +5.0 ps
     - +7.9 ps

The asynchronous group holds +5.3 ps at FF; the shift mode gives the same
hold figures. The worst setup path runs from ``u_refine.win_word[13]`` to
``u_refine.g_lane[3].u_fir.mcand_q[36]``. Clock-pin slew at TT is
46.6 ps, static drop 1.14% (7.96 mV), power 102.0 mW.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Project check
     - Result on run r22's release 1.0 database
   * - ``make check-floorplan``
     - pass, 46.97%, 20,390 scan flops, 24 chains of 545 to 878 flops
   * - ``make check-vt``
     - pass, 7.33% SLVT (26,931 of 367,524 instances)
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

Release 1.1
===========

The ECO's stages ran on release 1.0's final database of this run at 8
threads:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Stage
     - Result
   * - Synthesis and patch
     - done 08:30; 402 cells, 1,171 pins, 9 ports
   * - Edit
     - 3.8 minutes: 444 cells added (42 hold buffers), 9 tie cells and
       1,246 fill cells removed, 511 nets to route, 76 of them with wires;
       81 registers on the existing tree (the result queue's eight gate
       nets now drive 27 registers each) and strung into 7 scan runs; hold
       repaired on 88 capture flops to 5 ps, 27 endpoints
   * - Route, run 1
     - 19.0 minutes: DRT-1231 on
       ``u_refregs.g_ref[3].act_sy_q[5]$_DFF_P_/SE``
   * - Route, run 2
     - 14.8 minutes: DRT-1231 on ``u_refine.m3_c[9]$_DFF_P_/SI``
   * - Route, run 3
     - 16.5 minutes, 24.7 GB: the 10 signal nets of those two cells taken
       off, 0 violations at the end, 233 untouched nets rerouted by the
       router; the upper clock nets held as they were (eco/clock_hold.tcl)
   * - Hold stage
     - 16.9 minutes, 27.9 GB: 4 buffers, 8 nets routed, 0 violations at
       the end
   * - The flow's last stages
     - threshold-voltage repair from setup -104.4 ps and hold +4.1 ps to
       setup +6.8 ps and hold +5.0 ps (39 swaps to a faster flavour, 4 to
       a slower one, 3 on slew drivers); final GDS at 09:46

The last lines of release 1.1's sign-off command
(``signoff run signoff/gacrux_me_eco1.toml -j 12 --record``), 09:46 to
10:25::

    FAIL  clocks       14 of 16 items passed, 1381 s
            fail slew/func/TT: 63.181 ps (at most 60), u_refine.u_result.mem[87]$_DFF_P_/CLK; 4 of 20481 pins over
            fail slew/shift/TT: 63.181 ps (at most 60), u_refine.u_result.mem[87]$_DFF_P_/CLK; 4 of 20481 pins over
    FAIL  routing      5 of 9 items passed, 2278 s
            fail rules/Corner_Spacing/M4: 3 in .../routing/violations.txt: _015915_ and clkbranch_clk_1_61_clk at 127.740 172.126 um, ...
            fail rules/Lef58EolKeepOut/M2: 1 in .../routing/violations.txt: clkbranch_clk_1_62_clk and eco1_n183 at 142.325 171.012 um
            fail rules/Lef58EolKeepOut/M4: 22 in .../routing/violations.txt: _015915_ and clkbranch_clk_1_61_clk at 127.740 172.126 um, ...
            fail rules/Lef58EolKeepOut/M6: 3 in .../routing/violations.txt: clkbranch_clk_1_55_clk and eco1_n171 at 127.390 170.944 um, ...
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF FAIL gacrux_me_eco1 (not signed off): 27 passed; failed: routing, clocks; not applicable: antenna, rebuilt, levels, faults, record

Every other check passes, the ECO's goals among them: the lock, the
patched RTL's bench, coverage, mutants, gate-level simulation, equivalence
and RTL comparison, structure, crossings, frozen, placement, macros, grid,
LVS, DRC, parasitics, corners, slack in both modes at every corner,
electrical, power, IR and the constraint checks.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Mode, corner
     - clk setup
     - fclk setup
     - clk hold
     - fclk hold
   * - func SS
     - +6.8 ps
     - +80.2 ps
     - +21.4 ps
     - +29.1 ps
   * - func TT
     - +157.1 ps
     - +250.6 ps
     - +12.9 ps
     - +16.1 ps
   * - func FF
     - +209.8 ps
     - +349.0 ps
     - +5.0 ps
     - +7.9 ps

The asynchronous group holds +5.2 ps at FF. Static drop 1.14% (7.96 mV),
power 102.1 mW.

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 15 30

   * - Frozen figure
     - Run r22
     - Run r21
     - Goal
     - Note
   * - ``cells_added``
     - 448
     - 581
     - 600
     - 402 patch cells, 42 hold buffers of the edit, 4 of the hold stage
   * - ``cells_removed``
     - 9
     - 9
     - 9
     - The tie cells of result bits 24 to 16
   * - ``cells_resized``
     - 7
     - 5
     - 100
     - Threshold-voltage swaps that end on another master
   * - ``cells_moved``
     - 0
     - 0
     - 0
     -
   * - ``nets_rerouted``
     - 780
     - 1,044
     - 1,000
     - Passes; run e3 sorts run r21's nets (``runs/eco1-trials-r21.rst``)

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Project check
     - Result on run r22's release 1.1 database (``make eco-final-checks``)
   * - ``make check-floorplan``
     - pass, 46.97%, 20,471 scan flops on the 24 chains
   * - ``make check-vt``
     - pass, 7.34% SLVT (26,984 of 367,674 instances)
   * - ``make check-rules``
     - pass: clock layers 0, padding 0, reserved tracks 0
   * - ``make check-clock``
     - pass: clk 309.5 ps insertion (at ``u_refine.e_count[5]``), 68.0 ps
       skew; fclk 186.5 ps, 21.2 ps
   * - ``make scan-shift``
     - pass, 24 chains, 20,471 flops, 1,004 cycles
   * - ``make xreset``
     - pass
   * - ``make lockstep`` with the patched RTL
     - pass, 8 runs

``runs/signoff.csv`` holds this run's rows for both releases, as the two
sign-off runs wrote them with ``--record``.

What failed and why
===================

Routing. All 29 violations lie between an upper clock net
(``clkbranch_*``) and a net that the ECO's route drew beside it. Run r22's
route held the upper clock nets as release 1.0 had drawn them
(``eco/clock_hold.tcl``, added after run r21): the router met them as
special wires and kept less room from their ends and corners than the
rules ask. Run r21, whose route drew these nets again as the flow does,
passed the routing check. The make file now leaves the hold off
(``ECO_CLOCK_HOLD = 0``).

Clock slew. The flow lets a gate and each of its copies drive at most 24
registers (``GACRUX_ICG_GROUP``); the edit put the nine new registers of
each result queue entry and of the head on their gate's two nets, which
then drove 27 each. The edit also placed the new registers by their data
pins, 25 to 35 um from the rest of their gate's registers, which
stretched each net from about 6 x 10 um to 35 x 15 um
(``eco/probes/gate_nets.tcl`` on run r22's final database). Four pins of entry 1's second
gate net reached 63.2 ps at TT; the head's nets reached 59.1 ps. The
edit now gives such a group's new registers a leaf buffer of their own on
the gate's least-loaded net, so that no gate net drives more than 24
registers (run e4, ``runs/eco1-trials-r21.rst``).

Run times
=========

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Part
     - Wall time
   * - Release 1.0's flow, synthesis to GDS
     - 07:01 to 08:25, 84 minutes at 14 threads
   * - Release 1.0's sign-off and final checks
     - 08:25 to 09:03, beside the ECO's build
   * - Release 1.1's build (synthesis, edit, three route runs, hold
       stage, the flow's last stages)
     - 08:25 to 09:46, 81 minutes at 8 threads
   * - Release 1.1's sign-off and final checks
     - 09:46 to 10:25
   * - Whole ``make signoff``
     - 3 hours 23 minutes

============================================
Release 1.1 ECO trials on run r21's database
============================================

Run r21 (``runs/run-r21.rst``) signed off release 1.0 and failed release
1.1 on one figure only: 1,044 nets rerouted against the goal of 1,000. The
trials below (run e3) read what those nets were, and ran the ECO's edit and
route again on run r21's release 1.0 in a work folder of their own
(``make FLOW_WORK=... FLOW_VARIANT=eco1`` with run r21's patched netlist),
at 6 threads beside run r22's ``make signoff``.

What the 1,044 nets were
========================

``eco/probes/rerouted_nets.py`` on the start and final DEF files that the
sign-off command's frozen check wrote for run r21's release 1.1 (its total
matches the check's 1,044):

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Nets
     - Class
   * - 572
     - New nets (402 patch cells, 179 hold buffers)
   * - 226
     - Old nets with the same pins and other wires: nets that the router
       moved beside the new wires, and clock nets above the last buffer
       level that the route's drawing step drew again
   * - 114
     - Old nets that gained an ``A`` pin: 101 of them feed a new hold
       buffer, the rest feed patch gates
   * - 45
     - Old shift enable nets that gained a new register's ``SE``
   * - 40
     - Old nets that gained a new register's ``SI`` (the other 41 of the
       81 cut scan links went through a hold buffer and count above)
   * - 29
     - Clock leaf nets that gained a new register
   * - 9, 9
     - Result bits 24:16, and old nets that gained other patch pins

The probe also follows each of the 157 runs of new hold buffers (179
buffers) to the pins that they drive. 82 of them start on an old net and
end on an old cell's pin: the refill data FIFO's data inputs (27), the
input buffers and release 1.0's own hold buffers ahead of them (50), and 5
others. None of these paths changed in the ECO. They were repaired because
the edit's margin of 5 ps held for every endpoint, and because of how the
edit read its constraints: release 1.0's written 6_final.sdc, before
release 1.0's parasitics. Timed alone on run r21's release 1.0 with its
5_4_eco.spef in that way, the refill FIFO's ``entry_q[97]`` D pin reads
-10.49 ps at FF and ``u_unpack.entry0[0]`` -6.83 ps; with the functional
constraints read after the parasitics and the test controls free, as the
flow's ECO stage and the ECO's hold stage read them, the worst hold slack
is +5.10 ps (clk) and +7.58 ps (fclk), near the sign-off command's figures
for release 1.0. Both the file and the order changed between the two
timings, and the trial did not separate them; the flow's ECO stage says
why the order matters (port budgets count from the mean clock arrival that
the constraints measure on the parasitics loaded when they are read).

Edit
====

Each edit below is a84c412's script with the changes up to that line, on
run r21's release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Edit
     - Result (``eco_edit.log``)
   * - Run r21's edit (efa4fa2)
     - 241 hold endpoints, 141 buffers: 543 cells added, 774 nets to
       route, 240 of them had wires
   * - The ECO's capture flops repaired to 5 ps, every other endpoint
       below 0 ps
     - 162 capture flops, 139 hold endpoints, 107 buffers: 509 cells added,
       711 nets to route, 211 of them had wires
   * - And new registers strung into runs on the chains (``ECO_SCAN_REACH``
       20 um)
     - 81 registers in 7 runs, chains lengthened by 4 to 27 flops (at most
       905 flops); 88 capture flops, 103 hold endpoints, 72 buffers: 474
       cells added, 565 nets to route, 100 of them had wires
   * - And the constraints read after the parasitics (a84c412)
     - 27 hold endpoints, 42 buffers: 444 cells added, 511 nets to route, 76
       of them had wires

Route
=====

The route of a84c412's edit, at 6 threads:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Route
     - Result (``eco_route.log`` and the kept log of the stopped run)
   * - Run 1
     - DRT-1231 on ``u_refine.m3_c[9]$_DFF_P_/SI``, the pin that stopped
       run r21's first ECO route too; 18 min 46 s
   * - Run 2 (the 5 signal nets of ``u_refine.m3_c[9]`` taken off)
     - Clean; 225 untouched nets rerouted by the router (run r21: 190);
       21 min 14 s, peak 24.8 GB

The sign-off command's frozen check on that route
(``signoff run signoff/gacrux_me_eco1.toml --only frozen,goals`` with
``-D final=5_2_eco_route`` and run r21's release 1.0 as the start): frozen
passes; 444 cells added, 9 removed, 0 resized, 0 moved, 763 nets rerouted
(run r21's route stage on run r19's database, run e2: 1,063). The goals
item fails only because this partial run measures none of its other
figures. The probe's classes of the 753 nets that it counts: 435 new, 242
old with the same pins, 29 clock leaf nets, 17 old nets that gained an
``A`` pin, 9 result bits, 7 shift enable nets, 5 old nets that gained an
``SI`` pin, 9 others. Of the 42 hold buffers (39 runs), none runs from an
old net to an old cell.

The hold stage and the last stages were not run on this trial; run r22
runs them.

Run e4: leaf buffers and the upper clock nets drawn again
=========================================================

Run r22 (``runs/run-r22.rst``) met the goals but failed clock-pin slew
(63.2 ps at TT on a result queue gate net with 27 registers) and routing
(29 violations beside the upper clock nets that ``eco/clock_hold.tcl``
held). Run e4 is the edit and stages of 3a83304 on run r21's release 1.0,
in the same work folder as run e3, at 8 threads (12 from the hold stage
on). Runs r21 and r22 placed release 1.0 alike (their layout pictures are
the same file), so the placement figures compare with run r22's.

Edit trials on the way (none of them kept):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Edit
     - Result
   * - New registers placed at the middle of their leaf net's old sinks,
       the new gates following them
     - The legalizer failed after clearing 5,979 fill cells: 4 to 5 cells
       found no site in the result queue's area
   * - The same with the new gates left at their data spots
     - The legalizer failed on two inverters that drive result ports:
       their spots fell in the notch, where no fill is cleared. With each
       spot moved to the nearest row first, it legalized, but the second
       gate copies' new registers landed 18 to 24 um from the rest again
       (gate nets 23 to 25 by 13 to 22 um), and placement-estimated clock
       slew at the slow corner came to 63.6 ps against run r22's 68.2 ps
       by the same estimate
   * - Leaf buffers for groups whose gate nets have no room (kept)
     - 4 buffers (head and three entries), gate nets at 23 and 24 sinks,
       placement-estimated slew 54.9 ps at the slow corner (release 1.0:
       44.8 ps; run r22: 68.2 ps); 448 cells added, 509 nets to route, 70
       of them had wires

The stages of run e4 after that edit:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Result
   * - Route, run 1
     - 19.6 minutes: the flow's drawing step planned and drew all 160 upper
       clock nets (one left to the router, as in run r21), then DRT-1231 on
       ``u_refine.m3_c[9]$_DFF_P_/SI``
   * - Route, run 2
     - 20.8 minutes, 25.4 GB: clean; 211 untouched nets rerouted by the
       router. The frozen check at this stage: 448 cells added, 9 removed,
       0 resized, 0 moved, 809 nets rerouted (run e3 with the clock nets
       held: 763)
   * - Hold stage
     - 17.9 minutes, 29.2 GB: 7 buffers on 5 endpoints, 14 nets routed
   * - The flow's last stages
     - threshold-voltage repair from setup -102.8 ps and hold +4.7 ps to
       setup +7.4 ps and hold +5.1 ps (39 swaps to a faster flavour, 2 to
       a slower one)

``signoff run signoff/gacrux_me_eco1.toml -j 12 --only
frozen,goals,slack,clocks,routing`` on the final database, with run r21's
release 1.0 as the start::

    PASS  frozen       5 of 5 items passed, 198 s
    PASS  slack        48 of 48 items passed, 436 s
    FAIL  clocks       15 of 16 items passed, 962 s
            fail port_skew/func/SS/clk: 0.050629 ns (at most 0.04715), u_refine.u_result.res_data[24]$_DFF_P_/CLK at 0.3034, mean 0.2528; 4 of 364 port registers over
    PASS  routing      6 of 6 items passed, 1638 s
    ERROR goals        5 of 7 items passed, 0 s

The goals item errs only on the figures that this partial run does not
measure; its five frozen goals pass: 455 cells added, 9 removed, 5
resized, 0 moved, 759 nets rerouted. Routing passes with the upper clock
nets drawn again, where run r22, with them held, had 29 violations.

Setup is +7.4 ps at SS (clk; fclk +75.5 ps) and hold +5.1 ps at FF (clk;
fclk +7.6 ps, asynchronous group +5.4 ps). Clock-pin slew at TT passes:
the worst pin is ``u_refine.e_count[1]`` at 53.0 ps, and no pin of the
result queue reaches it (run r22: 63.2 ps). The leaf buffers cost the
head's new registers their place in the port skew: the head is a port
register group, and four of its nine new registers on the buffer, which
stands at their mean spot about 25 um from the gate's other sinks, arrive
up to 50.6 ps after the mean of the port registers at SS against 47.2 ps
(``res_data[16]``, ``[17]``, ``[21]`` to ``[24]`` arrive at 297.8 to
303.4 ps). The entries' registers are no port registers. What follows for
the head, not yet tried: its new registers stay on the gate nets, placed
at the middle of the gate's sinks, or its buffer stands by the gate's
sinks so that the gate's wire to it is short.

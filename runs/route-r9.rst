Run r9: the frozen RTL through routing
======================================

Run ``r9`` took the frozen RTL (847c1a2) through the whole flow in a
checkout of its own. Synthesis, floorplan and placement ran on eight
threads at commit 7cfc722 with the macro row of 4420630, the clock tree at
852cf45 (clock gate split of e497088), global routing at 852cf45 and
detailed routing on ten threads with the stock settings, every iteration
included. The synthesis hook of 956d0a2 and the reset copy placement of
62cabe4 came after this run's synthesis and placement and are not in it.

Macro row
---------

Run r8's global-route overflow and its detailed-route violations lay at
x 236 to 243 um and y 82 to 115 um. The macro row then reached the inner
corner, so the 22 um between the macros (top at 88.2 um) and the notch
(110.7 um) was the only place where M2 and M4 could cross from the west
arm to the east arm, and every wire from the gather band to the refiner
crossed there::

    violation type: Horizontal congestion
        srcs: net:_009576_ net:net27888 net:net27885 net:res_data[9] ...
        comment: capacity:25 usage:26 overflow:1
        bbox = (239.9700, 110.0100) - (240.5400, 110.5800) on Layer -

4420630 packs the row from the west end with channels of 18.1 um in
place of 25 um, which leaves 30 um of the arm open east of the row, under
the corner. The refiner now reaches through that gap into the east arm
(runs/layout-place-r9.png).

Placement and clock tree
------------------------

::

    detailed place report_wns   wns max -37.27
    detailed place report_tns   tns max -1473.23
    icg_split: 127 clock gates, largest 2140 loads, 164 copies for groups of at most 96
    worst slack max -114.47      (after the tree, before repair)
    worst slack min -126.76
    [INFO RSZ-0032] Inserted 11332 hold buffers.
    worst slack max -56.05       (after repair)
    worst slack min -60.42

Setup after the tree read -114.5 ps before repair, against run r8's
-190.0 ps (with other RTL and another macro row, so not the split alone),
but insertion delay and skew stayed far over their limits (``make check-clock`` on the tree stage, placement
parasitics)::

    check_clock: clk 19343 sinks (8 macros), insertion 581.3 ps, earliest 452.3 ps
    check_clock: clk skew 129.0 ps
    check_clock: fclk 1095 sinks (0 macros), insertion 539.4 ps at u_sync_rst.stage[0][0], earliest 332.9 ps
    check_clock: fclk skew 206.5 ps

The tree builder puts the 291 gates on a tree of their own (six levels)
and the 3,449 free-running registers on another (eight levels), and pads
both with delay buffers (46 in all, five in a row ahead of the register
tree). Four trials on the same placement, judged at the tree stage, did
not help:

.. list-table::
   :header-rows: 1

   * - Trial
     - clk insertion (ps)
     - clk skew (ps)
     - Hold buffers
   * - Gates of at most 96 loads (this run)
     - 581.3
     - 129.0
     - 11,332
   * - Gates of at most 12 loads
     - 607.0
     - 111.9
     - 12,074
   * - ``-delay_buffer_derate 0.3``
     - same tree as this run (slack before repair identical)
     -
     -
   * - ``-no_insertion_delay``
     - stopped: hold -195.0 ps before repair
     -
     -
   * - The five delay buffers ahead of the register tree removed
     - 543.0
     - 188.8
     - not repaired

The arrivals spread within the gated branches themselves, so the fix is
a tree of the project's own above the gates, which stays open. The fclk
copy of the core reset (``u_sync_rst``) stood in the west arm by the clk
reset logic and set fclk's insertion; 62cabe4 places each reset copy
beside its own domain's reset synchronizer from the next placement on.

Global routing
--------------

The gates' split and the open corner let the clock nets above the last
buffer level route on M6 and M7 only, as the product rule asks. Both
layer settings were routed from the same tree, and both ended without
overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1406765        500966           35.61%             0 /  0 /  0
    M3             1775733        588146           33.12%             0 /  0 /  0
    M4             1413760        355556           25.15%             0 /  0 /  0
    M5             1380256        126595            9.17%             0 /  0 /  0
    M6              839410        123122           14.67%             0 /  0 /  0
    M7              837170         23602            2.82%             0 /  0 /  0
    Total          7653094       1717987           22.45%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - Clock layers
     - Overflow
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - M6 and M7 (kept)
     - 0
     - -89.6
     - -60.4
   * - M2 to M7
     - 0
     - -102.0
     - -89.0

The stage then repaired slew, setup (bounded to the worst fifth of the
endpoints) and hold on global-route parasitics.

Detailed routing and final checks
---------------------------------

Detailed routing on ten threads, every iteration included, went from
50,447 violations after the first pass to 8,838, 6,182, 151 and 3, and
then kept one violation through 64 iterations: an M2 spacing to an
obstruction at (241.907, 149.571) on the notch edge. It took 1 h 11 min
and peaked at 48.9 GB. Antenna checks found no violation, and the final
stage streamed the GDS. The project's checks on the final database (``make
final-checks``) gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-floorplan``
     - pass
   * - ``check-vt``
     - pass, 25,038 SLVT of 374,391 instances (6.69%)
   * - ``check-rules``
     - fail, 3,877 clock-layer segments below M6 away from pins; padding 0 and reserved tracks 0
   * - ``check-clock`` (extracted)
     - fail, clk 526.4 ps and 125.3 ps, fclk 381.3 ps and 121.6 ps
   * - ``scan-shift``
     - pass, 24 chains, 20,420 flops, 980 shift cycles
   * - ``xreset``
     - pass

The build folder of this run was on a machine that has since been
replaced, so no report excerpts beyond these figures are kept, and no
result of the whole sign-off run that was started on it was kept.

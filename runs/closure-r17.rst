Runs r17 and r18: the closing runs with the corrected clock drawing
===================================================================

Run r17 was meant as the closing run of the closure work: ``make signoff
NUM_CORES=14 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` in a fresh clone with
an empty build folder. Synthesis, floorplan, placement and the tree stage
ran at 88041f7. The run was stopped in its global-route stage when the
clock drawing of 88041f7 was found to break the router's own rules (below),
and the same ``make signoff`` continued at f9c85a5 from the tree database,
so the global-route stage and everything after it ran at f9c85a5. Nothing
that synthesis, floorplan, placement or the tree stage reads differs
between the two commits.

The clock drawing checked alone
-------------------------------

Run r16's whole sign-off run failed drc and routing on the drawn clock nets
(``runs/clock-route-r15.rst``). Before routing again, the drawing was
checked alone: ``make clock-draw-check`` moves, plans and draws the 160
nets above the last buffer level on the tree database as the global-route
and route stages do, restores them as regular wires, and runs the
router's own checker (``drt::check_drc``), on which the sign-off routing
item rests. On run r17's tree database (4 threads):

.. list-table::
   :header-rows: 1

   * - Planner
     - Markers
     - Classes
   * - fc7471b (run r16)
     - 3,700
     - Rect Only M2 1,632, Cut Short V1 408, Metal Spacing M2 378, Cut
       Spacing V1 378, EOL keep-out M2 304, Metal Spacing M5 238, Cut
       Short V6 164, Corner Spacing M2 103, cut spacing table V6 62,
       end-of-line spacing M2 28, Corner Spacing M4 2, M6 1, M7 1, EOL
       keep-out M4 1
   * - 88041f7
     - 688
     - Metal Spacing M5 482, Cut Short V6 187, EOL keep-out M2 15, Corner
       Spacing M4 2 and M6 1, EOL keep-out M4 1
   * - f9c85a5
     - 0
     - 160 of 160 nets planned (two passes), 57 cells moved

The classes of fc7471b's drawing are those of run r16's sign-off routing
item, with the same counts where they were written down (V1 408 and 378,
M2 378, 304 and 103, V6 164 and 62), so the check stands in for that item
on the drawing before a run is routed. Its lines for fc7471b's planner::

    clock_draw_check: 3700 markers
    Error: clock_draw_check.tcl, 52 clock_draw_check: fail

and for f9c85a5::

    clock_route: pass 1, 160 nets, 158 planned, 2 failed
    clock_route: pass 2, 160 nets, 160 planned, 0 failed
    clock_draw_check: 0 markers
    clock_draw_check: pass

Causes, read from the markers and the shapes under them:

* Metal Spacing on M5 (482): the stacks' M5 runs stood 24 to 30 nm from
  the 120 nm supply straps and their via landings, where the spacing table
  of the technology LEF wants 72 nm beside any shape wider than the
  minimum (M4 to M7). The planner's keep-out used the minimum spacing.
* Cut Short on V6 (187): every branch that met its trunk at a junction
  already cut by another branch of the same net drew its own VIA67 there,
  up to 50 on one spot, and the checker reads a repeated cut as a short.
* EOL keep-out on M2 (15): three M2 landings stood 23 nm from the M2 of a
  neighbouring register, inside the 25 nm end-of-line keep-out. The
  planner looked only at the clock cell's own shapes.
* Corner spacing on M4 and M6 and the EOL keep-out on M4: ends meeting
  corner to corner within 40 nm, which the planner's box test allowed.

Fixes (f9c85a5): the planner's keep-out test applies 72 nm beside wider
supply shapes on M4 to M7, the corner spacing (20 nm on M2 and M3, 40 nm
above) between shapes that meet only corner to corner, 50 nm between line
ends on one M6 or M7 track and the corner spacing to the ends on
neighbouring tracks; an M2 landing keeps 25 nm beyond its ends from every
M2 shape of its cell and of the cells beside it, in its row and the rows
above and below, and its V1 cut 30 nm from their V1 cuts; a junction
already cut gets no second V6 cut. The stricter keep-outs left two nets
unplanned in the first pass (a pin whose candidates the stacks of earlier
nets had taken), so the planner plans every net again with the failed ones
first; the second pass plans all 160. The move phase moves 57 cells where
it moved 18.

Run r17 through sign-off
------------------------

From the tree database on, run r17 (f9c85a5) read:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - Tree (after its repair)
     - setup +0.48 ps, hold +10.0 ps; worst clock-pin slew at TT 34.9 ps
   * - Global route (after its repairs)
     - setup -11.3 ps, hold +10.0 ps, overflow 0; 57 cells moved by the
       move phase
   * - Route stage (47.8 min, 26.0 GB)
     - 160 of 160 nets drawn; router violations 51,867, 8,994, 6,610,
       178, 11, 0
   * - ECO stage
     - before setup -14.9 ps, hold -0.9 ps; 177 swaps to a faster
       flavour, 30 to a slower one; after setup +6.4 ps, hold +5.0 ps

The sign-off command gave::

    PASS  lvs          7 of 7 items passed, 609 s
    FAIL  parasitics   0 of 3 items passed, 948 s
            fail SS: 1 of 139701 loaded nets have no or partial parasitics (unrouted or open?): clkbranch_clk_1_57_clk
    PASS  drc          3 of 3 items passed, 1625 s
    PASS  routing      6 of 6 items passed, 2516 s
    SIGNOFF FAIL gacrux_me (not signed off): 26 passed; failed: parasitics; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

So the corrected drawing clears run r16's drc and routing misses, and
every other item passes: setup at SS +6.4 ps (clk; fclk +80.2 ps), hold
at FF +5.0 ps (clk; fclk +7.9 ps, asynchronous +5.1 ps), clock-pin slew
at TT 46.6 ps, static drop 1.14%. Every project check passed on its final
database:

.. code-block:: text

    check_floorplan: pass (46.97% at the floorplan)
    check_vt: 367524 instances, LVT 125098, RVT 215496, SLVT 26930 (7.33%)
    check_rules: clock layers 0 violations
    check_rules: padding 0 violations
    check_rules: reserved tracks 0 violations
    check_clock: clk 19313 sinks (8 macros), insertion 305.1 ps ..., skew 63.6 ps
    check_clock: fclk 1095 sinks (0 macros), insertion 186.4 ps ..., skew 21.2 ps
    scan_shift: pass (24 chains, 20390 flops, 978 cycles)
    xreset: pass (in_ready 1 res_valid 0 rf_req_valid 0 rf_data_ready 1)
    lockstep: pass (8 runs ...)

``make views`` on run r17's final database wrote every view, and the
model check passed at both corners.

Cause of the parasitics miss: clkbranch_clk_1_57_clk is a net with an M6
trunk, and three of its pins each took the same M7 column track (two
tracks, three columns each). Their M7 pieces overlapped, and since
f9c85a5 only the first drew the V6 cut at the trunk, so the other two
ended on M7 inside the first one's piece. Lvs traces shapes and found the
net connected, but the extraction did not join those pieces, and the
net's pins were left apart in its resistor network. ``make
clock-draw-check`` now extracts the drawn nets and traces each one
through its resistors; on f9c85a5's drawing it finds exactly this net::

    clock_draw_check: 0 markers
    clock_draw_check: 160 drawn nets extracted, 1 with pins that the resistors do not join
    clock_draw_check: open after extraction: clkbranch_clk_1_57_clk

Fix (335c6c2): every column takes an M7 track of its own, with both of
its V6 cuts 45 nm clear of the cuts already placed, so no two pieces of a
net overlap on M7.

A first form of the fix, columns on tracks of their own without the cut
test, left clkbranch_clk_1_57_clk unplanned in every pass (its columns'
V6 cuts on neighbouring tracks stood 32 nm apart), and ``make
clock-draw-check`` then passed with 159 of 160 nets drawn, since a net
left to the detailed router has no markers and no drawn pins. The check
now also fails when a net above the last buffer level is not drawn, and
on that first form's planner it does::

    clock_draw_check: 0 markers
    clock_draw_check: 159 of 160 nets above the last buffer level drawn
    clock_draw_check: 159 drawn nets extracted, 0 with pins that the resistors do not join
    Error: clock_draw_check.tcl, 141 clock_draw_check: fail

With 335c6c2's planner on run r17's tree database::

    clock_route: pass 1, 160 nets, 158 planned, 2 failed
    clock_route: pass 2, 160 nets, 160 planned, 0 failed
    clock_draw_check: 0 markers
    clock_draw_check: 160 of 160 nets above the last buffer level drawn
    clock_draw_check: 160 drawn nets extracted, 0 with pins that the resistors do not join
    clock_draw_check: pass

Run r18
-------

Run r18 is the same ``make signoff`` in the same clone, continued at
335c6c2 from run r17's tree database: the global-route stage and all
after it ran again.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - Global route (19.0 min, after its repairs)
     - setup -11.3 ps, hold +10.0 ps, overflow 0; 57 cells moved
   * - Route stage (40.5 min, 26.0 GB)
     - 160 of 160 nets drawn in the second pass; router violations
       51,868, 9,012, 6,579, 148, 11, 0
   * - ECO stage
     - before setup -13.6 ps, hold -0.7 ps; 185 swaps to a faster
       flavour, 33 to a slower one; after setup +6.8 ps, hold +5.0 ps

The sign-off command, with every project check beside it in the same
``make signoff``, gave::

    PASS  lvs          7 of 7 items passed
    PASS  parasitics   3 of 3 items passed, 734 s
    PASS  drc          3 of 3 items passed, 1311 s
    PASS  routing      6 of 6 items passed, 2135 s
    SIGNOFF PASS gacrux_me: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and the final checks::

    check_floorplan: pass (46.97% at the floorplan)
    check_vt: 367524 instances, LVT 125101, RVT 215492, SLVT 26931 (7.33%)
    check_rules: clock layers 0 violations
    check_rules: padding 0 violations
    check_rules: reserved tracks 0 violations
    check_clock: clk insertion 305.1 ps, skew 63.6 ps; fclk insertion 186.5 ps, skew 21.2 ps
    scan_shift: pass (24 chains, 20390 flops, 978 cycles)
    xreset: pass (in_ready 1 res_valid 0 rf_req_valid 0 rf_data_ready 1)
    lockstep: pass (8 runs)

Slack by clock group, from the sign-off run's own reports:

.. list-table::
   :header-rows: 1

   * - Mode func
     - SS
     - TT
     - FF
   * - Setup clk / fclk
     - +6.8 / +80.2 ps
     - +157.8 / +250.6 ps
     - +210.2 / +349.0 ps
   * - Hold clk / fclk / asynchronous
     - +22.1 / +29.1 / +29.3 ps
     - +12.9 / +16.1 / +13.1 ps
     - +5.0 / +7.9 / +5.3 ps

Worst setup path at SS (the refiner's window word into a FIR operand
register, as in every run since r11)::

    Startpoint: u_refine.win_word[13]$_DFF_P_
    Endpoint: u_refine.g_lane[3].u_fir.mcand_q[36]$_DFF_P_
      0.2753 ^ u_refine.win_word[13]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.4085 v place21882/Y (BUFx6f_ASAP7_75t_L)          fanout 55
      1.1260 v _160747_/Y (AO222x2_ASAP7_75t_R)
      1.1324   data arrival time
      1.1391   data required time
      0.0068   slack (MET)

Worst hold path at FF (a write-data register into an SRAM, on the
SRAM's typical-only view, so an estimate)::

    Startpoint: u_wbank.write_data[6]$_DFF_P_
    Endpoint: u_wbank.u_bank3.u_odd.u_ram
      0.2470   data arrival time (through hold32797, BUFx2_ASAP7_75t_R)
      0.2420   data required time (0.0500 library hold time)
      0.0050   slack (MET)

Before and after:

.. list-table::
   :header-rows: 1

   * - Item
     - Run r16
     - Run r17
     - Run r18
   * - Sign-off verdict
     - FAIL (drc, routing)
     - FAIL (parasitics)
     - PASS, 27 checks
   * - Drawing alone, router's checker
     - 3,700 markers
     - 0 markers, one net open after extraction
     - 0 markers, 160 of 160 joined
   * - Setup at SS / hold at FF
     - +5.9 / +2.6 ps
     - +6.4 / +5.0 ps
     - +6.8 / +5.0 ps
   * - Product rules
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0

The layout picture of run r18 is ``layout-final-r18.png``, made by ``make
picture`` on its final database.

The release run of the sign-off command on run r18 also passes (29
checks, ``release-1.0.rst``). Run r18 was not a single ``make signoff``
at one commit: the first part ran at 88041f7 and the rest at 335c6c2,
from the same clone and build folder. The run table's placed area is run
r17's.

Runs r10 and r11: the project's own clock tree
==============================================

Run ``r10`` took the frozen RTL (847c1a2) from a new synthesis through
global routing at commit 304236c, on eight threads. It is the first run
with the synthesis hook of 956d0a2 (131,638 cells) and the reset copy
placement of 62cabe4, and the last with OpenROAD's tree builder. Its
detailed route was stopped in the first iteration, so that run ``r11``
could have the machine. Run ``r11`` took run r10's placement (copied, so
synthesis, floorplan and placement are identical) through the project's
own clock tree stage of 8baa6e3, global routing, detailed routing and
the final stage.

Tree builder
------------

Run r10's placement read -101.6 ps (TNS -7.4 ns) at detailed placement,
on a refiner path from ``u_refine.nx_py[36]`` into a coefficient register,
against -37.3 ps for run r9 before the synthesis hook. The stock tree
then behaved as in run r9: the 291 gates on a tree of their own, the
3,121 free-running registers on another, padded with delay buffers (five
BUFx24 ahead of the register tree, 135 ps), and a three-level tree under
each gate copy of 64 loads. A path to an SRAM clock pin (trial t0,
placement parasitics, SS)::

     2   14.3  113.5   50.3   50.3 ^ clk (in)
     1    4.1   17.7   46.6   96.9 ^ delaybuf_52_clk/Y (BUFx24_ASAP7_75t_L)
     ...                               (four more delay buffers)
     1    2.6   11.3   26.2  231.3 ^ clkbuf_regs_0_clk/Y (BUFx24_ASAP7_75t_L)
     ...                               (six branch levels)
     8   65.1  117.8   62.1  507.6 ^ clkbuf_leaf_7_clk_regs/Y (BUFx8_ASAP7_75t_L)
               144.2   54.9  562.6 ^ u_wbank.u_bank2.u_even.u_ram/clk (fakeram_256x128)

Trials of the builder's settings on run r10's placement, judged at the
tree before repair, did not come near the limits. The insertion and
skew below are from ``make check-clock`` with placement parasitics, whose
clock wires carry the platform's 51 ohm/um; the last column estimates
the clock wires with M6's 11.9 ohm/um, the layer that the nets above the
last buffer level route on.

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree
     - clk insertion / skew (ps)
     - Setup / hold before repair (ps)
     - With M6 clock wires (ps)
   * - t0
     - stock builder, LVT, gates of at most 96 loads (as run r10)
     - 610.5 / 177.6
     - -159.7 / -92.4
     - 562.6 / 150.7
   * - t1
     - t0 with SLVT buffers
     - 557.9 / 174.5
     - -169.2 / -90.0
     - not run
   * - t2
     - t0 with ``-balance_levels``
     - same tree as t0
     -
     -
   * - t3
     - t1 with clusters of 30 within 80 um, buffers 150 um apart
     - 588.8 / 262.8
     - -148.9 / -105.2
     - not run
   * - t4
     - t1 with macro clusters of 30 within 150 um
     - stopped: the builder aborted (signal 6)
     -
     -
   * - t6
     - t1 with gates and clusters of 32
     - 605.9 / 195.9
     - -149.9 / -103.3
     - not run
   * - t7
     - own tree, gates and leaves of 24, fanout 10
     - 519.4 / 208.4
     - -143.0 / -115.3
     - not run
   * - t8
     - t7 with groups within 40 um
     - 435.2 / 148.4
     - -137.9 / -37.4
     - 305.4 / 67.9
   * - t9
     - t8 with fanout 18
     - 480.7 / 186.7
     - -94.8 / -34.7
     - 312.4 / 86.4

Own tree
--------

Trial t7's worst sink sat under a gate copy whose 16 loads were spread
over some 200 um of wire (49.5 fF, 188 ps of slew at the gate), so t8
also bounds each group's span. Trial t8 became the stage of 8baa6e3
(``flow/clock_tree.tcl``): 1,123 gates sized to ``ICGx3_ASAP7_75t_SL``,
220 leaf buffers, branch levels of 128, 16 and 2 buffers, and two root
buffers, five buffer levels in all for ``clk`` and three for ``fclk``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run r10 (stock tree)
     - Run r11 (own tree)
   * - Tree, before repair: setup / hold (ps)
     - -159.7 / -92.4
     - -125.9 / -38.2
   * - Tree, after repair: setup / hold (ps)
     - -70.4 / -21.0
     - -13.0 / +10.0
   * - Hold buffers at the tree stage
     - 13,991
     - 4,907
   * - Global route: overflow
     - 0
     - 0
   * - Global route, before repair: setup / hold (ps)
     - -97.1 / -25.6
     - -60.7 / -1.1
   * - Global route, after repair: setup (ps), TNS, hold (ps)
     - -90.2, -4.20 ns, +9.6
     - -19.1, -0.07 ns, +10.0
   * - Hold buffers at global route
     - 1,109
     - 464

Run r11's global route used 22.56% of the resources (M2 35.8%, M6 14.7%,
M7 2.0%) without overflow, with clock nets on M6 and M7, and the repairs
left no slew or capacitance violation.

Detailed routing and final checks
---------------------------------

Detailed routing on eight threads, with every iteration, ended clean in
56 minutes at a peak of 25.3 GB (run r9, with 16,022 hold buffers: one
violation left after 64 iterations, 48.9 GB)::

    Number of violations = 50833.
    Number of violations = 8722.
    Number of violations = 6374.
    Number of violations = 156.
    Number of violations = 2.
    Number of violations = 2.
    Number of violations = 0.

The final stage streamed the GDS (runs/layout-final-r11.png). The
project's checks on the final database (``make final-checks``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-floorplan``
     - pass, 47.23% starting utilization, 24 chains of 545 to 879 flops
   * - ``check-vt``
     - pass, 22,811 SLVT of 367,937 instances (6.20%)
   * - ``check-rules``
     - fail, 205 clock-layer violations, all pin-access jogs below M6 on
       the 24 nets above the last buffer level; padding 0, reserved
       tracks 0
   * - ``check-clock`` (extracted)
     - pass, clk 289.5 ps and 60.4 ps, fclk 201.6 ps and 34.0 ps
   * - ``scan-shift``
     - pass, 24 chains, 20,420 flops, 979 shift cycles
   * - ``xreset``
     - pass (in_ready 1, res_valid 0, rf_req_valid 0, rf_data_ready 1)
   * - ``lockstep``
     - failed first (no model for the resized gates), then passed all
       eight runs after f931157

::

    check_clock: clk 19343 sinks (8 macros), insertion 289.5 ps at u_refine.acc[1216]$_DFF_P_/CLK, earliest 229.1 ps at u_wbank.u_bank0.odd_data[8]$_DFF_P_/CLK
    check_clock: clk skew 60.4 ps, 94.4 ps from the earliest early arrival (195.1 ps)
    check_clock: fclk 1095 sinks (0 macros), insertion 201.6 ps at u_refill.u_data_fifo.g_entry[7].entry_q[0]$_DFF_P_/CLK, earliest 167.6 ps at u_refill.u_data_fifo.u_rd_sync.stage[1][3]$_DFF_P_/CLK
    check_clock: fclk skew 34.0 ps, 58.4 ps from the earliest early arrival (143.2 ps)
    check_clock: pass (insertion at most 350 ps, skew at most 80 ps, extracted parasitics)

    check_rules: clock layers: net clkroot_clk_centre_clk has 16.332 um on M5 from (80.556, 122.832) to (80.556, 139.164)
    check_rules: clock layers: net clkbranch_clk_2_6_clk has 2.433 um on M4 from (120.876, 172.332) to (123.309, 172.332)
    check_rules: clock layers: net clkbranch_clk_2_1_clk has 0.345 um on M3 from (9.657, 136.860) to (9.657, 137.205)
    check_rules: clock layers 205 violations

The clock-layer count fell from run r9's 3,877, and the own tree has 24
nets above the last buffer level. Most jogs are 0.2 to 0.6 um, just beyond the two M6 pitches that the check
allows around a pin. The whole sign-off run on this database is recorded
in runs/signoff-r11.rst.

Hand-off views
--------------

``make views FLOW_VARIANT=r11`` wrote the GDS, the LEF abstract, the
netlists, the slow-corner SPEF, the SDC of both modes and a Liberty model
for each corner, each corner in a session of its own. The abstract leaves
every reserved track open::

    views_lef: M6 789 reserved tracks from 0.016 um every 0.256 um, open 0.048 um each side
    views_lef: M7 1577 reserved tracks from 0.016 um every 0.256 um, open 0.048 um each side
    check_lef_tracks: pass

Timing ECO trials
-----------------

Two ECO scripts were tried on copies of run r11's routed database, and
neither is kept, so the sign-off misses of run r11 stand.

The first (variant ``r11e``) extracted the parasitics with OpenRCX, read
them at both corners, and started from the sign-off run's figures (setup
-36.96 ps, hold -2.23 ps). With fill cells removed and a new global route,
it repaired slew with a margin of a fifth (154 buffers on 101 nets), setup
(27 threshold-voltage swaps, +5.1 ps) and hold (22 buffers, +5.1 ps), and
unrouted the 296 nets whose pins had changed. Its incremental detailed
route then reported 2,919,619 violations, small markers on M2 and M3 all
over the die, at half of the first pass, after 11 minutes at 31.5 GB, and
was stopped. The cause was not found.

Since setup needed only threshold-voltage swaps, which leave outline,
pins and wires as they are, the second (variant ``r11v``) repeated that
repair alone, without a global route, with every move but the swap
skipped and ``-match_cell_footprint``. repair_timing stopped with a
segmentation fault after finding the 68 endpoints. An ECO stage on the
routed database therefore stays open.

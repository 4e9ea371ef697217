Run r8: the first pass through clock tree and routing
=====================================================

Run ``r8`` took the RTL of commit 8c4ec64 (before the refiner change of
run r6) through the whole flow in a checkout of its own, placed on eight
threads from run r7's floorplan with the scan stitch of 14d6da1. The clock
tree used the hooks of 8c4ec64. Global routing used ``flow/fastroute.tcl``,
``flow/grt_pre.tcl`` and ``flow/global_route.tcl`` of commits 40b66aa,
8914f49 and 5a55a6b, and detailed routing ran on ten threads with
``DETAILED_ROUTE_END_ITERATION=2``, ``SKIP_ANTENNA_REPAIR_POST_DRT=1`` and
``SKIP_INCREMENTAL_REPAIR=1``, to reach a GDS within the time allowed. Every
one of these shortcuts is a reason for a miss below.

Placement and scan
------------------

::

    scan_stitch: 9 synchronizer second stages placed after their first stages
    detailed place report_wns   wns max -71.14
    detailed place report_tns   tns max -21465.94

The 24 chains hold 853 or 854 flops on ``clk`` and 545 or 546 on
``fclk``. The scan shift simulation passed on the netlist of the clock
tree stage (954 cycles, every chain shifted its pattern through with the
expected length and polarity). The crossings and structure checks of
sign-off passed on the same database (``--only crossings,structure,size``
with ``-D final=4_cts``).

Clock tree
----------

::

    cts_post: u_wbank.u_bank2.u_odd.u_ram clock on clknet_leaf_0_clk_regs, 9.7 um from its buffer
    worst slack max -190.01      (after the tree, before repair)
    worst slack min -102.95
    [INFO RSZ-0046] Found 10277 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 10709 hold buffers.
    worst slack max -171.19      (after repair)
    worst slack min -75.24

A trial tree on run r7's placement showed two causes. The first was the
raw-reset paths of the shift mode (-506.8 ps), which the flow's SDC had
left in by freeing ``test_mode``; 8c4ec64 holds it low after the tree. The
second is the tree itself. Each clock gate drives a large group of
registers (up to 2,140 behind one refiner gate) through a tree of its own,
two or three buffer levels deep, and the builder balances the free-running
registers against the deepest gated branch with chains of delay buffers::

    clkbuf_0_clk -> ... -> delaybuf_43 -> delaybuf_42 -> delaybuf_41 -> clkbuf_leaf_1_clk
        -> u_gather.u_gate_word.u_icg -> clkbuf_0_... -> clkbuf_2_2__f_... -> clkbuf_leaf_0_...
    clock arrival at the register 445.5 ps

Register pairs on branches of different depth then differ by 130 ps (the
worst setup path, ``m2_read`` into ``row_top``, -182.7 ps on the trial),
and the hold repair had to add 10,709 buffers, 9,076 of them on scan
paths. The fix is in the RTL and the tree: smaller clock gates, one for
each group of about a hundred registers placed together, so that no gated
branch needs its own multi-level tree.

Global routing
--------------

The first global route held every clock net above the last buffer level to
M6 and M7, as the product rule asks. It overflowed by about 182,000 after
ten iterations, all around the refiner, where the trees of many clock gates
crowd the one horizontal layer that the rule leaves them::

    violation type: Horizontal congestion
        srcs: net:clknet_0_u_refine.g_lane\[2\].g_hslot\[1\].slot_clk ...
        comment: capacity:21 usage:202 overflow:181

40b66aa lets clock nets use M2 to M7, which leaves the clock-layer rule
open. The second route then kept 434 to 454 overflows after 10 iterations
near the inner corner of the L, where the result pins and the refiner
meet, and dropped the double-spacing rule of one clock net at a time,
rerunning all its iterations after each. ``grt_pre.tcl`` now takes the rule
off all 287 clock nets first, and ``global_route.tcl`` keeps the last
overflow for the detailed router, because the stock stage stops on it::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1394900        496380           35.59%             4 /  0 / 69
    M3             1760321        640907           36.41%             0 /  3 / 48
    M4             1399729        403542           28.83%             2 /  0 / 65
    M5             1369057        171725           12.54%             0 /  2 /  8
    M6              832762         93369           11.21%             2 /  0 / 62
    M7              830574         10380            1.25%             0 /  2 /  9
    Total          7587343       1816303           23.94%             8 /  7 / 261
    worst slack max -249.67      (global-route parasitics)
    worst slack min -104.15
    tns max -141973.22

Detailed routing
----------------

A first detailed route with ten iterations on twelve threads needed up to
47.6 GB, more than the machine's 47 GB, and a swap file of 16 GB was added
outside the repository. Its first iteration ended with 39,330 violations
after 18.7 minutes, and the second still had 30,421 at 70%, so it could
not end within the time allowed and was stopped.

The detailed route that stands was made on ten threads with
``DETAILED_ROUTE_END_ITERATION=2`` (iterations 0 to 2)::

    [INFO DRT-0199]   Number of violations = 10382.      (after iteration 1)
    [INFO DRT-0199]   Number of violations = 7991.       (after iteration 2)
    [INFO DRT-0267] cpu time = 09:23:46, elapsed time = 01:02:20, memory = 44081.69 (MB), peak = 47786.59 (MB)
    [INFO ANT-0002] Found 0 net violations.

The stock final report then stopped on the system obstructions
(``ODB-1111``), so ``flow/final_write.tcl`` wrote the final database, DEF
and netlist, and ``do-gds`` streamed the GDS from that DEF.

Checks of the final database
----------------------------

The sign-off command ran in five groups side by side on the final
database, each with its own output folder (``signoff run
signoff/gacrux_me.toml -D variant=r8 --only GROUP``), and the project's
scripts ran beside them::

    PASS  structure    7 of 7 items passed
    PASS  crossings    7 of 7 items passed
    PASS  size         2 of 2 items passed
    equiv: every item passed (compared with scan_en = 0)
    antenna: passed (the kit has no antenna rules)
    placement, grid, macros: every item passed
    check_clock: clk 18793 sinks (8 macros), insertion 588.3 ps at u_wbank.u_bank1.u_even.u_ram/clk, earliest 401.5 ps
    check_clock: clk skew 186.8 ps, 243.9 ps from the earliest early arrival (344.4 ps)
    check_clock: fclk 1095 sinks (0 macros), insertion 401.6 ps, earliest 262.2 ps
    check_clock: fail (clk insertion 588.3 ps over 350 ps, clk skew 186.8 ps over 80 ps, fclk insertion 401.6 ps over 350 ps, fclk skew 139.5 ps over 80 ps)
    check_rules: clock layers 9767 violations
    check_rules: padding 0 violations
    check_rules: reserved tracks 0 violations
    check_vt: 371018 instances, LVT 130427, RVT 218193, SLVT 22398 (6.04%)
    check_floorplan: pass            (24 chains traced on the final database)
    xreset: pass (in_ready 1 res_valid 0 rf_req_valid 0 rf_data_ready 1)   (final netlist)
    scan_shift: pass (24 chains, 19870 flops, 954 cycles)                   (final netlist)
    PASS  gatesim      (24 of 24 items; the pending row was stale)
    PASS  bench, coverage, mutants (RTL of 8c4ec64)
    OPEN  lvs          6 of 7 items passed
            fail shorts: 322 shorts: VDD to VSS to _000143_ to _001265_, _099837_ to res_data[4], ...
    OPEN  rtl          4 of 6 items passed
            fail outputs: 4 of 92 outputs differ from the RTL: res_data[0], res_data[1], res_data[33], res_data[34]
            fail registers: 5119 of 19881 registers' next states differ from the RTL: u_gather.g_column[0].u_column.magnitude[1][0], ...
            note: 455 registers of the RTL have no partner: u_gather.u_best.node_pos[3][14], ...
            note: 257 registers of the final netlist have no partner: u_gather.g_column[0].u_column.magnitude[0][10], ...

The instance count of the SLVT check includes the fill and tap cells.

The LVS shorts, VDD to VSS among them, come from the violations that three
detailed-route iterations left. The rtl check disagrees with gatesim, which
runs every bench run on the same final netlist and passes, and with equiv,
which proves the final netlist equal to the synthesized one. Hundreds of
registers have no partner, first the SAD columns' magnitude registers and
the comparator tree's node positions, so a fault in pairing the flattened
two-dimensional register names is suspected. It has not been diagnosed.

What was not run or did not finish
----------------------------------

The timing group reported these misses before the run was stopped at its time limit::

    fail setup/func/SS: -0.22499 ns (at least 0), u_wbank.ref_straight[2]$_SDFF_PN0_/QN to u_refine.rbuf[257]$_DFF_P_/D; 1951 of 40976 endpoints miss
    fail hold/func/FF: -0.096659 ns (at least 0), scan_in[22] to u_sync_rst.stage[0][0]$_DFF_P_/SI; 2016 of 40956 endpoints miss
    fail removal/func/FF: -0.020886 ns (at least 0), frst_n to u_rst_rf.u_first/RESETN; 4 of 10 endpoints miss
    fail slew/func/SS: 208 pins over; worst place26293/A 0.7479 ns (at most 0.32)

and passed the parasitics and corners checks. The decks group reported 322
LVS shorts and eight DRC rules broken, mostly on M4 near the inner corner
of the L where global routing left its overflow::

    fail rule/M4.AUX.3: 126 of 'M4 may not bend' at (242.17, 86.40) ...
    fail rule/M4.S.2: 107 of 'Min. horizontal spacing between M4 : 40nm' at (236.80, 93.85) ...
    fail rule/M4.S.1: 92 of 'Min. vertical spacing between M4 : 24nm' at (235.89, 89.88) ...

The layout group passed ir (static, with the supplies ideal at the 53 VDD
and 52 VSS pin shapes on M9) besides placement, grid, macros, antenna and
power. The clocks, sdc, constrained, exceptions and routing checks had not
ended when the run was stopped at its time limit, so no whole ``signoff
run`` completed.

``make views VIEWS_ODB=.../r8/6_final.odb`` wrote every hand-off view
(GDS, LEF abstract, both netlists, SPEF, both SDCs and both Liberty
models), and the abstract's read-back check passed.

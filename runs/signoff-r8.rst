First whole sign-off run: run r8
================================

The first whole run of the sign-off command was made on run r8's final
database, in the checkout of run r8 (RTL of commit 8c4ec64, before the
freeze), with the configuration, open items and constraints of commit
7cfc722::

    signoff run signoff/gacrux_me.toml -D variant=r8 -j 6 --record

It judged both modes (func and shift) at SS, TT and FF and ran for about
61 minutes, the routing check the longest (3,658 s). Its last line was::

    SIGNOFF FAIL gacrux_me (not signed off): 19 passed; failed: record;
    open: rtl, routing, drc, lvs, slack, clocks, electrical, goals

The only failed item was the open item for the record itself, which said
that no whole run had completed and so became stale when this run wrote
its figures. Everything else that missed was already listed. That checkout
has no copy of the locked limits beside it, so ``lock`` was not compared
(N/A); the locked limits file itself was the one of this repository.

Results
-------

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - Pass
     - size, placement, structure, design, grid, bench, coverage, equiv,
       power, crossings, macros, parasitics, corners, ir, gatesim,
       constrained, exceptions, sdc, mutants
   * - Open
     - slack, electrical, clocks, routing, drc, lvs, rtl, goals
   * - Not applicable
     - frozen, lock, rebuilt, antenna (the kit has no antenna rules),
       levels, faults

The misses, as the run reported them::

    fail setup/func/SS: -0.22499 ns, u_wbank.ref_straight[2] to u_refine.rbuf[257]; 1951 of 40976 endpoints miss
    fail hold/func/FF: -0.096659 ns, scan_in[22] to u_sync_rst.stage[0][0]/SI; 2016 of 40956 endpoints miss
    fail removal/func/FF: -0.020886 ns, frst_n to u_rst_rf.u_first/RESETN; 4 of 10 endpoints miss
    fail slew/func/SS: 208 pins over; worst place26293/A 0.7479 ns (at most 0.32)
    fail port_skew/func/SS/clk: 0.048061 ns (at most 0.04715); 11 of 356 port registers over
    fail port_skew/func/SS/fclk: 0.12317 ns (at most 0.0625), u_sync_rst.stage[0][0]/CLK
    fail slew/func/TT (clock): 194.79 ps (at most 60); 17 of 19880 pins over
    fail rules/Lef58EolKeepOut/M2: 2169 (routing; 32 of 36 rule items fail)
    fail rule/M4.AUX.3: 126 of 'M4 may not bend' at (242.17, 86.40) (drc; 8 rules)
    fail shorts: 322 shorts: VDD to VSS ... (lvs)
    fail outputs: 4 of 92 outputs differ from the RTL (rtl)
    fail registers: 5119 of 19881 registers' next states differ from the RTL (rtl)
    fail bench_block_cycles: 2048 (at most 1024) (goals)

The shift mode gave the same hold, removal and slew figures. The figures
that the run wrote to ``runs/signoff.csv`` (by ``--record``) were setup slack -0.224992 ns, hold slack -0.096659 ns,
1,291 excepted of 82,172 timed endpoints, power 105.4 mW, wire length
1,060,140 um, cell area 21,125 um2 and 128,932 synthesized cells.

Causes
------

The routing, drc and lvs misses come from detailed routing stopped after
three iterations, with the violations around the inner corner (run record
of run r8). The rtl differences were traced to synthesis: its memory
passes widened the unpacked arrays before they were mapped to flops, so
flops were named after the widened words and paired wrongly (fixed in
956d0a2, for the next synthesis). Setup, hold, port skew and clock slew
follow from the tree, whose gates drove large register groups through
trees of their own.

Whole sign-off run on run r11
=============================

The second whole run of the sign-off command was made on run r11's final
database (frozen RTL 847c1a2, own clock tree of 8baa6e3), from the
repository at commit 3f7723f, with the locked limits beside it::

    signoff run signoff/gacrux_me.toml -D variant=r11 -j 8 --record

It judged both modes (func and shift) at SS, TT and FF and ran for 52
minutes, the routing check the longest (3,154 s). Its last line was::

    SIGNOFF FAIL gacrux_me (not signed off): 19 passed; failed: crossings,
    routing, drc, lvs; open: rtl, slack, clocks, electrical, goals

Results
-------

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - Pass
     - lock, size, design, placement, structure, bench, grid, coverage,
       equiv, macros, power, parasitics, corners, ir, gatesim, exceptions,
       constrained, sdc, mutants
   * - Pass, but an open item had gone stale
     - routing, drc, lvs (each failed only with "nothing fails under the
       pending row", so the rows were removed)
   * - Failed
     - crossings (a configuration fault, fixed and passed again, see below)
   * - Open
     - slack, electrical, clocks, rtl, goals
   * - Not applicable
     - frozen, antenna (the kit has no antenna rules), rebuilt, levels,
       faults, record (figures written, not compared)

The misses, as the run reported them::

    fail setup/func/SS: -0.03696 ns, u_refine.win_word[4]$_DFF_P_/QN to u_refine.g_lane[3].u_fir.mcand_q[0]$_DFF_P_/D; 48 of 43073 endpoints miss, by 0.6033 ns in all
    fail hold/func/FF: -0.003524 ns, rf_data_valid to u_refill.accept_q$_SDFF_PN0_/D; 1 of 43052 endpoints miss
    fail slew/func/SS: 174 pins over; worst u_refill.u_data_fifo.g_entry[3].entry_q[109]$_DFF_P_/SI 0.4177 ns (at most 0.32)
    fail slew/func/TT (clock): 73.933 ps (at most 60), u_refine.acc[745]$_DFF_P_/CLK; 429 of 20430 pins over
    fail registers: 782 of 20759 registers' next states differ from the RTL (rtl)
    fail bench_block_cycles: 2048 (at most 1024) (goals)
    fail synchroniser/u_refill.u_data_fifo.wr_gray: u_refill.u_data_fifo.wr_bin[3], u_refill.u_data_fifo.rd_bin[3], u_refill.u_req_fifo.wr_bin[2], u_refill.u_req_fifo.rd_bin[2]: matches no crossing that an earlier entry has not taken

The shift mode gave the same hold and slew figures. Port skew, insertion
and the other clock items passed. Against run r8's run, setup went from
-225.0 to -37.0 ps and hold from -96.7 to -3.5 ps, and detailed routing
left no violation, so routing, drc and lvs pass. The drc check ran the
deck on 173 of the die's 861 windows (its default draw).

The figures written to ``runs/signoff.csv`` were setup slack -0.03696 ns,
hold slack -0.003524 ns, 1,509 excepted of 86,365 timed endpoints, power
102.1 mW, wire length 1,014,490 um, cell area 20,233 um2 and 131,630
synthesized cells.

Crossings
---------

The FIFO synchroniser entry named, besides the four Gray pointers, the top
bits of the binary counts, which an earlier synthesis had merged with the
Gray pointers' top bits. In run r11's netlist those names matched no
crossing of their own, and a name that matches nothing fails. 936be84
names only the Gray pointers, and the check then passed on the same
database::

    signoff run signoff/gacrux_me.toml --only crossings -D variant=r11 -j 2 --out build/so-crossings-r11
    PASS  crossings    7 of 7 items passed, 97 s

Register comparison
-------------------

The rtl check's outputs, clocks, resets, macros and loops pass. Its
register comparison gives the 40 RTL registers that synthesis replaced by
constants a free start state, so the registers that they feed read as
different (see the open item). ``make lockstep`` ran run r11's final
netlist in lockstep with the RTL under eight bench runs::

    lockstep: pass (8 runs on .../r11/6_final.v, compile 421 s, total 579 s)

===============================================================================
Run r24: release 1.0 with twenty-cut M7-M8 joins, release 1.1 with gate copies
===============================================================================

Run r24 is one ``make signoff NUM_CORES=14 SIGNOFF_JOBS=12
SIGNOFF_ARGS=--record`` in a fresh clone at 63cb401, with the locked
limits beside it, from 01:09 on 2026-12-28. Its build folder held
nothing but a copy of this checkout's synthesis results, which the
flow did not take: it synthesized again. The flow took 108 minutes
(``make stage-times``: detailed route 43.0 minutes at 25.9 GB, global
route 23.9 minutes), and wrote the GDS at 02:57.

63cb401 changes two things against the earlier runs:

* ``flow/pdn.tcl`` joins each M7 strap to each M8 strap with 20 V7 cuts
  (``-max_rows 20``) where pdngen put 21 (f261c0d). pdngen ends every M7
  strap at the edge of the last M8 strap it meets, at the core's south
  edge, and its M8_M7 via gives M7 no enclosure, so the full column left
  the end cut 4 nm above the strap's end against the 11 nm of
  V7.M7.EN.1, on the 195 VSS M7 straps (the first M8 strap from the
  south is VSS's). That is release 1.0 as handed over (run r18) and as
  rebuilt by runs r19 to r23, from the same grid script. The sign-off
  command's DRC reads some windows of a large die and passed those runs.
* ``eco/eco_edit.tcl`` gives the new registers of a crowded gate a copy
  of the gate instead of a leaf buffer below one of its nets (63cb401).

Release 1.0
===========

The sign-off command, from 02:57 to 03:48::

    PASS  drc          3 of 3 items passed, 1808 s
    PASS  clocks       16 of 16 items passed, 2161 s
    PASS  routing      6 of 6 items passed, 3062 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS gacrux_me: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +8.7 ps at SS, hold +4.8 ps at FF (both in the functional mode;
the shift mode gives the same hold), clock-pin slew 48.0 ps at TT, port
skew 27.7 ps, static drop 1.14% (8.01 mV), power 102.0 mW, 129,755
synthesized cells, coverage 99.0% of lines and 96.7% of branches,
mutants 96.7% and 80.0% (control). These are run r21's figures to the
tenth of a picosecond, since the flows differ only in the grid's V7 cuts.

``signoff run signoff/gacrux_me.toml -D variant=base -j 4 --only drc
--seed 60`` on the same GDS: ``PASS drc`` on 173 of the die's 861
windows (the draw that met the first of the 195 places on the earlier
grid).

The project's checks (``make final-checks`` at 63cb401, beside the
sign-off command):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``check-floorplan``
     - pass, 46.97%, 24 chains
   * - ``check-vt``
     - pass, 11,813 SLVT of 138,387 logic cells (8.54%)
   * - ``check-rules``
     - pass: clock layers 0, padding 0, reserved tracks 0
   * - ``check-clock``
     - pass: clk 305.2 ps and 63.6 ps, fclk 186.1 ps and 21.4 ps
   * - ``check-enclosure``
     - pass: no cut of V2 to V8 short of its enclosure on both sides of
       a pair (1,139,217 V2, 361,644 V3, 230,701 V4, 37,718 V5, 34,243
       V6, 158,340 V7, 442,960 V8 cuts; the GDS has no V9)
   * - ``scan-shift``
     - pass, 24 chains, 20,390 flops, 978 cycles
   * - ``xreset``
     - pass
   * - ``lockstep``
     - pass, 8 runs

On the earlier grid (the floorplan's PDN step run again at 63cb401's
parent on this checkout's tapcell database, streamed from DEF with the
platform's layer map) ``check-enclosure`` gives 195 failing V7 cuts, all
at y = 2.380 um, each with gaps of 0, 0, 4 and 11 nm (left, right,
bottom, top); the same step with ``-max_rows 20`` gives none.

Short-edge spacing
==================

``scripts/check_spacing.py`` of 79e4271 (``make check-spacing``, which
63cb401 does not have, so it ran by hand on this GDS) measures the M1
to M3 rules S.2 and S.5 of the design rule manual, which the flow's deck
does not report. It fails:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Rule
     - Pairs closer
     - What they are (from the places read)
   * - M1.S.2 (25 nm)
     - 24,756
     - Cell pin tips facing another shape's side. At the first place the
       router's V1 landing pad runs 1 nm past the end of an ICG's M1 pin,
       which brings the tip to 24 nm from the cell's own M1 side. Each
       cell of the three flavours' GDS files, measured alone, has no
       such pair. Other places listed have edges of 11 nm and 22 nm at
       18 nm (not read one by one).
   * - M1.S.5 (31 nm)
     - 6,468
     - The places listed are edges of 27 nm facing edges of 9 nm at 20
       to 25 nm; the one place read holds an SDFHx1 cell's M1 and a V1
       landing pad
   * - M2.S.2, M2.S.5
     - 0, 0
     -
   * - M3.S.2 (25 nm)
     - 14,471
     - Every place listed is a 34 nm edge at 21 nm from a long one. At
       the place read it is the side of a 90 x 34 nm M3 landing pad of
       the supply grid's M2 to M5 via stack, facing a signal wire on M3;
       the technology LEF, which the router follows, asks 18 nm there
       (its end-of-line rule covers ends under 25 nm)
   * - M3.S.5
     - 0
     -

These stand as a miss of release 1.0 and of release 1.1 (which keeps
release 1.0's grid and cells); ``make signoff`` at HEAD fails on
``check-spacing``. ``signoff/pending`` holds a row with a ``tool:``
reason for the deck's gap.

Release 1.1
===========

The same ``make signoff`` built release 1.1 on run r24's release 1.0
while release 1.0 was judged (``make eco-src eco-flow`` at 8 threads, 74
minutes of stages). The edit gave the four result-queue groups whose gate
nets had room for 3 of their 9 new registers each a copy of their gate
(``ICGx5_ASAP7_75t_SL``, on ``clkbranch_clk_1_94_clk``); the flow's move
phase moved no cell, and each copy's clock stack was clear where it was
legalised. 445 cells added at the edit (39 hold buffers among them), 508
nets to route. The route stopped once with DRT-1231 on
``u_refine.m3_c[9]$_DFF_P_/SI``, as in runs r21 and e4, and routed clean
on its second run; the hold stage added 3 buffers; the threshold-voltage
repair ended at setup +6.9 ps and hold +5.0 ps.

The sign-off command on it, after release 1.0's (its routing item, the
last, took 2,673 s)::

    PASS  clocks       16 of 16 items passed, 1821 s
    PASS  routing      6 of 6 items passed, 2673 s
    PASS  goals        7 of 7 items passed, 0 s
    FAIL  electrical   12 of 13 items passed, 831 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: res_ready
    SIGNOFF FAIL gacrux_me_eco1 (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record

* ``clocks`` passes where run e4 failed: the worst port register at SS
  arrives 27.9 ps before the mean (``u_wbank.u_bank1.odd_data[32]``,
  limit 47.15 ps), and no register of the result queue's head is the
  worst at any corner; clock-pin slew 52.3 ps at TT
  (``u_refine.e_count[1]``).
* Goals: 448 cells added, 9 removed, 8 resized, 0 moved, 760 nets
  rerouted (bounds 600, 9, 100, 0, 1,000); frozen pins, pin order, outline
  and placement pass.
* Setup +6.9 ps at SS, hold +5.0 ps at FF, static drop 1.14% (8.01 mV),
  power 102.1 mW; coverage 99.0% of lines and 96.9% of branches, mutants
  96.7% and 80.0%.
* ``electrical`` fails on ``port_buffers``: a NOR2 of the patch reads
  ``res_ready`` on the port's own net, beside the buffer that release
  1.0's flow put there. ad2454b makes the edit read an input port behind
  its buffer; run r25 built release 1.1 again with it and passed
  (``runs/run-r25.rst``).

The project's checks (``make eco-final-checks`` at 63cb401) all pass:
46.97% at the floorplan; 11,869 SLVT of 138,826 logic cells (8.55%);
product rules 0, 0, 0; clk 309.5 ps and 67.9 ps, fclk 186.1 ps and 21.4
ps; check-enclosure with no failing cut; scan shift 24 chains, 20,471
flops, 1,004 cycles; xreset; lockstep 8 runs on the patched RTL.
``check_spacing.py`` of 79e4271 on its GDS: 24,819 pairs on M1.S.2, 6,481
on M1.S.5 and 14,515 on M3.S.2, none on M2.

``runs/signoff.csv`` holds both sign-off runs' figures (``--record``).

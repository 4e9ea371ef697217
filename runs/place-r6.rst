Placed run r6: the refiner's carry chains shortened
====================================================

Run ``r6`` took the refiner change of commit 847c1a2, on the flow of commit
c56d8f4, through ``make synth floorplan place FLOW_VARIANT=r6`` on four
threads. It is compared with run ``r5``, which placed the same RTL without
that change (commit 2d5e854, with the intake register and the 24 scan
chains).

::

    detailed place report_wns   wns max -41.93
    detailed place report_tns   tns max -2221.84
    place_report: clk slow WNS -41.9 ps TNS -2221.8 ps over 175 endpoints
    place_report: fclk slow WNS 0.0 ps TNS 0.0 ps over 0 endpoints
    check_vt: 136321 instances, LVT 37187, RVT 92445, SLVT 6689 (4.91%)

Cause
-----

Run r5 ended at clk WNS -72.1 ps, with 81 endpoints below the placed target
of -47 ps. All but two of its worst groups lay in the refiner, and most of
them ended in a wide carry-propagate add that synthesis had mapped close to
the whole period:

* The lane resolved its 16-bit horizontal sum after three levels of 4:2
  compressors and drove the result to eight slot registers (``prod`` into
  ``hrow_q``, -72.1 ps).
* The accumulate added the tap product into a 23-bit row in one carry
  chain. The path from the product registers alone was at -50.0 ps, so the
  read select (``m2_read``, -53.1 ps) was not the cause.
* The row pick drove a 64-bit six-way select from one flop per row before
  the clip and subtract (``m3_pick`` into ``m4_ad``, -65.2 ps).
* The row sum of eight differences ended in an 11-bit add, placed far from
  its register (``m4_ad`` into ``m5_sad``, -70.3 ps).
* The filter set and the vertical step count each drove all four tap
  tables from one register (``e_fset`` -68.2 ps, ``vc`` -48.2 ps).

The stages after these had slack to spare: 528 ps from ``hrow_q`` into the
lane operands, 701 ps from ``m2_n`` into the row pick and 63 ps from
``row_top`` into the differences.

Fix
---

Each lane now adds its horizontal sum one nibble at a time and stores the
three nibble carries beside it (``hrow_cy``). The carries are added in when
the vertical pass reads the row. The accumulate is split at bit 11, and the
carry out of the lower part is stored with the row (``acc_cy``) and enters
the upper part with the next tap. The last tap stores the top 12 bits with
that carry still owed (``row_cy``). The clip takes the owed carry into the
subtract as a borrow and picks the clipped cases after it, which a
two-million-case comparison with the resolved clip confirmed. The picked
block row is registered in each lane (``m3_row``) in the stage that had the
pick. The row sum is kept as a sum and carry pair (``m5_sum``,
``m5_carry``), with the sign bits in the free carry bits, and the cost add
resolves it with the candidate decoded one-hot a stage ahead. Each lane has
its own copy of the filter set and a one-hot copy of the step count.

No stage was added. In all twelve testbench runs, a monitor saw every entry
taken and every result written in the same cycle and with the same value as
before the change, so the result latency and the refinement cycles are
unchanged.

Results
-------

=====================================  ============  ============
Figure                                 Run r5        Run r6
=====================================  ============  ============
clk WNS (ps)                           -72.1         -41.9
clk TNS (ns)                           -21.3         -2.2
Failing clk endpoints                  882           175
Endpoints below -47 ps                 81            0
Design area after placement (um2)      30,725        30,792
Refiner flops                          8,668         9,218
Overflow (3 iterations)                181           25
=====================================  ============  ============

==========================================  ==========  ==========
Group (worst slack, ps)                     Run r5      Run r6
==========================================  ==========  ==========
``prod`` -> ``hrow_q``, ``hrow_cy``         -72.1       -30.1
``m4_ad`` -> ``m5_sad`` (``m5_sum``)        -70.3       met
``e_fset`` -> ``coef_q``                    -68.2       met
``m3_pick`` -> ``m4_ad`` (``m3_row``)       -65.2       met
``u_wbank.ref_straight`` -> ``rbuf``        -61.6       met
``u_rst_core`` -> ``u_refill``              -53.9       met
``m2_read`` -> ``acc``, ``row_top``         -53.1       -4.2
``vc`` -> ``coef_q`` (``lane_vc``)          -48.2       -29.4
==========================================  ==========  ==========

The refiner gained 550 flops (about 200 um2 with scan), but its shorter
carry chains took less logic and buffering, so the placed design area grew
by 67 um2, or 0.2%. The worst groups of run r6 are::

    u_refine.sx_lo_q            -> u_refine.m_lo            -41.9 ps  (3)
    u_refine.e_sy               -> u_refine.act_d           -33.0 ps  (1)
    u_refine.e_sy               -> u_refine.my_lo           -30.4 ps  (5)
    u_refine.g_lane.u_fir.prod  -> u_refine.hrow_cy         -30.1 ps  (16)
    u_refine.lane_vc            -> u_refine.g_lane.u_fir.coef_q  -29.4 ps  (59)
    u_gather.u_scale.next_sx    -> u_gather.u_scale.span_sx -27.9 ps  (3)
    u_refine.g_lane.u_fir.prod  -> u_refine.hrow_q          -22.6 ps  (24)

Every path now meets the placed target. The worst group is the intake
multiplier, which this change did not touch. The lane sum still spends
about 600 ps in its compressor tree, and the step-count select reaches the
tap table over a long wire, so both keep about 17 ps of margin.

Not checked
-----------

No clock tree, routing, IR drop or hold analysis was run on r6. The
mutant check passed (27 of 30, and 16 of 20 in control logic), but two of
its survivors are in the new accumulate: a stuck bit of a product row and
an inverted low accumulator bit. Both change only bits below the rounding
point, which the testbench cases never carry into a prediction. The r5
synthesis reports in the build folder were rewritten by a later synthesis
of that variant, so the r5 area is read from its placed database.

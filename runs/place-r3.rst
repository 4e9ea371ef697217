Placed run r3: the refiner pipelined for placed timing
======================================================

Run ``r3`` took commit 825b81f through ``make synth floorplan place
FLOW_VARIANT=r3`` on eight threads. Against run r1 it has the refiner's
long paths pipelined (commits b25af21 to 90999a1: operand selects and lane
shifts registered a cycle ahead, the horizontal sum added up in the lane
before it is stored, the accumulator read select decoded per column, the row
sums registered before the cost add, a multiplier of its own for y) and a
reset synchronizer for each port group's handshake mask (697d50a).

::

    place_report: clk slow WNS -73.4 ps TNS -10297.6 ps over 507 endpoints
    place_report: fclk slow WNS 0.0 ps TNS 0.0 ps over 0 endpoints
    check_vt: 137478 instances, LVT 39031, RVT 90477, SLVT 7970 (5.80%)
    check_floorplan: utilization 47.19% (30004 of 63583 um2) at the floorplan

==========================  ============  ============
Figure                      Run r1        Run r3
==========================  ============  ============
clk WNS (ps)                -250.3        -73.4
clk TNS (ns)                -145.0        -10.3
Failing clk endpoints       1,646         507
Synthesized cells           128,379       129,243
Overflow (3 iterations)     8,886         7,682
SLVT share                  6.65%         5.80%
==========================  ============  ============

The remaining groups, worst first::

    u_sched.job_head_ptr       -> u_refine.m_lo, m_hi        -73.4 ps  (20)
    u_refine.g_lane.u_fir.prod -> u_refine.hrow_q            -56.2 ps  (144)
    u_refine.m3_pick           -> u_refine.m4_ad             -53.9 ps  (21)
    u_refine.m2_read           -> u_refine.acc, row_top      -47.3 ps  (192)
    u_refine.vc                -> u_fir.coef_q               -45.7 ps  (41)

The first group is the scheduler's entry select feeding the refiner's x
product in the cycle an entry is taken. Commit 8f37aab takes an entry only
after it has been offered for a cycle, so that the product starts from
registered operands; the refiner is idle in that cycle at N_COL = 8, so the
block interval stays at 2,048 cycles. The second group is the new add in the
lane, which the pipelining moved there. The placed target (every path no
worse than 5% of the period, -47 ps) is not met by this run.

The layout picture is ``layout-place-r3.png``. Congestion is unchanged in
kind: the overflow lies on M4 (5,756) and M6 (1,626) over the macro row.
No clock tree, routing or IR drop were run.

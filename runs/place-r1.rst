Placed run r1: first full-size placement on the L-shaped floorplan
==================================================================

Run ``r1`` took the RTL at N_COL = 8 (commit 39f0c71 with the refiner
area work up to 3237388) through ``make synth floorplan place
FLOW_VARIANT=r1`` on six threads, then ``make place-report``,
``make check-floorplan ci-checks`` and ``make early`` on the same database.
Timing is at the slow corner with the functional constraints, estimated
placement parasitics and ideal clocks.

Floorplan
---------

The outline script sized the L from the synthesized area: the die is
400.9 x 200.9 um with the inner corner at (240.6, 110.7), and the
floorplan check reads 47.20% utilization (29,969 of 63,498 um2). The eight
SRAMs stand flush with the south edge as four facing pairs with 25.3 um
channels, and every pin is on its side in its order::

    check_floorplan: utilization 47.20% (29969 of 63498 um2) at the floorplan
    check_floorplan: reference 0 pair at x 2.160 to 60.912 um, channel 25.312 um
    check_floorplan: 19861 scan flops, 4 reset synchronizer flops
    check_floorplan: pass
    ci_checks: pass   (func and shift)

The early sign-off run on ``3_3_place_gp.odb`` passes lock, placement (taps),
constrained, exceptions and sdc. Its first attempt failed sdc because the
configuration named no port drivers, loads or shift-mode budgets; those
entries were added to ``signoff/gacrux_me.toml``.

Timing
------

::

    place_report: clk slow WNS -250.3 ps TNS -144976.8 ps over 1646 endpoints
    place_report: fclk slow WNS 0.0 ps TNS 0.0 ps over 0 endpoints

Of the 1,646 failing endpoints, 1,633 are in the refiner. The worst group
starts at the operand-select register ``u_refine.op_hg0`` (fanout 28) and
ends at the lane operand registers ``g_lane[*].u_fir.mcand_q``, through 27
levels: a carry-save horizontal row is resolved (XOR), fanned out to 48 loads
and then selected. The other refiner groups are the accumulator read
(``m2_read`` to ``acc``, -159 ps), the coefficient select (-150 ps) and the
intake arithmetic (-123 ps). Outside the refiner, the worst path was
``u_rst_core.u_second/QN`` to ``in_ready`` (-53 ps), the handshake mask taken
from the end of the core reset tree, and the search engine's scaler
(``step_sx`` to ``chain``, -33 ps).

Fixes that followed: each port group got a reset synchronizer of its own for
the handshake mask (commit 697d50a), and the refiner's operand, accumulator
and intake paths were pipelined (see the run table for the placed result).

Congestion
----------

A three-iteration global route at placement (``place-report``)::

    Layer   Resource  Demand  Usage   Overflow
    M2      1395245   386180  27.68%     474
    M4      1399729   256530  18.33%    6086
    M6       832762   157630  18.93%    2325
    Total   7587688  1468102  19.35%    8886

The overflow is horizontal, at the macro row around pairs 1 and 2: the bank
read buses cross the row sideways, and over the macros only M6 runs
horizontally, with one track in four reserved. Nothing was changed for it in
this run. Keeping the read registers in the channels and soft blockages that
keep the refiner and gather logic above the row are the next steps.

What was not checked
--------------------

No clock tree, routing, parasitic extraction, IR drop or DRC were run. The
SRAM timing rests on a typical-only model with a 10% derate, so paths through
it are estimates. Scan chains are not stitched.

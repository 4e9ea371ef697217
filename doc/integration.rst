=====================
Gacrux-ME integration
=====================

Gacrux-ME is one of the four motion estimation engines of the encoder. It
takes 16x16 luma blocks and configuration packets from the scheduler on a
128-bit stream, refills its reference windows from the fabric on ``fclk``, and
sends one 64-bit result for each block and reference to the
mode-decision block, which sits in the notch of its L-shaped outline. You
receive it as one flat hardened block, ``gacrux_me``, in ASAP7, with eight
``fakeram_256x128`` SRAMs inside. A block of four 1:1 references takes
2,048 cycles (run r18). At that rate four engines carry one 4K60 stream
at four references (design specification, Block interval).

Release 1.0 of the block passes the sign-off command, and the three
product rules and every other target that the project's own checks
measure are met (run r24), but its layout breaks two spacing rules of the
kit's design rule manual that the sign-off's DRC deck does not check, and
the release 1.0 database first handed over (run r18) has a fault in its
supply grid that the flow no longer makes. Both are given at the end,
with what else the sign-off leaves out. The port protocols, packets and reset
behaviour are defined in the interface specification. This guide gives
what you need to place, connect, power and time the block.

Outline
=======

The block is a 2:1 rectangle less its north-east corner, which is 40% of
the width and 45% of the height. The pin sides below are named for the
block as drawn (R0), with the notch to the north-east. The width is fixed
at 403.488 um in ``flow/config.mk``, and ``flow/outline.tcl`` derives the
rest. It rounds vertical edges up to 0.432 um, a multiple of the 0.054 um
site and the 0.048 um M5 pitch, and horizontal edges up to 0.54 um, which
is two rows. The core lies 2.16 um inside each die edge, the notch edges
included.

.. list-table::
   :header-rows: 1

   * - Vertex
     - Die x, y (um)
     - Core x, y (um)
   * - South-west corner
     - 0, 0
     - 2.160, 2.160
   * - South-east corner
     - 403.488, 0
     - 401.328, 2.160
   * - East end of the notch's south edge
     - 403.488, 111.240
     - 401.328, 109.080
   * - Inner corner
     - 242.352, 111.240
     - 240.192, 109.080
   * - North end of the notch's west edge
     - 242.352, 201.960
     - 240.192, 199.800
   * - North-west corner
     - 0, 201.960
     - 2.160, 199.800

The bounding box is 403.488 x 201.960 um (81,488.4 um2), and the L
covers 66,870.2 um2. The notch is 161.136 x 90.720 um. The L-shaped core
is 64,273.3 um2, and the cells and macros filled 46.97% of it at the
floorplan (run r18).

The eight SRAMs stand in one row along the south core edge of the west
part, from x = 2.16 um to 208.496 um and 84 um high. They form four
mirrored pairs with an 18.144 um channel inside each pair.

Pins
====

Each signal pin is one rectangle on M4 or M5, centred 0.12 um inside the
die edge on the 0.048 um track grid that starts at 0.012 um. Pins on edges
that face west or east are on M4 (0.24 x 0.024 um), and pins on edges that
face north or south are on M5 (0.024 x 0.24 um). No signal pin is on M6 or
above. ``flow/pins.tcl`` spreads each group over its span at a pitch of
0.048 x floor(span / (pins + 1) / 0.048) um, capped at 1.92 um except for
the test pins, and starts one pitch from the start of the span. Pin *n* of
a group stands at the first centre plus *n* pitches.

.. list-table::
   :header-rows: 1
   :widths: 12 34 16 6 10 14 8

   * - Interface
     - Pins, in order
     - Edge
     - Layer
     - Order runs
     - Centres (um)
     - Pitch (um)
   * - Input stream
     - ``in_data[0]`` to ``in_data[127]``, ``in_valid``, ``in_ready``,
       ``rst_n``
     - West, x = 0
     - M4
     - South to north
     - y = 88.956 to 195.036
     - 0.816
   * - Refill
     - ``rf_data[0]`` to ``rf_data[127]``, ``rf_data_valid``,
       ``rf_data_ready``, ``fclk``, ``frst_n``, ``rf_req_valid``,
       ``rf_req_ready``, ``rf_req_addr[0]`` to ``rf_req_addr[23]``
     - South of the east arm, y = 0
     - M5
     - West to east
     - x = 243.324 to 394.044
     - 0.960
   * - Results, upper half
     - ``clk``, ``res_data[32]`` to ``res_data[63]``
     - Notch, west inner edge, x = 242.352
     - M4
     - South to north
     - y = 113.148 to 174.588
     - 1.920
   * - Results, lower half
     - ``res_valid``, ``res_ready``, ``res_data[0]`` to ``res_data[31]``
     - Notch, south inner edge, y = 111.240
     - M5
     - West to east
     - x = 244.284 to 307.644
     - 1.920
   * - Test
     - ``scan_en``, ``test_mode``, then ``scan_in[n]`` and ``scan_out[n]``
       for *n* from 0 to 23
     - North of the west arm, y = 201.960
     - M5
     - West to east
     - x = 6.828 to 234.972
     - 4.656
   * - Supply
     - ``VDD``, ``VSS``
     - Over the whole L
     - M9
     -
     - See `Power`_
     -

The input stream starts above the soft placement blockage over the SRAM
row (88.16 um), beside the unpacker. The floorplan check
(``make check-floorplan``) holds each pin to its side and the notch pins
to their order.

Pin order at the notch
----------------------

The mode-decision block reads the result pins on its west and south edges,
starting from its south-west corner, which is the inner corner of the L.
Distances are measured along each edge from that corner.

.. list-table::
   :header-rows: 1

   * - Neighbour's edge
     - Distance from its south-west corner (um)
     - Pin
   * - West edge, read northward
     - 1.908
     - ``clk``
   * -
     - 3.828 + 1.92 *k*, for *k* from 0 to 31
     - ``res_data[32 + k]``
   * - South edge, read eastward
     - 1.932
     - ``res_valid``
   * -
     - 3.852
     - ``res_ready``
   * -
     - 5.772 + 1.92 *k*, for *k* from 0 to 31
     - ``res_data[k]``

``clk`` is the pin nearest the inner corner. The farthest are
``res_data[63]`` at 63.348 um and ``res_data[31]`` at 65.292 um.

Candidate count
---------------

From release 1.1, bits 24:16 of every result carry ``count``, the number
of integer candidates that took part in the search (interface
specification, Results). A window placed by the origin rule gives 256. A
window that cuts off part of the range gives fewer, and you can use the
count to see how much of the range a result was chosen from.

The two cases below are block 7 of the test case ``counts``, at bx = 14
and by = 7 (x0 = 224, y0 = 112). The counts were computed by the Python
reference model when ``make eco-src`` wrote the case, and the bench
compares them with the RTL in both of its ``counts`` runs.

.. list-table::
   :header-rows: 1

   * - Reference
     - Ratio
     - ``org_col``, ``org_row``
     - ``dx``
     - ``dy``
     - ``count``
   * - 0
     - 1:1
     - 14, 88
     - 3 to 15
     - -4 to 3
     - 104
   * - 2
     - 2:1
     - 24, 217
     - -16 to 14
     - -2 to 3
     - 186

At 1:1 the origin rule allows ``org_col`` from 9 to 12 for this block.
The window of reference 0 starts two words further right, at column 224.
A candidate's footprint starts at column x0 + ``dx`` - 3, so only ``dx``
from 3 up takes part, which leaves 13 columns in each of the 8 rows.

At 2:1 a candidate reads columns 2 x0 + 2 ``dx`` - 3 to
2 x0 + 2 ``dx`` + 34, and rows in the same way. The rule needs
``org_col`` = 25. The window of reference 2 starts one word to the left,
so it ends at column 511 and holds ``dx`` up to 14. It starts at row 217,
which holds ``dy`` from -2. That leaves 31 columns in each of 6 rows.

Clocks
======

The two clocks are asynchronous to each other, and the block has no
generated or divided clock. The only paths between them are the Gray-coded
pointers of the two refill FIFOs, the FIFO words that they qualify, and the
reset copies. The pointers and the reset copies each pass a two-flop
synchronizer. You can therefore feed ``clk`` and ``fclk`` from
unrelated sources.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin centre (um)
     - ``func``
     - ``shift``
     - Uncertainty, setup and hold
     - Insertion and skew at SS
   * - ``clk``
     - 242.232, 113.148 (M4)
     - 0.943 ns (1.06 GHz)
     - 5.0 ns
     - 28 ps and 8 ps
     - 305.1 ps and 63.6 ps (run r23)
   * - ``fclk``
     - 368.124, 0.120 (M5)
     - 1.25 ns (800 MHz)
     - 5.0 ns
     - 38 ps and 8 ps
     - 186.5 ps and 21.2 ps (run r23)

The limits are 350 ps of insertion delay and 80 ps of skew.
``make check-clock`` measures both at SS on the final database, extracted
with the platform's cut resistances, from the clock pin to the clock pins
of the registers and SRAMs. The cuts add 12.5 ps to the insertion delay
of ``clk`` (run r23).

Each clock pin drives one ``BUFx24_ASAP7_75t_SL`` root buffer placed beside
the pin, and the project's tree stage builds the rest (design
specification, Clocks). The constraints of both modes drive all inputs,
the clock pins included, from the Y pin of a ``BUFx2_ASAP7_75t_R``, and
the sign-off configuration uses the same driver. The insertion delays above
were measured with that driver. Drive ``clk`` and ``fclk`` from a buffer at
least as strong as ``BUFx2_ASAP7_75t_R`` over a short wire. A slower edge
at the root buffer adds to the insertion delay and to the clock slew, whose worst
clock pin reads 46.6 ps at TT against 60 ps (run r18).

Resets
======

``rst_n`` resets the core domain (``clk``) and ``frst_n`` the fabric domain
(``fclk``). Both are asynchronous and active low, and you can assert and
release them at any time. Both clocks must run while either reset is
asserted. Each reset must stay low for at least 8 cycles of ``clk`` and 8
of ``fclk``, whichever is longer, which is 10 ns in ``func`` and 40 ns in
``shift`` (interface specification, Minimum reset length).

A reset asserts at once in its own domain and is released 2 or 3 cycles of
that domain's clock after the input rises. The handshake outputs of a
domain are held low from the fall of its reset input to that release. No
port therefore accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Core ports (``in_``, ``res_``)
     - Fabric ports (``rf_``)
   * - ``rst_n`` alone
     - ``in_ready`` and ``res_valid`` fall with ``rst_n``, and a result on
       the port is withdrawn. Blocks, results and window contents are
       dropped, and all references become unconfigured. ``in_ready`` rises
       after the third or fourth ``clk`` edge after ``rst_n`` rises, and the
       next beat is decoded as the first beat of a packet.
     - The fabric side keeps running. A request on the port stays there
       until it is accepted, and requests written before the reset can
       follow for 2 or 3 ``fclk`` edges. The block then takes and drops the
       words still owed, with ``rf_data_ready`` high, and loads no new
       request. A new request appears 5 or 6 ``fclk`` cycles after
       ``rst_n`` rises at the earliest.
   * - ``frst_n`` alone
     - Unaffected. Results are the same as without the reset, only later,
       because the interrupted window move is requested again.
     - ``rf_req_valid`` and ``rf_data_ready`` fall with ``frst_n``.
       ``rf_data_ready`` rises at the sixth or seventh ``fclk`` edge after
       ``frst_n`` rises, and ``rf_req_valid`` can rise at the same edge
       (probe simulation p28). A word offered in the
       first ``fclk`` cycle after the reset is not taken.
   * - Both
     - As for ``rst_n`` alone
     - As for ``frst_n`` alone, with nothing to discard

The block relies on three rules of the parent. On ``rst_n`` alone the
fabric keeps running and returns each word it owes. On ``frst_n`` the
fabric drops its outstanding requests. After a core reset the scheduler
starts with the first beat of a packet. The interface specification
(Requests after a reset) gives the request order that follows a fabric
reset.

In ``shift``, ``test_mode`` replaces the synchronized resets with the raw
inputs. Hold ``rst_n`` and ``frst_n`` high while the chains shift.

Port budgets
============

A budget is the part of the clock period that the path outside the block
may use. It counts from the mean arrival of the port's clock at the
block's registers, which cancels the block's insertion delay. The minimum
delay outside is 0 ps on all ports. ``constraints/func.sdc`` states the
functional mode and ``constraints/shift.sdc`` the scan shift mode, which
keeps the functional budgets on the functional ports.

.. list-table::
   :header-rows: 1
   :widths: 36 8 10 23 23

   * - Ports
     - Dir
     - Clock
     - ``func``
     - ``shift``
   * - ``in_data``, ``in_valid``
     - in
     - ``clk``
     - 470 ps
     - 470 ps
   * - ``in_ready``
     - out
     - ``clk``
     - 470 ps
     - 470 ps
   * - ``res_data``, ``res_valid``
     - out
     - ``clk``
     - 330 ps
     - 330 ps
   * - ``res_ready``
     - in
     - ``clk``
     - 330 ps
     - 330 ps
   * - ``rf_data``, ``rf_data_valid``, ``rf_req_ready``
     - in
     - ``fclk``
     - 560 ps
     - 560 ps
   * - ``rf_req_addr``, ``rf_req_valid``, ``rf_data_ready``
     - out
     - ``fclk``
     - 560 ps
     - 560 ps
   * - ``scan_in[21:0]``, ``scan_out[21:0]``
     - in, out
     - ``clk``
     - 377 ps
     - 2,000 ps
   * - ``scan_in[23:22]``, ``scan_out[23:22]``
     - in, out
     - ``fclk``
     - 500 ps
     - 2,000 ps
   * - ``rst_n``, ``frst_n``
     - in
     - Asynchronous
     - 0 ps input delay, pin to synchronizers at most 943 ps
     - 0 ps input delay, at most 5,000 ps
   * - ``scan_en``, ``test_mode``
     - in
     - Static
     - Held at 0
     - Held at 1

Both modes derate cells and nets by 5% for on-chip variation, and the
SRAM's arcs by 10% each way in place of slow and fast views. They assume a
``BUFx2_ASAP7_75t_R`` driving each input and a 4 fF load on each output,
which is one such buffer input and about 20 um of M4 or M5. Put a buffer
next to each pin to stay within those assumptions.

Each input goes straight into a flop and each output comes straight from
one, apart from one AND gate on each handshake output. Because both limits
of a budget count from the block's mean clock arrival, clock your
neighbours' port registers close to that arrival. The Liberty models carry
the block's insertion delay in their arcs, and timing the top with them
shows any offset.

The block's slack in the sign-off run, with extracted parasitics and 5%
on-chip variation, is given below. These figures are estimates, because
the SRAM read and write paths are timed on the SRAM's typical-only view.

.. list-table::
   :header-rows: 1

   * - Mode ``func``, both clocks
     - SS
     - TT
     - FF
   * - Setup
     - +6.8 ps
     - +157.8 ps
     - +210.2 ps
   * - Hold
     - +22.1 ps
     - +12.9 ps
     - +5.0 ps

The figures are from run r18, and ``clk`` sets each of them. Alone,
``fclk`` has +80.2 ps of setup slack at SS and +7.9 ps of hold slack at
FF.

Scan chains
===========

Scan is full. All flops are on a chain except the two flops of each reset
synchronizer. Bit *n* of ``scan_in`` and ``scan_out`` is chain *n*, and a
``BUFx2_ASAP7_75t_R`` stands at each scan pin. On the north edge
``scan_in[n]`` is centred at x = 16.140 + 9.312 *n* um and ``scan_out[n]``
at x = 20.796 + 9.312 *n* um.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Ports
   * - 0 to 21
     - ``clk``
     - ``scan_in[21:0]``, ``scan_out[21:0]``
   * - 22 and 23
     - ``fclk``
     - ``scan_in[23:22]``, ``scan_out[23:22]``

The 24 chains hold 545 to 878 flops (run r18), against a limit of 1,000.
The flops of each domain are cut into vertical strips of equal count, one
for each chain from west to east. A chain runs south through the west half
of its strip and back north through the east half, which brings both of
its ends to the north end of the strip. Strips in the east arm end at the
notch's south edge, up to about 480 um of wire from their pins, which the
scan budgets cover. ASAP7's scan flop (``SDFHx1``) has only an
inverted output, and a chain of *n* flops delivers its input inverted *n*
times. The stitch step writes the clock, length and first and last flop of
each chain to ``scan_chains.rpt`` in the flow's reports. The netlist gives
the complete order.

.. list-table::
   :header-rows: 1

   * - Setting
     - ``shift``
     - ``func``
   * - ``scan_en``
     - 1. The flops take their scan inputs and the clock gates pass their
       clocks.
     - 0
   * - ``test_mode``
     - 1. The raw reset inputs replace the synchronized resets.
     - 0
   * - ``clk`` and ``fclk``
     - 5.0 ns (200 MHz) each, asynchronous
     - See `Clocks`_
   * - ``rst_n`` and ``frst_n``
     - Held high
     - Functional
   * - Scan pins
     - 2,000 ps outside the block each way
     - ``scan_in`` is not selected and ``scan_out`` is not used

The scan shift simulation drives and samples each chain at the falling
edge of its clock, and it shifted through all 24 chains in 978 cycles (run
r18). Note that the RTL ties ``scan_out`` low, because the chains are
stitched after placement. Only the netlists carry the chains.

Power
=====

The supply nets are ``VDD`` and ``VSS``, and the block's supply pins are
its M9 straps. They run north to south over the whole L, 1.6 um wide with
1.4 um between ``VDD`` and ``VSS``. A pair repeats every 6 um over the west
part, which holds the SRAM row, and every 12 um over the east arm. Wide M8
straps run east to west under them, a pair every 6 um over the SRAM row
and every 12 um above it. Connect your bumps or your grid to the M9 pins
only.

Static drop must stay within 3% per rail (21 mV at the typical 0.7 V), with
each SRAM at 5 mW. The block is one level, and the design specification
(Power grid) gives it the whole 3%, measured from the bumps. Nothing is
left for a drop between the bumps and the block, and your bumps must
therefore land on its M9 straps.

The specification models the bumps at a 50 um pitch with 16 um square
pads, ``VDD`` and ``VSS`` in a checkerboard aligned with the block's
south-west corner, and pad centres at 25 + 50 *k* um in x and y. Over this
outline that gives 32 sites, 6 of them in the notch, which leaves 26 pads
on the block, 13 of each net. Eight of them lie over the SRAM row. Each M9
strap of a pad's net under the pad is fed at four points 4 um apart.

The sign-off ``ir`` check, fed at those 116 ``VDD`` and 120 ``VSS``
points (``signoff/gacrux_me.sources.toml``, written by ``make
power-sources``), read a worst drop of 1.14% (7.96 mV) against 3% (run
r18). This is an estimate, because the SRAMs enter at 5 mW each on their
typical-only model. The block draws 102.01 mW at typical in the workload
run of the sign-off power check (run r18), also an estimate for the same
reason.

Reserved tracks and clock layers
================================

M6 runs east to west and M7 north to south, both with tracks every
0.064 um from 0.016 um. One track in four, with centre lines at
0.016 + 0.256 *k* um from the block's origin, is kept free over the whole
L, the SRAMs included, for your routes. That is 789 tracks on M6 (y from
0.016 to 201.744 um) and 1,577 on M7 (x from 0.016 to 403.472 um). Tracks
that reach the notch stop at its edge. Inside the block each reserved track
carries a routing blockage one 0.032 um wire wide, and the product-rule
check found no shape of the block on any of them (run r18). Route on them
at 0.032 um along the centre line, and place the block so that these lines
fall on your M6 and M7 tracks.

Clock nets above the last buffer level must be routed on M6 and M7 only.
The last buffer level is the clock gates and buffers that drive register,
latch and SRAM clock pins. Your nets into ``clk`` and ``fclk`` lie above
that level. Route them on M6 and M7 and reach the M4 or M5 pin with a via
stack at the pin. The project's check counts no vias, and it accepts a wire
below M6 only when both its ends lie within 0.128 um of a pin of the net.
Inside the block the rule is met on run r18, the signed-off closing run
(``runs/check-rules-r18.rst``).

Abstract
--------

``gacrux_me.lef`` gives the bounding box as the size (403.488 x
201.960 um), and its obstructions cover the L alone, which leaves the notch
free on all layers. Your placer sees the bounding box, and it must allow
the mode-decision block to overlap it in the notch.

.. list-table::
   :header-rows: 1

   * - Layers
     - Obstructed
     - Open
   * - M1 to M5
     - The whole L
     - Each signal pin, with the layer's minimum spacing around it
   * - M6 and M7
     - The whole L
     - Each reserved track, 0.048 um each side of its centre line
   * - M8
     - The block's straps
     - Between the straps
   * - M9
     - Straps that are not pins
     - Between the straps, whose pins are ``VDD`` and ``VSS``

``make views`` checks the abstract against the database
(``scripts/check_lef_tracks.py``) and stops on a fault. The check requires
the size to equal the die's bounding box, each reserved track to be open
along its whole length inside the L, the rest of M6 and M7 inside the L to
be covered by obstructions or pins, and no obstruction to lie outside it.

Views
=====

``make views`` writes the hand-off views into ``build/views/`` from the
final database (``6_final.odb``). Each SPEF, each mode's SDC and each
Liberty model is written in a session of its own, and each model is then
checked against the block in another.

.. list-table::
   :header-rows: 1
   :widths: 20 36 26 18

   * - File
     - Content
     - Corner
     - Parasitics
   * - ``gacrux_me.gds``
     - Routed layout, streamed by the final stage
     -
     -
   * - ``gacrux_me.lef``
     - Abstract, see `Abstract`_
     -
     -
   * - ``gacrux_me_pg.v``
     - Netlist of all instances, with fill, tap and decap cells and the
       ``VDD`` and ``VSS`` pins, for LVS and flat power
     -
     -
   * - ``gacrux_me.v``
     - Netlist without fill, tap and decap cells and without supply pins,
       for simulation and timing
     -
     -
   * - ``gacrux_me_slow.spef``, ``gacrux_me_fast.spef``
     - Parasitics of the final database, each from its own OpenRCX
       extraction. The kit has one RC rule set, so the two agree.
     - SS with maximum RC, FF with minimum RC
     - Extracted
   * - ``gacrux_me_func.sdc``, ``gacrux_me_shift.sdc``
     - The two modes' constraints, resolved on the extracted database
     - Both
     - For use with the SPEF
   * - ``gacrux_me_slow.lib``, ``gacrux_me_fast.lib``
     - Timing model of the ``func`` mode, late arcs (libraries
       ``gacrux_me_slow`` and ``gacrux_me_fast``)
     - SS, 0.63 V, 100 C, and FF, 0.77 V, 0 C. SRAM at TT, 0.7 V, 25 C,
       derated 10% each way (estimate)
     - The corner's own SPEF
   * - ``gacrux_me_slow_early.lib``, ``gacrux_me_fast_early.lib``
     - The same models with the block's earliest clock-to-output
     - As above
     - The corner's own SPEF

Time the block at the top with the Liberty models, the late model of a
corner read for max analysis and its early model for min analysis
(``read_liberty -max`` and ``read_liberty -min`` in OpenSTA). Both have the
cell name ``gacrux_me``. ``write_timing_model`` writes the latest
clock-to-output only, and the handshake outputs leave up to 76 ps earlier in
min analysis, because their earliest path starts at another flop than
their latest. The early model shifts each clock-to-output table by the
block's own difference at the 4 fF load, so at other loads it keeps the late
table's slope. The late model's tables are moved onto the block's latest
arrival at that load in the same way, because the tool leaves the routed
output wire out. Time the parent with propagated clocks, because the early
model keeps the late model's clock-tree arcs.

``make views`` checks each model against the block's own timing on the
same database, corner, parasitics and constraints
(``scripts/check_lib_model.tcl``). Setup and hold of every input bit and
the clock-to-output of every output bit must agree within 2 ps or 1%,
whichever is larger, and the clock pins' capacitance within 0.1 fF or 1%.
The clock-to-output is read at the table entry nearest the 4 fF load.

The model arcs end at flops and pass through no SRAM, but the slack behind
them includes the SRAM paths, which are estimates. The models leave out
the port drivers and loads of the constraints, and your drivers and loads
apply instead. The models carry no on-chip-variation derate, so your own
derates apply to the clock-to-output arcs but not to the setup and hold
values. The SDC views name a register clock pin inside the block as the
reference of their port delays. They serve to time the block's netlist
with its SPEF, not the models. The ``shift`` mode has no Liberty model.

Two more files come from the flow's reports
(``build/flow/reports/asap7/gacrux_me/<run>/``) and not from
``make views``. ``check_rules.log`` is the product-rule check, written by
``make check-rules``, and ``scan_chains.rpt`` is the chain list of the scan
stitch.

What is not signed off
======================

Run r24 (``runs/run-r24.rst``) rebuilt release 1.0 with the flow of
63cb401: the sign-off command gives SIGNOFF PASS on it, and every project
check of that commit passes on its final database, the three product
rules among them. These faults and limits remain:

* The layout breaks the design rule manual's M1 to M3 spacing rules S.2
  (a tip of 36 nm or less facing a longer edge, 25 nm) and S.5 (a tip of
  24 to 36 nm facing one under 24 nm, 31 nm). The flow's DRC deck, which
  the sign-off command runs, reports neither. ``make check-spacing``
  measures them over the whole GDS: on run r24, 24,756 pairs on M1.S.2,
  6,468 on M1.S.5 and 14,471 on M3.S.2 (none on M2). On M3 they are the
  34 nm sides of the supply grid's M3 landing pads 21 nm from signal
  wires; on M1, cell pins whose tips the router's V1 landing pads lengthen
  (one place read: 24 nm where the cell alone has 25 nm).
* The release 1.0 database first handed over (run r18), and its views,
  break V7.M7.EN.1 at the 195 VSS M7 straps on the core's south edge:
  the end cut of each strap's 21-cut join to the first M8 strap lies 4 nm
  from the strap's end, against 11 nm. The grid now uses 20 cuts, which
  leave 43 nm; ``make check-enclosure`` finds no cut of V2 to V8 short of
  its enclosure on run r24. ``make views`` has not been run on run r24,
  so no views without the fault exist yet.

* ``write_timing_model`` leaves the routed wire between an output's
  driver and its pin out of the clock-to-output (up to 46.2 ps at SS on
  ``res_data``, run r18). The views step moves each table onto the
  block's own arrival at the 4 fF load point, and the model check passes
  there at both corners. Away from that load the slope of each table is
  the tool's and is not checked.
* The figures that include the SRAMs rest on their typical-only model and
  are estimates.
* No constraint set times capture with ``test_mode`` high and ``scan_en``
  low. Only scan shift is timed for test.
* ASAP7 has no antenna rules, and the antenna check has nothing to judge.
* The 16-cycle result latency is held by an RTL assertion in every
  testbench run. Its start, the refiner's last window read, is not seen at
  the ports, so the netlist runs do not check it.

The closure record of runs r17 and r18 (``runs/closure-r17.rst``) gives
the causes and the figures before and after.

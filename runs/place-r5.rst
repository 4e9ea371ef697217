Placed run r5: logic kept off the macro row
===========================================

Run ``r5`` took commit 2d5e854 through ``make synth floorplan place
FLOW_VARIANT=r5`` on eight threads. Against run r3 it has the intake
register of 8f37aab, 24 scan chains stitched after global placement, a soft
placement blockage over the whole macro row and a placement density of
0.58 in place of 0.62.

Cause
-----

Run r3's congestion report named the bank read buses. Its overflow lay on
M4 (5,756) and M6 (1,626) over the macro row, and the nets in its worst
cells were ``u_wbank.u_bank*.even_rdata`` and ``odd_rdata`` of one pair
crossing the channel of the next::

    violation type: Horizontal congestion
        srcs: net:u_wbank.u_bank3.even_rdata\[37\] net:u_wbank.u_bank3.odd_rdata\[0\] ...
        comment: capacity:5 usage:6 overflow:1
        bbox = (104.8800, 2.8500) - (105.4500, 3.4200) on Layer -

The macros block M1 to M4, so only M5 to M7 cross them, and a quarter of
the M6 and M7 tracks is reserved. The placer had filled the 25 um channels
with refiner and gather logic (picture of run r3), so the read mux that
joins all eight banks sat among the macros and pulled 1,024 read wires
sideways through the channels and over the macros.

Fix
---

``flow/macros.tcl`` puts a soft placement blockage over the macro row, from
the west core edge to the end of the west arm and up to 2 um above the
macros. Global placement then keeps every cell out of the band, so the
bank data leaves each channel northwards and the read mux sits above the
row, where all layers are free. Repair and hold buffers may still be
legalized into the band. The density target was lowered to 0.58, so that
the cells displaced from the band spread into the east arm, which run r3
had left almost empty.

Results
-------

::

    place_report: clk slow WNS -72.1 ps TNS -21294.2 ps over 882 endpoints
    place_report: fclk slow WNS 0.0 ps TNS 0.0 ps over 0 endpoints

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1395829        456144           32.68%             4 /  0 / 38
    M3             1760321        597099           33.92%             0 /  4 / 24
    M4             1399729        376215           26.88%             4 /  0 / 65
    M5             1369057        162279           11.85%             0 /  3 / 12
    M6              832762        101208           12.15%             2 /  0 / 32
    M7              830574          9385            1.13%             0 /  2 / 10

==========================  ============  ============
Figure                      Run r3        Run r5
==========================  ============  ============
clk WNS (ps)                -73.4         -72.1
clk TNS (ns)                -10.3         -21.3
Failing clk endpoints       507           882
Overflow (3 iterations)     7,682         181
==========================  ============  ============

Overflow fell by a factor of 40. Timing did not move at the worst path:
the intake group of run r3 is gone, and the refiner's lane sum (-72.1 ps),
row sum (-70.3 ps), filter-set register (-68.2 ps) and row pick (-65.2 ps)
now lead. The larger TNS comes from the spread into the east arm, which
lengthens the refiner's wires. Run r6 takes up those groups.

The layout picture is ``layout-place-r5.png``: the channels hold only a few
buffers, the search logic sits above the row and the refiner fills the
east arm. Run r5's synthesis files in the build folder were later
overwritten, so its figures come from its placed database.

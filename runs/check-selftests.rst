Project checks seen to fail on bad inputs
=========================================

Each check that the project writes was run once on a deliberately broken
input, which was not committed. These are the failures it printed.

Placed-design checks (``flow/ci_checks.tcl``)
---------------------------------------------

* A misnamed port in a copy of the functional SDC::

      ci_checks: FAIL func_misnamed constraints read cleanly: [WARNING STA-0366] port 'in_ready_n' not found

* A database with one SRAM moved onto its neighbour, and one cell's VDD
  disconnected::

      ci_checks: FAIL macros placed legally: u_wbank.u_bank0.u_odd.u_ram overlaps u_wbank.u_bank1.u_even.u_ram
      ci_checks: FAIL supply pins connected: _069483_/VDD

Floorplan and scan check (``scripts/check_floorplan.tcl``)
----------------------------------------------------------

A floorplan with one macro turned to MY, a result pin moved to the west edge
and ``MAX_ROUTING_LAYER`` set to M8::

    check_floorplan: FAIL routing layers
    check_floorplan: FAIL macro row: u_wbank.u_bank2.u_odd.u_ram is MY, not R0
    check_floorplan: FAIL macro keep-outs
    check_floorplan: FAIL pin sides and order

Testbench
---------

* A copy of the RTL whose scheduler lets a configuration become active while
  refill words of its reference are outstanding (``rf_idle`` dropped from the
  activation condition) fails the run ``case=stream,test=newpic_hold``. The
  RTL's own assertion in ``me_refill`` stops it first. With that assertion
  also removed from the copy, the testbench's checks fail::

      a second beat was taken after the next configuration of reference 1 with 6 old words outstanding, so its new-picture configuration became active too early
      ... arrived when 194 of the 512 words of the new window of reference 1 had returned, so old words made that window valid
      BENCH FAIL (5 errors)

  The runs ``case=stream`` and ``case=stream,test=stalls`` pass on that copy.

* A corrupted expected result, a missing and an extra result, and a wrong
  picture each end the run with a mismatch.
* A copy of the bench that expects refill words in descending order fails the
  workload run on the first request; a copy without the restart after a fabric
  reset fails the ``rst_fab`` and ``sweep`` runs.
* Temporary copies of the RTL with one fault each were caught: a step bit
  flipped in the far-move test (request order), a neighbour footprint edge of
  +6 in place of +4 (results at the window edge), an absolute-difference bit
  flipped in SAD column 3 (column ties), a phase bit stuck at 0 and a row bit
  stuck at 1 (irregular scale factors).

Reference model (``model/test_model.py``)
-----------------------------------------

Each of the 24 test functions failed against a broken copy of the model, for
example one coefficient changed, the position rounding offset 1024 changed
to 1023, truncation in place of floor for negative positions, the tap margin
of the window check changed from 3 to 2, and ``<`` changed to ``<=`` in the
integer and refinement comparisons.

Result latency assertion (``rtl/me_refine.sv``)
-----------------------------------------------

A copy of the refiner whose tail was lengthened to 17 cycles made the
assertion fire.

SLVT share (``scripts/check_vt.tcl``)
-------------------------------------

The check counts the cells that carry logic and leaves out the cells whose
pins are all supply pins (fill and decap, class CORE SPACER, and taps,
class CORE WELLTAP). On the final database of run r23 the earlier count
over all instances read 7.33% and passed a limit lowered to 8% for the
test; the check over the logic cells fails it::

    check_vt: 367524 instances, LVT 125101, RVT 215492, SLVT 26931 (7.33%)
    check_vt: pass (limit 8.00%)

    check_vt: 138387 logic instances, LVT 31873, RVT 94710, SLVT 11804 (8.53%); 229137 physical-only left out (CORE_WELLTAP 7233, CORE_SPACER 221904)
    check_vt: FAIL SLVT share 8.53% over 8.00%

Four-state reset simulation (``make xreset``)
---------------------------------------------

Icarus simulates the synthesized netlist of run r1 with the kit's cell
models (copies without specify blocks, made by ``scripts/icarus_models.py``),
holds both resets low for 10 ns and then checks the four handshake outputs at
every core cycle for 200 cycles::

    xreset: pass (in_ready 1 res_valid 0 rf_req_valid 0 rf_data_ready 1)

With ``XRESET_ARGS=+no_reset`` no reset is applied, and the check fails::

    xreset: FAIL at 11.000 ns: in_ready x res_valid x rf_req_valid x rf_data_ready x

Scan chain check (``scripts/check_floorplan.tcl``)
--------------------------------------------------

On a stitched test database with 16 chains of up to 1,340 flops (the chain
limit lifted in the stitch for the test) the chain check fails on every
chain over 1,000 flops, while the 24 chains of the flow pass::

    check_floorplan: chain 0, 1339 flops on clk
    check_floorplan: FAIL scan chains (14): {chain 0 holds 1339 flops} {chain 10 holds 1340 flops} ...

Scan shift simulation (``make scan-shift``)
-------------------------------------------

In a copy of a stitched netlist, the SI of flop 700 of chain 5 was moved to
the QN net of a chain 9 flop::

    chain 5 clk: trace FAIL, reaches input scan_in[9] instead of scan_in[5]
    scan_shift: fail (chains 5 of 16; 1340 scan flops on no chain, first u_blkbuf.bb_cp_data[33]$_DFF_P_)

A copy with one SE tied low and one flop moved to ``fclk`` passes the trace
and fails the simulation (``scan_shift: fail (chains 3, 11 of 16)``), and a
report with a wrong length fails on the trace
(``chain 2 ...: FAIL, traced 853 flops, report 852``).

Product rules (``make check-rules``)
------------------------------------

ORFS's own gcd example, routed with the stock settings, follows neither the
clock-layer rule nor the reserved tracks::

    check_rules: fail (27 violations)

A database with a crowded test cell abutted by an inverter fails the
padding rule::

    padding: padding_case_abut (CROWDEDx2) has _119559_ (INVx1_ASAP7_75t_R) on its west site

With the last buffer level defined as the gates and buffers that drive
register and SRAM clock pins (64dc36f onwards), the
nets into the clock gates count as above it. Run r11's routed database,
which passed the clock-layer rule under the older definition apart from 205
jogs on 24 nets, then fails on 160 nets::

    check_rules: 160 of 1512 clock nets are above the last buffer level
    check_rules: clock layers 1774 violations

Clock insertion and skew (``make check-clock``)
-----------------------------------------------

gcd's routed tree passes (insertion 81.0 ps, skew 2.8 ps). A trial tree of
this design, with placement parasitics, fails::

    check_clock: fail (clk insertion 600.8 ps over 350 ps, clk skew 185.6 ps over 80 ps, fclk insertion 443.7 ps over 350 ps, fclk skew 157.7 ps over 80 ps)

The check gives the cut layers the platform's resistances from
``setRC.tcl`` before it extracts. With a copy of the platform whose
``setRC.tcl`` lacks the V3 line it stops::

    check_clock: fail (no cut resistance for V3 in .../setRC.tcl)

On the final database of run r23, a copy of the check that sets every cut
to zero (OpenRCX then gives each cut the resistance of one square of its
lower metal) reads clk 292.6 ps and 63.5 ps and fclk 179.3 ps and 20.5 ps,
and passes a limit of 300 ps, against clk 305.1 ps and 63.6 ps and fclk
186.5 ps and 21.2 ps with the cut resistances. The check fails that
limit::

    check_clock: fail (clk insertion 305.1 ps over 300 ps)

Abstract tracks (``scripts/check_lef_tracks.py``)
-------------------------------------------------

The abstract of run r3's placed database passes. A copy with one M7
obstruction widened over the reserved track at 0.272 um fails::

    check_lef_tracks: M7 reserved track at 0.272 um is closed from 0.000 to 200.880 um along it
    check_lef_tracks: FAIL (1 faults)

RTL against netlist (``make lockstep``)
---------------------------------------

The synthesized netlist of run r10 passes all eight bench runs (92 output
bits compared on every clock edge, 265 s of Verilator compile). Two copies
of it, each with one AND2 swapped for an OR2, fail in every run, while the
bench alone still reports a pass on both::

    rf_req_addr bit 18 first differs at 22.160 ns (24'h009001 RTL, 24'h049001 netlist)   (_129481_, u_refill.req_row[9])
    res_data cost bits first differ in case ratios at 2495.773 ns                        (_128654_, u_refine.g_lane[0].carry[0])

A missing netlist and the plusarg ``+verilator+rand+reset+2`` (which would
start the two designs from different states) each give ``lockstep: fail``.

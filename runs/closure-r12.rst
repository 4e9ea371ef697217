Closure of run r11's sign-off misses (run r12)
=============================================

Run r11 left setup, hold, signal slew, clock slew, the rtl register
comparison and the clock-layer rule open. Each class was read on run r11's
own databases, its cause named, and the fix put into run r12, which starts
from the RTL of af0c702 on the frozen outline.

Clock-layer rule
----------------

``scripts/check_rules.tcl`` took a net as a leaf net when one of its loads
was a clock gate, so the nets from the branch buffers into the gates were
exempt. A clock gate's clock pin is not a register clock in the Liberty,
and the global router already routes those nets as nets above the last
buffer level (M6 and M7). The check now follows the specification's
definition (gates and buffers that drive register, latch and SRAM clock
pins), and on run r11's routed database it reads::

    check_rules: 160 of 1512 clock nets are above the last buffer level
    check_rules: clock layers 1774 violations

All 1,774 are short pieces on M2 to M5 where the detailed router climbs
from a cell's M1 pin to the M6 and M7 grid: 606 under 0.1 um, 522 from 0.1
to 0.3 um, 470 from 0.3 to 0.6 um and 176 longer (16.3 um on M5 at most,
on the root net). The global router already gives every one of these nets
the layers M6 to M7, so its guides are not the cause. The pieces lie in
the pin's own routing cell, where the detailed router may use every layer
to reach a free M6 or M7 track, and the M5, M6 and M7 straps and reserved
tracks push that track away from the pin. No attempt to route these
climbs as plain via stacks was made in this run, so the rule stays open.

Clock slew at TT
----------------

Run r11 gave every gate ``ICGx3`` and every leaf buffer ``BUFx8``. The
worst sink, ``u_refine.acc[745]``, sits under a gate copy with 24 loads, at
87.1 ps at SS on placement estimates and 96.4 ps extracted (73.9 ps at
TT). The tree stage now sizes each gate and leaf buffer to the smallest
cell of its ladder that keeps its pins within 45 ps at SS on placement
estimates, and reports the worst clock-pin slew at TT
(``flow/tree_report.tcl``). Trial t20 ran the stage on run r11's
placement:

.. list-table::
   :header-rows: 1

   * - Tree
     - Worst clock slew at TT, estimated (ps)
     - Pins over 60 ps
     - clk insertion / skew with M6 clock wires (ps)
   * - Run r11 (uniform sizes, after repair)
     - 66.0
     - 216
     - 289.5 / 60.4 (extracted)
   * - t20 (sized, before repair)
     - 45.3
     - 0
     - 296.2 / 52.1

Sizing gave 140 ``ICGx2``, 443 ``ICGx3``, 319 ``ICGx4`` and 221 ``ICGx5``
gates, and 186 ``BUFx4f`` and 43 ``BUFx6f`` leaves; 106 leaf drivers stay
above 45 ps at SS at their largest size. Run r11's estimate was 11% below
its extraction at the worst pin, which leaves the sized tree near 51 ps at
TT.

Signal slew
-----------

Sign-off's 174 pins lie on 13 nets. Their wire capacitance extracted,
estimated from placement and from the global route, and the worst slew at
SS in the same order:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver, fanout
     - Kind
     - Wire (fF)
     - Slew (ps)
   * - ``_002631_``
     - ``SDFHx1`` QN, 3
     - scan hop of 112 um on M4
     - 27.9 / 19.5 / 21.4
     - 418 / 294 / 308
   * - ``net24356``
     - ``BUFx10``, 104
     - high fanout, 89 um of M2 and M3
     - 17.1 / 15.1 / 18.9
     - 380 / 158 / 314
   * - ``net22880``
     - ``BUFx10``, 69
     - high fanout
     - 19.5 / 16.9 / 19.1
     - 370 / 145 / 238
   * - ``_003296_``
     - ``SDFHx1`` QN, 2
     - scan hop into ``u_gather``
     - 24.0 / 19.4 / 21.0
     - 347 / 279 / 298
   * - ``net24285``
     - ``BUFx10``, 142
     - high fanout
     - 14.0 / 11.2 / 17.8
     - 345 / 164 / 240

Over the 12,097 nets routed longer than 20 um, extracted capacitance is
0.95 times the global-route estimate at the median and 1.15 times at the
90th percentile, so the wire model is right on average. The misses are
nets that the flow left at 74% to 98% of the limit: scan hops from
``SDFHx1`` outputs, which repair cannot resize, over straight M4 runs
that pick up more coupling in the refill FIFO than the model gives, and
buffer nets of 69 to 142 loads whose distributed M2 and M3 wire the
estimate underrates. Repair worked to the plain limit. Run r12 repairs with
a slew margin of 30% and a capacitance margin of 20% at every stage (12 of
the 13 nets were within 30% of the limit at global route), and the ECO
stage swaps the drivers that still miss to a faster twin.

Setup
-----

At global route run r11 read -19.3 ps; extracted, -37.0 ps. Over the 200
worst endpoints the extracted slack differs from the global-route estimate
by -0.9 ps on average and by -51.8 ps at worst. Both clock arrivals come
out about 20 ps earlier extracted and cancel, and the spread is in the data
paths. The 48 endpoints that missed at sign-off had up to +47 ps at global
route. A margin of 20 ps covers 41 of them, 30 ps 45 and 50 ps all 48
(685, 1,071 and 1,731 endpoints under the margin). Run r12 repairs to
30 ps after the tree and after global route, and the ECO stage closes the
rest on extracted parasitics.

Hold
----

The path from ``rf_data_valid`` into ``u_refill.accept_q`` at FF, term by
term (ps):

.. list-table::
   :header-rows: 1

   * - View
     - Input reference
     - Data
     - Capture clock
     - Slack
   * - Global route, flow constraints
     - 115.8
     - 50.8
     - 140.4
     - +12.1
   * - Extracted, sign-off constraints
     - 111.4
     - 36.4
     - 137.5
     - -3.5

The data path is 14.4 ps shorter once extracted: the input's port net is
11.4 fF estimated and 5.4 fF extracted, since port nets at the edge are
routed sparsely and extract at 0.10 to 0.15 fF/um. Over all endpoints,
paths from inputs lose 8.5 ps on average and up to 37.7 ps at the fifth
percentile, and paths between registers 1.2 ps. The flow therefore times
every data input 30 ps early for hold (``constraints/flow.sdc``), which
touches about 500 endpoints where a global hold margin of 20 ps would touch
12,200.

ECO stage
---------

``flow/eco.tcl`` runs after detailed routing and fill (``make eco``). It
extracts the routed database with OpenRCX (the platform's cut
resistances), reads the functional constraints after the parasitics, and
swaps threshold-voltage twins: each cell on a failing setup path one
flavour faster where its own hold slack allows, each cell on a failing hold
path one flavour slower where its setup slack allows, and the drivers of
pins over the slew limit to their fastest twin. A twin is taken only when
its size and every pin shape match in the LEF, so no wire moves. On run
r11's routed database (trial e11, 4 threads):

.. code-block:: text

    eco: before setup -37.0 ps, hold -3.5 ps, 219 slew violations
    eco: setup pass 1, 68 endpoints, 490 swaps setup 5.2 ps, hold -3.5 ps, 212 slew violations
    eco: hold pass 1, 21 endpoints, 19 swaps setup 5.2 ps, hold -0.3 ps, 212 slew violations
    eco: slew, 14 drivers, 16 swaps setup 5.2 ps, hold -0.3 ps, 165 slew violations

Its starting figures equal sign-off's (-37.0 ps and -3.5 ps). The last hold
miss is the ``rf_data_valid`` path, whose cells have no slower twin or too
little setup slack, and the remaining slew misses need buffers.

The first version of the script crashed (signal 11 in
``PathExpanded::expand``) because it read the paths of a search after
swapping cells, which frees them. It now collects every instance before
the first swap. Run r11's two failed trials had other causes, read from
their logs:

* The Vt-only ``repair_timing`` crashed in ``dbInst::swapMaster`` through
  the global router's database callback (``GRouteDbCbk::instItermsDirty``
  calling ``GlobalRouter::addDirtyNet``), on a database whose global routes
  were not loaded. Swapping with ``replace_cell`` outside the global
  router's incremental mode does not call it.
* The incremental detailed route gave 2,919,619 markers because the trial
  ran a full ``global_route`` before ``-start_incremental``. Track
  assignment then took all 1.03 M wires as new (607,595 vertical and
  425,288 horizontal), so the router started over on every net with the old
  wires in place.

RTL register comparison
-----------------------

The comparison found 782 registers different behind 40 RTL registers that
synthesis made constant (for example ``u_refine.pb_off[3:0]``, always
1101). af0c702 takes them out of the RTL and writes the constants where
they are used; it also narrows the refiner's plan registers ``nx_n`` and
``cu_n`` to the bit that is not a copy, which removed 30 flops. Bench,
coverage and mutants pass as before (29 of 30 and 16 of 20). On a fresh
synthesis (``signoff run --only lock,design,equiv,rtl -D final=1_synth``)
equiv passes and rtl proves every output and 20,636 of 20,648 registers,
with 12 left to random simulation and none different.

Fabric clock slack
------------------

The sign-off run's own reports of run r11 (``timing/func/SS/setup.rpt`` and
``timing/func/FF/hold.rpt``), by capturing clock:

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup at SS (ps)
     - Hold at SS (ps)
     - Setup at FF (ps)
     - Hold at FF (ps)
   * - clk
     - -37.0
     - +17.9
     - +225.8
     - +1.4
   * - fclk
     - +117.0
     - +18.4
     - +373.5
     - -3.5

Run r12
-------

Run r12 takes af0c702's RTL through the flow of 13b3d80 for synthesis
and placement (an early-input hold margin of 20 ps and a slew margin of
20%), of 2b5c0f5 from the clock tree on (both margins and the setup margin
at 30), and the ECO stage of 1b56fc5, all at 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run r11
     - Run r12
   * - Synthesized cells
     - 131,638
     - 129,763
   * - Placement: WNS / TNS
     - -101.6 ps / -7.43 ns
     - -56.2 ps / -3.30 ns
   * - Tree, before repair: setup / hold (ps)
     - -125.9 / -38.2
     - -191.4 / -57.5
   * - Tree, after repair: setup / hold (ps)
     - -13.0 / +10.0
     - -4.6 / +10.0
   * - Hold buffers at the tree stage
     - 4,907
     - 4,638
   * - Worst clock-pin slew at TT, estimated at the tree stage
     - 66.0 ps, 216 pins over 60 ps
     - 46.4 ps, none over 60 ps
   * - Tree with M6 clock wires: clk and fclk insertion / skew (ps)
     - 305.4 / 67.9 (trial t8), fclk not read
     - 305.9 / 66.3 and 191.5 / 20.6
   * - Global route: overflow
     - 0
     - 0
   * - Global route, before repair: setup / hold (ps)
     - -60.7 / -1.1
     - -37.0 / -5.6
   * - Global route, after repair: setup (ps), TNS, hold (ps)
     - -19.1, -0.07 ns, +10.0
     - -17.6, -0.03 ns, +10.0
   * - Hold buffers at global route
     - 464
     - 546
   * - Slew and capacitance misses at global route (30% and 20% margins in repair)
     - not read
     - 0 and 0
   * - Detailed route: violations by iteration
     - 50,833, 8,722, 6,374, 156, 2, 2, 0 (56 min)
     - 35,313, 7,748, 5,399, 137, 5, 1, 1, 0 (75 min, 25.1 GB)

The ECO stage then read the routed database extracted, and closed it:

.. code-block:: text

    eco: before setup -10.3 ps, hold 1.6 ps, 0 slew violations
    eco: max pass 1, 11 endpoints, 74 swaps setup 5.5 ps, hold 1.6 ps, 0 slew violations
    eco: min pass 1, 11 endpoints, 10 swaps setup 5.5 ps, hold 5.2 ps, 0 slew violations
    eco: after setup 5.5 ps, hold 5.2 ps, 0 slew violations

Its first version extracted inside the ECO session and wrote that database
back. Run r12's sign-off run then failed drc and lvs on wiring that the
detailed router had left clean::

    fail gds/wires: 21 wires, vias or pins of the database are missing from the GDS: on M2 at 228.576 29.277 um, ...
    fail rule/V1.M2.EN.2: 46722 of 'enclosure of V1 by M2 on one side : 5nm' at (133.03, 112.74) ...
    fail rule/M3.S.6: 4191 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...

The extractor re-encodes the wires of the database it runs on. The DEF of
the routed database had 7,012 path ends with zero extension, and that of
run r12's final database 18,505. The five named points of the lvs item are
all such new ends beside a ``VIA23`` (for example ``net265``, ``VIA23
( 228570 * ) ( 228573 * 0 )``), and the via enclosures lost their
extension. The extraction now runs in a session of its own
(``flow/eco_extract.tcl``) that writes only the SPEF. Run r12e repeats run
r12's ECO and final stages from the same routed database in that way: its
ECO lines are identical to those above, and its final DEF has 7,012
zero-extension ends again.

Sign-off's crossings check of run r12 also found the four top bits of the
FIFO pointers under their binary names (``u_refill.u_data_fifo.rd_bin[3]``
and three more), because synthesis kept one flop for the top Gray bit and
the top binary bit, which are equal. The synchroniser entry now names
them as well.

Placement with and without the synthesis hook
---------------------------------------------

Run r10's placement read -101.6 ps against run r9's -37.3 ps, and the
synthesis hook of 956d0a2 (``flow/synth_names.tcl``, which maps register
arrays to flops before the memory passes) was suspected. Run r12n places
af0c702's RTL without the hook, beside run r12 with it:

.. list-table::
   :header-rows: 1

   * - Run
     - Hook
     - Threads
     - Synthesized cells
     - Placement WNS / TNS
     - Design area
   * - r12
     - yes
     - 8
     - 129,763
     - -56.2 ps / -3.30 ns
     - 30,616 um2
   * - r12n
     - no
     - 6
     - 129,745
     - -44.8 ps / -1.05 ns
     - 30,569 um2

The two netlists differ by 18 cells. The thread counts differ too, and a
placement is repeatable only at a fixed count, so the 11.4 ps between them
is not shown to come from the hook. The hook is kept for its reason: without
it the rtl register comparison pairs the widened words' flops wrongly (run
r9). Run r10's regression is not the hook's: with the constant registers
out of the RTL, both placements read better than run r10 by 45 to 57 ps.

Whole sign-off run on run r12e
------------------------------

``make signoff FLOW_VARIANT=r12e SIGNOFF_OUT=build/signoff-r12e
SIGNOFF_ARGS=--record SIGNOFF_JOBS=13`` (45 minutes for the sign-off run)::

    SIGNOFF FAIL gacrux_me (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail slew/func/TT: 63.41 ps (at most 60), u_refine.hrow_q[334]$_DFF_P_/CLK; 16 of 20400 pins over

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r11
     - Run r12e
   * - Setup, func SS (ps)
     - -37.0 (48 endpoints)
     - +5.5
   * - Hold, func FF (ps)
     - -3.5 (1 endpoint)
     - +5.2
   * - Signal slew pins over 0.32 ns at SS
     - 174
     - 0 (worst 0.308 ns)
   * - Clock slew at TT (ps)
     - 73.9, 429 pins over
     - 63.4, 16 pins over
   * - rtl register comparison
     - 782 registers differ
     - passes
   * - Clock-layer pieces (``make check-rules``, corrected check)
     - 1,774
     - 1,779

By clock, from the run's own reports (ps): clk setup +5.5 at SS and +203.1
at FF, hold +24.2 at SS and +5.2 at FF; fclk setup +80.0 at SS and +349.0
at FF, hold +29.4 at SS and +8.3 at FF. The final checks on run r12e:
check-floorplan passes (46.97%), check-vt 7.28%, check-clock passes (clk
294.6 / 72.9 ps, fclk 191.0 / 20.2 ps), scan-shift passes (24 chains, 978
cycles), xreset and lockstep pass, and check-rules fails on 1,779
clock-layer pieces (padding 0, reserved tracks 0).

Still open: the clock slew at TT on 16 pins, whose leaf groups extract
slower than the 45 ps target at SS on placement estimates foresaw, and
the clock-layer rule. The run is not a clean-checkout ``make signoff``:
run r12e took run r12's routed database, and run r12's synthesis and
placement ran before the margins of 2b5c0f5.

=======================================
Release 1.1: the searched-candidate ECO
=======================================

Release 1.1 puts ``count``, the number of integer candidates that passed
the window check, into result bits 24:16, which release 1.0 keeps at zero.
It is made as an ECO on release 1.0's final database. Release 1.0's RTL,
testbench, model, constraints and flow scripts stay as they are, so that
``make signoff`` still rebuilds release 1.0, and everything that release
1.1 changes lives in this folder.

Files
=====

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``rtl.patch``
     - The RTL change, applied to a copy of ``rtl/``
   * - ``model.patch``, ``tb.patch``
     - The model's count and the testbench's check of it on every result
   * - ``design.json``
     - The patched copy's RTL, bench and directed runs, for sign-off
   * - ``test.mk``
     - ``make eco-src`` builds the patched copy in ``build/eco1/src``, and
       ``make eco-test`` runs its model tests and bench
   * - ``eco_patch.py``
     - Cuts the new registers and their fan-in cones out of the patched
       netlist
   * - ``eco_edit.tcl``
     - Adds the patch to a copy of release 1.0's routed database, places,
       clocks, stitches and repairs hold, and routes the changed nets
       globally
   * - ``eco_route.tcl``
     - Routes the changed nets in detail, keeping every other wire, with
       the drawn clock nets held as the flow holds them; on a stop for a
       pin without access it routes again with that cell's nets too, and
       last of all every signal net
   * - ``clock_hold.tcl``
     - Keeps the clock nets above the last buffer level as they are while
       the ECO's routes run
   * - ``access_map.tcl``, ``access.tcl``
     - Write the pin access classes of release 1.0's detailed route, and
       set the cells up so that the ECO's routes use its access points
   * - ``eco_extract.tcl``, ``eco_hold.tcl``
     - Extract the routed database, repair hold with buffers, route their
       nets incrementally and fill
   * - ``review/``
     - The review's probe scripts (see the design review, section on the
       release 1.1 count)
   * - ``probes/``
     - Probes of a run's results: ``rerouted_nets.py`` sorts the nets that
       the frozen check counts as rerouted, from the DEF files it writes,
       and ``gate_nets.tcl`` measures how far the result queue's gate nets
       spread

Plan
====

The count is formed where the window check already is, in ``me_best``, and
rides with the best candidate to the result word.

.. list-table::
   :header-rows: 1
   :widths: 16 30 38 16

   * - Unit
     - Register
     - Written
     - Flops
   * - ``me_best``
     - ``count``
     - As each pass leaves the comparator tree, the pass's window-check
       bits (``info_ok``, held from stage 2 until the next pass) added to
       the running count, or alone on the first pass
     - 9
   * - ``me_best``
     - ``done_count``
     - With ``done_dx`` and ``done_dy``, and 0 for a reference with no
       candidate
     - 9
   * - ``me_sched``
     - ``job_count[0:1]``
     - At ``done_valid`` for the job that finished, as ``job_dx``
     - 18
   * - ``me_refine``
     - ``e_count``
     - When the refiner takes the job, with ``e_dx``
     - 9
   * - ``me_result``
     - Bits 24:16 of the head and the three entries
     - As the other result bits, and 0 in a ``none`` word
     - 36

The count is ready when ``done_valid`` rises, as the best candidate is, so
neither the throughput nor the result latency changes. The estimate before
the first synthesis was 81 flops and about 140 gates. The patched netlist
gives 81 flops and 321 gates, since synthesis copies the selection logic of
the queue for the new bits, keeps 50 buffers that the flow removes from the
rest of the design only at floorplan, and puts an inverter behind most new
flops for the polarity of the scan flop's output.

Bench
=====

The patched testbench checks the count on every result, and the patched
model and case generator add the ``counts`` case: 16 blocks with a full
range, a clipped range at each edge of the window, a single candidate, no
candidate, a reference with no configuration, a 2:1 reference whose
window clips the range, and mixed ratios in one block. The sign-off
command runs at most twelve bench runs, so two of release 1.0's runs give
way in ``design.json``: plain ``case=ratios`` (the ratios case still runs
under stalls) and ``case=resets,test=rst_core,seed=4`` (the core-reset
test still runs with ``test_mode=1``). Their places take
``case=counts,test=stalls,seed=3,fill_tag=7a0c,fills=2``, which holds
``res_ready`` until the result queue fills with partial counts, and
``case=counts,test=rst_core,seed=4``. ``make eco-test`` passed with
coverage of 99.0% of lines and 96.9% of branches, and 29 of 30 mutants
caught in the default draw; the five survivors are release 1.0's, and no
mutant of that draw fell in the new logic.

How the ECO is made
===================

The patched RTL is synthesized alone by the flow's own script. Registers
keep their names in both netlists, while gate and net names do not, so
``eco_patch.py`` cuts the patch at registers: every register that release
1.0 lacks, and every output port that new logic drives, is copied with its
fan-in cone back to existing registers and input ports. Release 1.0's
gates are left alone, and the cone's gates are copied whole.

``eco_edit.tcl`` then works on a copy of release 1.0's final database:

#. It removes the tie cells of result bits 24:16 and creates the patch's
   cells and nets. A new register becomes the scan twin of its threshold
   voltage, as the flow's scan swap does.
#. Each new cell is placed at the mean of the pins it meets. Filler and
   decap cells around it are cleared, wider each round, and the legalizer
   places the new cells with every existing cell held in place.
#. Each new register takes its clock from the leaf net of the nearest old
   register on the same clock gate or clock port, so it is gated exactly as
   its neighbours are, the least-loaded one within ``ECO_LEAF_REACH`` (20
   um). Where a gate's nets have too little room left for its group's new
   registers under the flow's limit of 24 registers a gate net
   (``GACRUX_ICG_GROUP``), the group's new registers take a copy of the
   gate of their own, as the flow's gate split makes one: the same cell on
   the same clock, enable and test enable nets as the gate of the
   least-loaded net, at the new registers' mean spot, so that they stand
   at the same level of the tree as their siblings. The result queue's
   head drives output ports, and the sign-off holds its registers within
   5% of the period of the mean clock arrival of the port registers. The
   copy's clock pin is on a net above the last buffer level, which the
   route stage draws on M6 and M7 from a via stack at each pin, so the
   edit then runs the flow's move phase (``flow/clock_route.tcl``) and
   stops if a copy's clock pins still have no room for a stack. A
   register joins a scan
   chain just ahead of the nearest new register of its domain that is on a
   chain already, within ``ECO_SCAN_REACH`` (20 um), or else just ahead of
   the nearest old scan flop of its domain, and takes the shift enable of
   the flop that it goes ahead of. The new registers of one neighbourhood
   thus form one run on a chain, and each run cuts one old scan link (on
   run r21's release 1.0 the 81 new registers form 7 runs; one old flop for
   each new register had cut 81 old links and joined 45 shift enable nets).
   No chain grows past 1,000 flops. The chain report is written again with
   the new lengths.
#. Hold is repaired on release 1.0's extracted parasitics, with the
   functional constraints read after them, as the flow's ECO stage reads
   them, so that the port budgets count from the clock arrival on those
   parasitics. The ECO's capture flops (the new registers and the old flops
   behind each run) are repaired to 5 ps (``GACRUX_ECO_HOLD_MARGIN``), as
   hold uncertainty added on their clock pins, and every other endpoint
   only below ``ECO_OLD_HOLD_MARGIN`` (0 ps), since release 1.0 signed them
   off as they stand. The edit writes the capture flops to
   ``eco1_captures.txt`` for the hold stage. The hold buffers are placed as
   the new cells were.
#. Every net on a new or changed cell loses its wires and is routed again
   by the incremental global route.

``eco_route.tcl`` takes the fill out, since the flow routes before it
fills, keeps every wire that the edit left alone, draws the clock nets above
the last buffer level from their plan, as the flow's hook does, and the
detailed router routes the changed nets. It routes on the access points
that release 1.0's detailed route stored (``-no_pin_access``):
``access_map.tcl`` writes the router's classes of cells (master,
orientation, origin against the tracks) from release 1.0's routed
database, and ``access.tcl`` gives the cells that the flow's last repair
swapped for a threshold-voltage twin their routed master while the router
runs, and puts each new cell in the class of its master, orientation and
origin. Where an untouched net's wire meets its pin away from every access
point, a worker whose box holds the wire's end but no point stops the run
with DRT-1231 (``runs/eco1-trials-r18.rst``, and on run r19's database the
scan enable of ``u_refine.acc[1788]``, with the access points worked out
afresh and with the stored ones alike). The route stage's recipe then names
the pin and routes again with the signal nets of that pin's cell taken off
too, up to ``ECO_ROUTE_TRIES`` (6) runs; on the last stop, or on a pin named
before, it takes every signal net's wires off, keeps the guides, and routes
the whole design as the flow's route stage does. ``eco_route.rpt`` lists
the nets taken off for access and the untouched nets that the router moved.
``clock_hold.tcl`` can keep the clock nets above the last buffer level as
they are instead, as special wires of their own shapes while the router
runs (``ECO_CLOCK_HOLD=1``), which spares the nets that the drawing step
draws again on other tracks; the make file leaves it off, since on run r22
the router kept too little room from the held wires and the sign-off
command's routing check found 29 violations beside them.
``eco_hold.tcl`` then repairs hold with buffers on the extracted route,
on the same margins as the edit, and routes their nets incrementally, on the same access points when the route
kept release 1.0's wires, before the fill goes back. From there the flow's own stages run on the ECO's variant:
extraction, threshold-voltage repair on the extracted parasitics at both
corners, and the final database, netlist and GDS.

Goals
=====

The ECO's sign-off configuration (``signoff/gacrux_me_eco1.toml``) bounds
the frozen figures against release 1.0's final database. The first bounds
(400 cells added, 20 removed, 300 moved, 800 nets rerouted) were written
from the plan's estimate of about 220 cells before the patch was cut. The
patch then held 402 cells, and the first ECO edit on run r18's database
added 110 hold buffers, so the bounds below follow the patch with room
for the hold repair. Filler and decap cells do not count in these
figures.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Figure
     - Bound
     - Basis
   * - ``cells_added``
     - 600
     - 402 patch cells and up to about 1.5 hold buffers a new register
   * - ``cells_removed``
     - 9
     - The tie cells of result bits 24:16
   * - ``cells_resized``
     - 100
     - Threshold-voltage swaps of the flow's last repair
   * - ``cells_moved``
     - 0
     - Every existing cell is held while the new cells are legalized
   * - ``nets_rerouted``
     - 1,000
     - About 230 old nets on changed pins, and neighbours that the router
       rips up

What the runs gave against these goals is in ``runs/run-r25.rst`` (449
added, 9 removed, 10 resized, 0 moved, 764 nets rerouted: every goal met),
``runs/run-r24.rst`` (448
added, 9 removed, 8 resized, 0 moved, 760 nets rerouted: every goal met),
``runs/run-r22.rst`` (448
added, 9 removed, 7 resized, 0 moved, 780 nets rerouted: every goal met),
``runs/run-r21.rst`` (581 added, 9 removed, 5 resized, 0 moved, 1,044 nets
rerouted) and in the trial records. The ``nets_rerouted`` bound left out the new nets, which
the check counts as rerouted too (536 in run e2), so the basis above
undercounts by about that many; the bound stays as it was set before the
first run, and runs that exceed it fail their sign-off.

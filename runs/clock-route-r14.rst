Run r14: clock routing in the route stage
=========================================

Run r14 takes run r13's global-route database (``5_1_grt.odb``, RTL
af0c702, flow of b31ff9d up to global routing) through the route stage with
hooks that draw the clock nets above the last buffer level on M6 and M7
before detailed routing. It was meant to go on through fill, the ECO stage,
the final stage, the sign-off command and the project's checks, but none of
its three tries got past the route stage. The stages up to global routing
were not run again. The first try ran at 8 threads, the second and third at
14.

Why the drawing moved ahead of detailed routing
------------------------------------------------

The trials on run r13's routed database (``runs/clock-route-r13.rst``)
drew the nets and then ran the detailed router again over the existing
routing, which stopped with DRT-1231 on a signal pin. The router's source
(``FlexDRWorker::initNet_term_helper``, read in a public copy of OpenROAD,
not necessarily the installed version) raises DRT-1231 when none of a
pin's access points lies inside the routing window; in a repair pass the
window's pins come from the nets' existing wires. That mechanism was read,
not traced to this pin. A route from the global router's guides has no
existing wires, so the hook now draws the nets before the one detailed
route of the stage:

* ``flow/clock_route.tcl`` (``PRE_DETAIL_ROUTE_TCL``) plans each net,
  moves the cells whose clock pins have no room for a via stack, draws the
  nets as special nets without guides, and keeps the plans.
* The detailed router keeps the special wires as they are and routes every
  other net around them.
* ``flow/clock_route_restore.tcl`` (``POST_DETAIL_ROUTE_TCL``) draws each
  net again from its plan as a regular routed wire and clears the special
  flag, before the stage's antenna check and its test that every net is
  routed.

A first try of this order (with the planning of 6ff2f5e, 156 nets drawn) on
run r13's global-route database reached the end of the router's first
iteration with 50,926 violations, against 50,218 in run r13's own route,
and was stopped there to start run r14 with the script of 01e3857.

Changes to the plan
-------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Cause
     - Effect on the plan
   * - Cells move by whole sites up to 60 on either side and up to three
       rows up or down (a row costs ten sites), in the row's orientation
     - ``clkbranch_clk_2_3``, ``clkbranch_clk_1_105`` and
       ``clkleaf_clk_38`` had no free site within 30 in their own rows
       (a probe of each found every neighbouring site taken)
     - 18 cells moved, none left; ``clkbranch_clk_2_3`` by 1.080 um and one
       row, ``clkbranch_clk_1_105`` by 0.054 um and three rows,
       ``clkleaf_clk_38`` by 0.648 um and one row, the rest by one or two
       sites in their rows
   * - A moved cell keeps one free site beside a cell with more than one
       signal pin per site
     - The move step tested only overlap, so a move could break the
       padding rule
     - ``make check-rules`` on the planned database: padding 0
   * - The global router follows the moves incrementally
     - Before detailed routing the nets of a moved cell need guides that
       reach its pins at their new places
     - Guides of the moved cells' 32 nets are routed again
   * - A net whose comb shape fails on a pin tries the other shape, with
       the tracks and keep-outs of the failed try given back
     - ``clkbranch_clk_2_6_clk`` found no free M6 branch for one pin under
       an M7 trunk
     - The net is drawn with an M6 trunk and M7 columns

.. code-block:: text

    clock_route: 160 clock nets above the last buffer level
    clock_route: 18 cells moved, 0 not, 32 nets to route again
    clock_route: no free M6 branch for a pin of clkbranch_clk_2_6_clk
    clock_route: 160 nets, 160 planned, 0 failed, 11283.4 um estimated
    clock_route: special wires drawn for 160 nets

First try: routed clean, stopped on writing the result
--------------------------------------------------------

The first try (script of 01e3857, 8 threads) planned all 160 nets in five
minutes, and the detailed router kept the drawn nets and routed every other
net around them to zero violations, much as run r13's own route did:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - Violations, run r14 first try
     - 50,713
     - 8,741
     - 6,137
     - 160
     - 5
     - 0
   * - Violations, run r13
     - 50,218
     - 8,514
     - 6,010
     - 171
     - 12
     - 1, 1, 0

It then stopped while writing its result into the database, after 1 h
50 min (26.2 GB peak), so no database was written:

.. code-block:: text

    [INFO DRT-0198] Complete detail routing.
    [ERROR DRT-0300] Preferred access point is not found
    Error: detail_route.tcl, 54 DRT-0300

Cause, as read in the same public copy of the router's source
(``io::Writer::updateDbAccessPoints``):
before it writes the wires, the router stores each instance's preferred
access points in the database, and DRT-0300 means that an access point of
an instance has no database copy because its pin-access class was not
among those the router updated. The global-route stage runs ``pin_access``
and stores access points for the placement before the moves; the 18 moved
cells (four of them into other rows and orientations) no longer match the
stored classes. Which instance failed was not printed. The fix, in the
script of the commit that records this: when cells moved, the hook runs
``pin_access`` again after the moves, so that the stored access points
match the placement the router sees, as they did in run r13.

Second try: the router kept a design read before the drawing
------------------------------------------------------------

The second try ran ``pin_access`` in the hook right after the moves and
before the drawing, and ran the stage at 14 threads to finish sooner. The
hook's ``pin_access`` wrote its access points without DRT-0300, but the
detailed router then stopped in its second iteration (44 min 44 s, 27.4 GB
peak) on the clock nets themselves:

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 52391.
    [ERROR DRT-0255] Maze Route cannot find path of net clkbranch_clk_1_4_clk in worker of routeBox ( 6840 110580 ) ( 10830 114570 ).
    [ERROR DRT-0255] Maze Route cannot find path of net clkbranch_clk_1_11_clk in worker of routeBox ( 14820 126540 ) ( 18810 130530 ).

The log shows why. The router read the design once, for the hook's
``pin_access`` (``Number of snets: 2``), and ``detailed_route`` did not read
it again (no second ``DRT-0150 Reading design``), so it routed the 160
clock nets as regular nets whose guides the hook had cleared. In the first
try the router read the design after the drawing (``Number of snets: 162``).

Third try: pin access after the drawing crashes
-----------------------------------------------

The third try moved ``pin_access`` to the end of the hook, after the nets
were drawn and special, and asked the router for its first iteration only
(``DETAILED_ROUTE_END_ITERATION = 1``), to reach a database within the
time left for the trial. The router now read the design with the special nets
(``Number of snets: 162``), but ``pin_access`` crashed when it wrote the
access points (13 min 39 s, 3.7 GB):

.. code-block:: text

    [INFO DRT-0166] Complete pin access.
    Signal 11 received
     2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*) in /usr/local/bin/openroad.bin
     3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*) in /usr/local/bin/openroad.bin
     5# drt::TritonRoute::pinAccess(std::vector<odb::dbInst*, std::allocator<odb::dbInst*> > const&) in /usr/local/bin/openroad.bin

The crash was not traced further.

Where it stands
---------------

No try wrote a routed database, so run r14 gives no figure for the product
rule, the clock tree or the timing; every closure figure stays run r13's.
What the first try shows is that the router, given the 160 drawn nets as
special wires, routes every other net to zero violations in the same six
iterations as run r13.

The committed flow keeps the hook as the first try ran it (no
``pin_access`` in the hook) and makes it opt-in, ``GACRUX_CLOCK_ROUTE = 1``
(default 0), so that ``make signoff`` still routes as run r13 did.

Next step, from the three tries: the stored pin access only goes stale
because cells move after the global-route stage ran ``pin_access``. Moving
the cells before it (in a hook ahead of global routing, or when the tree
stage places the upper tree's cells) leaves nothing stale, and the hook
ahead of detailed routing then only draws. The work stopped at its time
limit before this could be written and run.

Run logs read for this record: the route stage's log of each try
(``5_2_route.log``), the hook's lines in it, and the planning runs of the
probe and plan-only databases on run r13's ``5_1_grt.odb``.

The next step was taken in run r15 (``runs/clock-route-r15.rst``).

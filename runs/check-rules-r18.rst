Product-rule check of run r18
=============================

``make check-rules`` on run r18's final database (``6_final.odb`` of the
closing ``make signoff``, flow of 335c6c2 from the tree stage on), run by
that ``make signoff`` among its final checks. Summary lines of the report:

.. code-block:: text

    check_rules: clock clk has 1514 nets
    check_rules: clock fclk has 83 nets
    check_rules: 0 nets of signal type CLOCK lie outside the timer's clock network and are not checked
    check_rules: 160 of 1597 clock nets are above the last buffer level
    check_rules: 0 masters with more than one signal pin per site
    check_rules: 0 crowded cells placed
    check_rules: die outline of 2 rectangles
    check_rules: M6 reserves 789 horizontal tracks from 0.016 um in 0.256 um steps
    check_rules: M7 reserves 1577 vertical tracks from 0.016 um in 0.256 um steps
    check_rules: 139701 routed nets read
    check_rules: clock layers 0 violations
    check_rules: padding 0 violations
    check_rules: reserved tracks 0 violations
    check_rules: pass

.. list-table::
   :header-rows: 1

   * - Rule
     - Violations
   * - Clock nets above the last buffer level on M6 and M7 only
     - 0 (1,865 on run r13, before the flow drew these nets)
   * - Padding of cells with more than one signal pin per site
     - 0
   * - Reserved M6 and M7 tracks free
     - 0

The 160 nets above the last buffer level are drawn by
``flow/clock_route.tcl`` in the route stage; the check accepts their via
stacks below M6 because each piece lies within 0.128 um of a pin of its
net. As in run r13, the check derives no master with more than one signal
pin per site from the loaded LEFs, so the padding rule has no cell to
judge.

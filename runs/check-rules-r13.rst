Product-rule check of run r13
=============================

``make check-rules`` on run r13's final database (``6_final.odb`` of the
closing ``make signoff``, flow of b31ff9d). Summary lines of the report:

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
    check_rules: 139718 routed nets read
    check_rules: clock layers 1865 violations
    check_rules: padding 0 violations
    check_rules: reserved tracks 0 violations
    check_rules: fail (1865 violations)

.. list-table::
   :header-rows: 1

   * - Rule
     - Violations
   * - Clock nets above the last buffer level on M6 and M7 only
     - 1,865 (111 pieces on M2, 584 on M3, 479 on M4, 691 on M5)
   * - Padding of cells with more than one signal pin per site
     - 0
   * - Reserved M6 and M7 tracks free
     - 0

The clock-layer pieces are the detailed router's climbs from the M1 clock
pins of the gates and buffers to the M6 and M7 grid. The causes and the
trials are in the closure record of run r13. The check derives no master
with more than one signal pin per site from the loaded LEFs, so the padding
rule has no cell to judge here.

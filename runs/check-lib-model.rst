Liberty model check
===================

``make views`` writes a timing model of the ``func`` mode for each corner
with ``write_timing_model``, each in a session of its own, and checks each
model in another session (``scripts/check_lib_model.tcl``). The check reads
the same database, the corner's own libraries and parasitics, and the copy of
the functional constraints that the model was written from. It parses the
model and compares it with the block's own timing, with the derates removed
as ``write_timing_model`` removes them.

.. list-table::
   :header-rows: 1

   * - Class
     - Model figure
     - Block figure
     - Tolerance
   * - Setup and hold of every input bit, for each data edge and clock edge
     - Scalar constraint
     - Data delay from the port against the capture latency and check time,
       worst path end
     - 2 ps or 1%, whichever is larger
   * - Clock-to-output of every output bit, latest and earliest
     - Table entry nearest the 4 fF load of ``func.sdc`` (2.88 fF here)
     - Arrival after the launching edge, with that entry as a pin load
     - 2 ps or 1%
   * - Clock pin capacitance
     - ``capacitance``
     - Pin and wire capacitance of the clock net
     - 0.1 fF or 1%

A pin or arc missing on either side, and a table that can't be read, fail the
check. A setup or hold arc that the block does not time only adds a
requirement at the parent, so it is listed and does not fail. The reset
inputs get four such hold arcs against the other clock, because
``write_timing_model`` launches each input from no clock, which the hold
false paths between ``clk`` and ``fclk`` do not reach.

Runs
----

No routed database existed yet, so no SPEF was extracted and the models were
written and checked on parasitics estimated from placement, which each
script's output marks as development only. The databases were the placed
(``3_place.odb``) and clock-tree (``4_cts.odb``) databases of the current full
run, copied to a work area::

    make views-lib VIEWS_ODB=<work>/4_cts.odb VIEWS=<work>/views FLOW_WORK=<work>/flow \
        FLOW_VARIANT=<variant> NUM_CORES=4 VIEWS_PARASITICS=placement
    make check-lib-model-selftest VIEWS_ODB=<work>/4_cts.odb VIEWS=<work>/views ...

Worst difference of each class, model less block:

.. list-table::
   :header-rows: 1

   * - Class
     - Figures
     - ``3_place`` slow (ps)
     - ``4_cts`` slow (ps)
     - ``4_cts`` fast (ps)
   * - Setup
     - 574
     - 0.00
     - 0.00
     - 0.00
   * - Hold
     - 570
     - 0.00
     - 0.00
     - 0.00
   * - Clock-to-output, latest
     - 202
     - -2.12
     - -2.12
     - -3.37
   * - Clock-to-output, earliest
     - 202
     - +3594.81
     - +83.33
     - +49.22
   * - Clock pin capacitance (fF)
     - 2
     - 0.00
     - 0.00
     - 0.00
   * - Verdict
     -
     - fail
     - fail
     - fail

The ``4_cts`` run at the slow corner printed::

    check_lib_model: DEVELOPMENT ONLY, parasitics estimated from placement, no SPEF read
    check_lib_model: setup 574 figures, worst difference +0.00 ps at in_data[14] clk rise fall
    check_lib_model: hold 570 figures, worst difference +0.00 ps at in_data[99] clk rise fall
    check_lib_model: clock-to-output max 202 figures, worst difference -2.12 ps at res_data[12] clk rise rise
    check_lib_model: clock-to-output min 202 figures, worst difference +83.33 ps at rf_data_ready fclk rise fall
    check_lib_model: clock pin capacitance 2 figures, worst difference +0.00 fF at fclk
    check_lib_model: clock-to-output min in_ready clk rise rise: model 549.22, block 477.97, difference +71.25 ps over 4.78
    check_lib_model: clock-to-output min res_data[12] clk rise rise: model 568.51, block 542.05, difference +26.45 ps over 5.42
    check_lib_model: fail (202 faults)

Every class agrees except the earliest clock-to-output, which misses on all
202 figures. ``write_timing_model`` writes one clock-to-output table for each
output, from the latest arrival only, and the parent uses it for the earliest
arrival too. The block's own earliest arrival is lower because hold analysis
takes the cells' minimum pin capacitances along the whole clock tree. The
clock of the ``res_data[12]`` flop arrives at 364.5 ps early and 387.3 ps
late at the slow corner without derates, and the listed ``res_data`` bits
leave 26 to 31 ps earlier than the model says at the slow corner and 17 to
21 ps earlier at the fast corner. Other outputs (``in_ready``,
``rf_data_ready``, ``res_valid``) differ by up to 83 ps, and their paths were
not traced one by one. The model therefore overstates the earliest output
times, which is optimistic for hold in the parent. This is not fixed, so
``make views`` fails at the model check after writing and checking both
corners. On ``3_place`` the clocks propagate through nets without a tree, and
its earliest figures only show that the script runs.

Check seen failing
------------------

``make check-lib-model-selftest`` copies the slow model of the ``4_cts`` run
with its first setup value 50 ps larger and runs the check on the copy. The
target passes only if the check fails and names that pin::

    check_lib_model_selftest: frst_n setup -9.95433 ps made 40.04567 ps
    check_lib_model: setup 574 figures, worst difference +50.00 ps at frst_n clk rise rise
    check_lib_model: setup frst_n clk rise rise: model 40.05, block -9.95, difference +50.00 ps over 2.00
    check_lib_model: fail (203 faults)
    check_lib_model_selftest: pass

A truncated model, a value that is not a number and a model without one
input pin each failed the check on a small test design.

Not run
-------

The SPEF extraction of either corner, the models and checks on extracted
parasitics, and ``make views`` as a whole (GDS, abstract, netlists and SDC
views) wait for a routed database. On ``4_cts`` the SPEF step stopped as it
should (``views_misc: FAIL no parasitics extracted for slow, is the database
routed?``), and both mode SDCs were written on estimated parasitics. The
netlist step wrote both netlists from the floorplan database.

The check has not yet printed its pass verdict on any model, because every
model so far misses on the earliest clock-to-output figures.

Liberty model check
===================

``make views`` writes two timing models of the ``func`` mode for each corner
and checks both against the block in another session
(``scripts/check_lib_model.tcl``). The late model
(``gacrux_me_<corner>.lib``) is written by ``write_timing_model`` and carries
the latest clock-to-output arrivals. The early model
(``gacrux_me_<corner>_early.lib``, written by ``scripts/views_lib_early.tcl``)
carries the earliest. You read them together at the parent for each corner::

    read_liberty -max gacrux_me_slow.lib
    read_liberty -min gacrux_me_slow_early.lib

The two libraries have different names (``gacrux_me_slow`` and
``gacrux_me_slow_early``) and the same cell, ``gacrux_me``. OpenSTA uses a
``-min`` library only for cells whose name matches the linked cell, and it
ignores one with another cell name without a message. Two libraries with the
same name draw warning 1140 (``library gacrux_me_slow already exists``). On a
small parent netlist with propagated clocks, ``in_ready`` rose at 477.97 ps in
min analysis and 549.22 ps in max analysis, which are the slow-corner figures
of the two models.

The check reads the same database, the corner's own libraries and
parasitics, and the copy of the functional constraints that the late model
was written from. It parses both models and compares them with the block's
own timing, with the derates removed as ``write_timing_model`` removes them.

.. list-table::
   :header-rows: 1

   * - Class
     - Model figure
     - Block figure
     - Tolerance
   * - Setup and hold of every input bit, for each data edge and clock edge
     - Late model, scalar constraint
     - Data delay from the port against the capture latency and check time,
       worst path end
     - 2 ps or 1%, whichever is larger
   * - Latest clock-to-output of every output bit
     - Late model, table entry nearest the 4 fF load of ``func.sdc``
       (2.88 fF here)
     - Latest arrival after the launching edge, with that entry as a pin load
     - 2 ps or 1%
   * - Earliest clock-to-output of every output bit
     - Early model, same entry
     - Earliest arrival, same load
     - 2 ps or 1%
   * - Clock pin capacitance
     - Late model, ``capacitance``
     - Pin and wire capacitance of the clock net
     - 0.1 fF or 1%
   * - Everything else in the early model
     - Early model without its clock-to-output tables
     - Not timed, the late model without those tables instead
     - Exactly equal

A missing early model, a pin or arc missing on either side, and a table that
can't be read, fail the check. The library names must differ. A setup or hold
arc that the block does not time only adds a requirement at the parent, so it
is listed and does not fail. The reset inputs get four such hold arcs against
the other clock, because ``write_timing_model`` launches each input from no
clock, which the hold false paths between ``clk`` and ``fclk`` do not reach.

Early model
-----------

``write_timing_model`` writes one clock-to-output table for each output and
edge, from the latest arrival only, and a parent reading that model alone
uses it for hold too. The first check of the late model showed every
earliest arrival below the model, by up to 83 ps.

``report_checks -path_delay min`` and ``max`` on the clock-tree database show
two causes. The four handshake outputs (``in_ready``, ``res_valid``,
``rf_req_valid``, ``rf_data_ready``) are the AND of the handshake register and
the domain's synchronized reset, built as a NOR2 behind the reset's test-mode
selection (an inverter and an OA21). Their earliest and latest paths
therefore start at different flops with different logic behind them. Every output is also earlier in min
analysis, which takes the lower bound of each pin's capacitance range in the
ASAP7 libraries (about 75% of the nominal value) on the clock tree and the
data path alike. That is the whole difference for the outputs driven straight
from a flop (the ``res_data[12]`` flop is clocked at 364.5 ps early and
387.3 ps late at the slow corner). No hold buffer lies on the traced paths.
The slow corner's ``in_ready`` paths, without a load, are::

    min  287.91 ^ u_unpack.in_ready$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
         435.35 ^ _226188_/Y (NOR2x1_ASAP7_75t_R)
         469.16 ^ in_ready (out)
    max  305.18 ^ u_rst_in.u_second/CLK (DFFASRHQNx1_ASAP7_75t_R)
         454.22 v _226187_/Y (OA21x2_ASAP7_75t_R)
         505.75 ^ _226188_/Y (NOR2x1_ASAP7_75t_R)
         540.36 ^ in_ready (out)

``views_lib_early.tcl`` times the block as the check does, in a session of
its own after the late model. For each output, clock edge and output edge it
takes the block's earliest less its latest arrival at the table entry nearest
4 fF and adds that difference to every entry of the late model's
``cell_rise`` or ``cell_fall`` table. Transition tables, setup and hold
constraints, pin capacitances and the clock tree arcs are copied unchanged,
and the library gets the suffix ``_early``. A comment at the head of the file
states the construction. The differences it applied:

.. list-table::
   :header-rows: 1

   * - Outputs
     - Tables
     - Slow (ps)
     - Fast (ps)
   * - ``in_ready``
     - 2
     - -71.25 to -68.93
     - -34.67 to -30.63
   * - ``res_valid``
     - 2
     - -79.04 to -45.72
     - -49.34 to -37.35
   * - ``rf_data_ready``
     - 2
     - -83.25 to -79.96
     - -37.64 to -35.49
   * - ``rf_req_valid``
     - 2
     - -45.81 to -42.21
     - -19.98 to -16.65
   * - ``res_data``
     - 98
     - -32.97 to -27.45
     - -21.98 to -19.61
   * - ``rf_req_addr``
     - 48
     - -21.42 to -17.31
     - -12.35 to -10.78
   * - ``scan_out``
     - 48
     - -32.01 to -18.42
     - -22.07 to -11.35

Runs
----

No routed database existed yet, so no SPEF was extracted and the models were
written and checked on parasitics estimated from placement, which each
script's output marks as development only. The database was the clock-tree
database (``4_cts.odb``) of the full run, copied to a work area::

    make views-lib VIEWS_ODB=<work>/4_cts.odb VIEWS=<work>/views FLOW_WORK=<work>/flow \
        FLOW_VARIANT=<variant> NUM_CORES=4 VIEWS_PARASITICS=placement
    make check-lib-model-selftest VIEWS_ODB=<work>/4_cts.odb VIEWS=<work>/views ...

Worst difference of each class, model less block, before the early model
(one model for both analyses) and after it:

.. list-table::
   :header-rows: 1

   * - Class
     - Figures
     - Before, slow (ps)
     - Before, fast (ps)
     - After, slow (ps)
     - After, fast (ps)
   * - Setup
     - 574
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - Hold
     - 570
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - Clock-to-output, latest
     - 202
     - -2.12
     - -3.37
     - -2.12
     - -3.37
   * - Clock-to-output, earliest
     - 202
     - +83.33
     - +49.22
     - -2.12
     - -3.37
   * - Clock pin capacitance (fF)
     - 2
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - Verdict
     -
     - fail (202 faults)
     - fail (202 faults)
     - pass
     - pass

The slow corner printed::

    check_lib_model: gacrux_me_slow.lib, library gacrux_me_slow, 408 pins read
    check_lib_model: gacrux_me_slow_early.lib, library gacrux_me_slow_early, 408 pins read
    check_lib_model: early model compared with the late model outside its clock-to-output tables
    check_lib_model: setup 574 figures, worst difference +0.00 ps at in_data[14] clk rise fall
    check_lib_model: hold 570 figures, worst difference +0.00 ps at in_data[99] clk rise fall
    check_lib_model: late clock-to-output 202 figures, worst difference -2.12 ps at res_data[12] clk rise rise
    check_lib_model: early clock-to-output 202 figures, worst difference -2.12 ps at res_data[12] clk rise rise
    check_lib_model: clock pin capacitance 2 figures, worst difference +0.00 fF at fclk
    check_lib_model: pass

The early figures miss the block by exactly the late model's own
interpolation error, because each early table is the late table moved by the
block's own difference at the same entry.

Check seen failing
------------------

``make check-lib-model-selftest`` first runs the check with the early model
missing, which must stop at once and name the file. It then copies both slow
models, raises the late model's first setup value and every entry of the
early model's first rising clock-to-output table by 50 ps, and runs the check
on the copies. The target passes only if the check fails and names both
pins::

    check_lib_model_selftest: frst_n setup -116.46460 ps made -66.46460 ps
    check_lib_model_selftest: in_ready early cell_rise raised by 50 ps
    views: check_lib_model_selftest without an early model
    check_lib_model: fail (no <work>/views/work/selftest/absent_early.lib)
    views: check_lib_model_selftest
    check_lib_model: setup 574 figures, worst difference +50.00 ps at frst_n fclk rise rise
    check_lib_model: early clock-to-output 202 figures, worst difference +50.00 ps at in_ready clk rise rise
    check_lib_model: setup frst_n fclk rise rise: model -66.46, block -116.46, difference +50.00 ps over 2.00
    check_lib_model: early clock-to-output in_ready clk rise rise: model 527.97, block 477.97, difference +50.00 ps over 4.78
    check_lib_model: fail (3 faults)
    check_lib_model_selftest: pass

The third fault is ``frst_n`` itself, whose setup value now differs between
the two models.

A truncated model, a value that is not a number and a model without one
input pin each failed the check on a small test design.

Limits of the early model
-------------------------

The difference is taken at one load, so at other loads the early table keeps
the slope of the late table. The early model also keeps the late output
transitions and pin capacitances, although min analysis in the block sees
the ``clk`` net at 2.35 fF against 2.90 fF in the model. Neither was
measured at the parent.

Run r13, extracted
------------------

On run r13's final database and SPEF the first check failed on
clock-to-output at both corners, with setup, hold and capacitance within
the tolerance::

    check_lib_model: late clock-to-output 202 figures, worst difference -45.84 ps at res_data[12] clk rise rise
    check_lib_model: early clock-to-output 202 figures, worst difference -45.84 ps at res_data[12] clk rise rise
    check_lib_model: fail (181 faults)

The fast corner read -23.67 ps at the same output. ``write_timing_model``
builds an output's table from its driver's own table and leaves out the
routed wire to the port, 16.6 fF on ``res_data[12]``, which the placement
estimates had kept short. The early step now moves each late table onto
the block's latest arrival at the load point as well, and writes a note
into the model. The check then agrees at that point by construction, so on
these models it checks the move, the setup and hold values and the clock
pins; the slope of each table away from the load point is the tool's and
is not checked.

Not run
-------

The development figures above rest on estimated parasitics. The runs on
run r13's extracted database are in the section before and in the closure
record of run r13.

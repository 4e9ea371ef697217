==========================================================
Probe simulation p27: timing figures of the specifications
==========================================================

Probe simulation p27 measured the timing figures that the design
specification and the interface specification give for the refill, the
refiner, the block interval, the latency of an isolated block and the fabric
side of the resets. A verification had found several of them false or too
open: the refill budget bounded no fabric latency, the stall after a jump
and the refinement table were out of date, the first result of a block had
no stated latency, and two reset sentences did not hold for a flop output.
The figures now in both documents are p27's own.

Method
======

The RTL is that of 4f51ca6 (unchanged since af0c702, release 1.0). The
harness in ``tb/probes/`` is a measurement tool and no test:
``gacrux_me_probe.sv`` instantiates the committed testbench and watches the
scheduler, the search engine, the refiner and the refill from outside it.
``run_probes.py`` copies ``tb/gacrux_me_tb.sv`` with one change, a parameter
``N_COL`` passed to the design, because the bench itself sets no parameter
and the design's default is 8. It builds both widths with Verilator 5.046
under the sign-off bench's flags (``--timing``, ``--x-initial unique``,
``--x-assign unique``), with the two kit cells of the RTL modelled from
their Liberty functions and the kit's SRAM model with its write corrected,
as the sign-off simulation does. It writes its own cases with the
reference model into its work folder (four-reference blocks at each ratio,
three rows of ten blocks with a jump at each new row, and blocks sent into
an idle engine). Every run uses ``clk`` at 943 ps and ``fclk`` at 1,250 ps,
and every bench run in it ended with BENCH PASS. ::

    python3 tb/probes/run_probes.py
    ...
    probes: [   451 s] done, every run gave its result

The fabric latency *L* is the bench fabric's own delay, fixed through
``+latency=L``: a word's ``rf_data_valid`` rises *L* ``fclk`` cycles after
the edge that takes its request. ``+stall=0`` holds ``rf_req_ready`` and
``res_ready`` high. With the bench's own settings (latency 4 to 12, 10%
fabric stalls) the harness prints ``FIGURE block_cycles 2048.0`` at
``N_COL`` = 8 and 1024.0 at 16. ``signoff run signoff/gacrux_me.toml
--only bench`` on the same checkout passed its 16 items with
``bench_block_cycles=2048``.

Results
=======

Workload block interval (``case=workload``, FIGURE of the bench, clk
cycles) against the fabric latency:

=========  ============  =============
Latency    ``N_COL`` 8   ``N_COL`` 16
=========  ============  =============
10 to 30   2,048         1,024
36         2,048         1,024
38                       1,064.7
50         2,048         1,319.1
80         2,048         1,954.4
84         2,048
86         2,083.5
90         2,167.5       2,167.5
100        2,384.8       2,384.8
120        2,803.1       2,803.1
160        3,650.4       3,650.4
=========  ============  =============

Past the knee each ``fclk`` cycle adds 21.2 ``clk`` cycles, which is 16
round trips a block: a one-word move is 64 words and at most 16 are in
flight. In every run that listed its requests (the spans and jumps below,
latencies 2 to 80), each move's first request came after the last word of
the move before it was taken.

Refill spans (``fclk`` cycles from the first request taken to the last,
``N_COL`` = 8):

=========  ==================  ===================
Latency    64-word step        512-word window
=========  ==================  ===================
2, 4, 10   75                  610
12         75 to 76            610 to 611
14         81 to 83            682 to 685
20         99 to 100           856 to 857
30         128 to 130          1,166 to 1,167
80                             2,716 to 2,717
=========  ==================  ===================

Four jumps at a new row (``probe_jump``, extra cycles over the four
intervals that follow each jump, two jumps a run):

=========  ==================  ==================
Latency    ``N_COL`` 8         ``N_COL`` 16
=========  ==================  ==================
4          525 to 526          2,064 to 2,065
10         558 to 559 (0.11%)  2,097 (0.85%)
30         3,612 to 3,615      5,151 to 5,154
80         12,093 to 12,097    12,917 to 12,920
=========  ==================  ==================

Refinement cycles, entry taken to result queue write, less any wait for
room in the queue, over 805 refinements at each width of the testbench
cases and the probe cases at latency 10 and no stalls. Both widths gave the same
figures, and the twelve testbench runs with their own stalls gave no cycle
more:

============================  ==========  =============================
Ratio                         Before      p27
============================  ==========  =============================
1:2                           244 to 254  245 to 255
1:1                           251 to 256  251 to 255
1.5                           303 to 330  320 to 331
1.75                          355 to 360  356 to 367
1:1 across, 2:1 down          383         384 to 391
2:1                           391 to 392  391
1:1 across, 15800 down        none        303 to 316
============================  ==========  =============================

The ``case=edges`` run skips neighbours outside the window and goes down to
189 cycles at 1:1, 217 at 1.5 and 375 at 2:1.

Blocks of four references at one window position (12 blocks, intervals
after the first two):

============================  ===============  ===============  ============================
Ratio                         Refinement       Interval at 8    Interval at 16
============================  ===============  ===============  ============================
1:1                           1,012 to 1,020   2,044 to 2,052   1,020 to 1,028
1:1 across, 2:1 down          1,545 to 1,564   2,041 to 2,055   1,547 to 1,568 (mean 1,557)
2:1                           1,564            4,096            2,048
============================  ===============  ===============  ============================

An isolated block (``probe_isolated``, each block after 12,000 idle
cycles) gives at every ratio, counted in ``clk`` edges from the edge that
takes its last row beat: the search command taken 3 later, its first read
22 later at ``N_COL`` = 8 (25 at 16), the reads, the best candidate 11
after the last read (12), the refiner's take 2 later, its refinement, and
``res_valid`` rising at the edge of the result queue write. At 1:1 and 1:2
that is 795 to 805 edges at 8 and 543 to 553 at 16.

Resets, in ``fclk`` edges (``N_COL`` = 8). With ``frst_n`` alone the
synchronized reset is released at the 2nd edge after ``frst_n`` rises,
``rf_data_ready`` rises at the 6th and ``rf_req_valid`` at the 7th. When
``rst_n`` falls 0 to 3 edges after ``frst_n`` rises, its copy asserts at the
2nd edge after the fall and ``rf_data_ready`` rises at the 3rd, which is
the 3rd to 6th edge after ``frst_n`` rose (5th for a fall 2 edges after).
With ``rst_n`` alone in mid-refill the copy asserts at the 2nd edge and the
discard starts at the 3rd. ``rf_data_ready`` was high through every edge of
the discard, and was already high before it in these runs.

Changes
=======

The design specification now gives, under Pipelines, the edge at which a
search command counts as accepted, each hand-off to ``res_valid``, and the
latency of an isolated block. Refill bandwidth states the span of a step
with the latency that it assumes, the 16 words in flight, the order of
moves and the latency up to which the workload keeps its interval. Stall
after a jump gives p27's cost with its latency and share. Refinement time
has one table of the RTL as built, with a row for a vertical scale just
below 1:1, and the Block interval table takes p27's refinement sums and
intervals. The interface specification states the span of a step with its
conditions, that a move starts when the previous one has returned all its
words, the edge from which the discard of ``rst_n`` raises
``rf_data_ready``, alone and after ``frst_n``, and that ``rf_data_ready``
rises one cycle before ``rf_req_valid`` after ``frst_n``.

Not measured or not matched
===========================

* The verification saw 256 cycles at 1:1, up to 392 at 2:1 and the mixed
  ratio, and 802 to 806 cycles for an isolated block. p27 saw at most 255,
  391 and 805, in every run above and in the twelve testbench runs with
  their stalls.
* The throughput knees lie between 84 and 86 ``fclk`` cycles at
  ``N_COL`` = 8 and between 36 and 38 at 16. Odd latencies there were not
  run. The verification gave 80 and 30 from coarser steps.
* The simulation has no synchronizer delay, so every copy of a reset
  asserted at the 2nd edge. The 4th edge after ``rst_n`` falls, which the
  interface allows for a late capture, was not seen.
* With ``rst_n`` alone, ``rf_data_ready`` was never low before the discard,
  because the data FIFO never filled. The edge at which the discard raises
  it was seen only after ``frst_n``.
* The interface's ``frst_n`` row said that ``rf_data_ready`` rises one
  cycle after ``rf_req_valid``. In p27 it rose one edge before (6th against
  7th edge), and the row was changed to name the two signals in that
  order. Only the early synchronizer capture was simulated. Probe
  simulation p28 below found the two rising at the same edge too.
* Runs at other clock phases, with stalls on ``rf_req_ready``, and netlist
  simulations were not made.

Probe simulation p28: frst_n in a whole-window move
===================================================

The ``frst_n`` row of the interface specification (First transfer after
a reset) said, after p27, that ``rf_req_valid`` can rise one cycle after
``rf_data_ready``. p27 had applied ``frst_n`` only 300 and 900 ps after an
``fclk`` edge, with the bench's fabric stalls. p28 applies it at more
phases with ``rf_req_ready`` held high.

Method: the harness of p27 with the section ``fabric_reset`` added, on the
RTL and bench of 5732e5b (RTL unchanged since release 1.0), ``N_COL`` = 8,
``clk`` at 943 ps and ``fclk`` at 1,250 ps::

    python3 tb/probes/run_probes.py --work DIR --jobs 8 fabric_reset
    ...
    probes: [    59 s] done, every run gave its result

Each run starts the workload case (``+stall=0``, so ``rf_req_ready`` is
always high) with the fabric latency fixed at 5, 10 or 20 ``fclk`` cycles.
The first moves are the four whole-window moves of 512 requests. Once 1,
2, 3, 5, 8, 13, 21, 34, 55, 89, 144 or 200 requests have been taken,
``frst_n`` falls 5, 40, 80, 120, 160, 200, 450, 700, 950 or 1,200 ps after
an ``fclk`` edge, through the bench's own reset task, stays low for
10,000 ps (8 ``fclk`` cycles) and rises at the same phase. The
``clk`` phase at the rise differs with the number of requests taken.
``rst_n`` stays high. 360 runs; the table counts, for each latency and
band of the rise's phase, the ``fclk`` edges after the rise after which
``rf_data_ready`` and ``rf_req_valid`` are first high:

=======  ===============  =================  ================  ====
Latency  Rise after edge  ``rf_data_ready``  ``rf_req_valid``  Runs
=======  ===============  =================  ================  ====
5        1 to 200 ps      6                  6                 21
5        1 to 200 ps      6                  7                 51
5        201 to 1,249 ps  6                  7                 36
5        201 to 1,249 ps  6                  8                 12
10       1 to 200 ps      6                  6                 21
10       1 to 200 ps      6                  7                 51
10       201 to 1,249 ps  6                  7                 36
10       201 to 1,249 ps  6                  8                 12
20       1 to 200 ps      6                  6                 12
20       1 to 200 ps      6                  7                 60
20       201 to 1,249 ps  6                  7                 37
20       201 to 1,249 ps  6                  8                 11
=======  ===============  =================  ================  ====

``rf_data_ready`` rose at the 6th edge in every run. ``rf_req_valid``
rose at the same edge in 54 of the 216 runs whose rise came at most
200 ps after an edge, and one or two edges later in the others; it never
rose before ``rf_data_ready``. Both ``fclk`` sides of the refill FIFOs
leave the same synchronized fabric reset and stay blocked for the same 3
cycles, so the reader of the request FIFO can load the first request of
the restarted move at the edge at which ``rf_data_ready`` rises, when the
core side's write has crossed by then. The ``frst_n`` rows of the
interface specification and the integration notes now say that
``rf_data_ready`` rises at the sixth or seventh edge and ``rf_req_valid``
can rise at the same edge; the seventh is the late synchronizer capture,
which the simulation, with no synchronizer delay, does not show.

The same record's span of a jump at a fabric latency of 30 (1,166 to
1,167 ``fclk`` cycles, p27 above) now stands in the design specification
in place of 1,166 alone.

The section ``resets`` of p27, run again on the changed harness (its
reset runs keep 201 requests taken before the reset), gave p27's two
reset tables unchanged.

Not measured in p28: ``N_COL`` = 16, a reconfiguration's move after the
windows are filled (the runs reset the first fills, which are moves of the
same kind), stalls on ``rf_req_ready``, and the netlist.

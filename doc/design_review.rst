=======================
Gacrux-ME design review
=======================

The plan was read against the customer requirements only, before any
design work, to find faults that can be shown. Each finding was worked
through with a concrete failing case, step by step, and the budgets it
touches were recomputed. The plan was then fixed, and the specification
carries the fix. Findings 1 to 13 come from that review. S1 to S6 come
from a second reading of the fixed plan, and each was settled in the
specification in the same way. L1 came from the first synthesis count
after the plan was fixed. Its change to the scan ports was then reviewed
in the same way on its own, which found L2 and L3.

The covering run is one of the testbench runs, named by its plusargs as
in the verification section of the specification, the RTL latency
assertion, placed timing at the slow corner (SS), a sign-off check (``ir``
or ``slack``), or the first synthesis count.

.. list-table::
   :header-rows: 1
   :widths: 5 14 27 7 27 20

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A window move stalls the input stream
     - Four 1:1 references with a move every block. The configuration of
       reference 3 for block N + 1 waits until block N has refined
       reference 3, at about cycle 1,240, so a block takes about 1,250
       cycles instead of 1,024.
     - High
     - One pending copy of the settings per reference, made active when
       earlier blocks have finished with the reference. ``in_ready`` falls
       only for a second pending configuration.
     - ``case=workload,test=workload``. It measures 2,048 cycles at
       ``N_COL`` = 8, which is the search time of four references, so the
       moves cost nothing. The goal of 1,024 holds only at 16 and is open.
   * - 2
     - A configuration applied at once corrupts blocks in flight, and a
       scale change at the same origin reuses old samples
     - A change from 16384 to 32768 makes the rest of block N's search
       and refinement use 2:1 positions. A change of scale or picture at
       the same origin requests no refill.
     - High
     - Pending settings as in 1. A change of scale or filter set, or a new
       picture, refills the whole window.
     - ``case=stream,test=newpic_hold``
   * - 3
     - A block buffer is freed before a lagging refiner has copied its
       cost samples
     - Single-reference blocks A (2:1) and B, C, D (1:1). D loads into B's
       buffer at about cycle 768, and the refiner starts B at about 812, so
       B is costed against D.
     - High
     - A buffer is freed only when its last search has ended and the
       refiner has taken its copy.
     - ``case=single``
   * - 4
     - Four lanes and a nine-row hold miss the 16-cycle result latency
     - At 1:1 the last row read leaves 24 horizontal and 32 vertical
       samples, 14 cycles on four lanes, plus at least 6 of pipeline, about
       20 cycles.
     - High
     - Transposed vertical accumulation, so the last row adds one tap. The
       tail as built is 14 cycles, and 15 at worst by analysis.
     - RTL latency assertion (at most 15 cycles to the queue write) in
       every run, ``case=ratios``
   * - 5
     - A SAD column does not close in one cycle
     - 96 ps clock to output, 100 ps sample spread, 220 ps absolute
       difference, 437 ps 17-input tree and 207 ps adder give 1,137 ps with
       derate and setup, against 915 ps.
     - High
     - The differences and the tree's sum and carry are registered. The
       accumulate is one 3:2 level and one adder, about 420 ps.
     - Placed timing at SS, ``slack``
   * - 6
     - Widths other than 8 and 16 need two reads a row at 1:1
     - At ``N_COL`` = 12 the passes start at offsets 0, 12 and 8, so two of
       three passes need two reads and a block takes 2,560 cycles, slower
       than 2,048 at 8.
     - High
     - ``N_COL`` is 8 or 16, chosen by the first cell count. The count
       chose 8, where a block takes 2,048 cycles. The goal of 1,024 holds
       only at 16.
     - First synthesis count, ``case=workload,test=workload``
   * - 7
     - A reset of one domain alone breaks both asynchronous FIFOs
     - ``rst_n`` alone with the fabric side's pointers at 13 and 4. The
       fabric side resends old requests and the core reads 13 words from an
       8-entry FIFO. ``frst_n`` alone leaves the core's pointers at 11 and
       6.
     - High
     - Each reset is copied into the other domain, and either clears both
       sides of both FIFOs. Readers see empty and writers full during and
       just after it. The discard counter is on the fabric side, and the
       fabric drops its requests on ``frst_n``.
     - ``case=resets,test=rst_core``, ``case=resets,test=rst_fab``,
       ``case=resets,test=rst_both``, ``case=resets,test=sweep``,
       ``case=resets,test=rst_core`` with ``test_mode=1``
   * - 8
     - Candidates and taps outside the window read aliased slots
     - Window at word 0 and row 64, block at x0 = 0 and y0 = 80. The
       candidates ``dx`` = -16 to -1 read slot 7, which holds x = 112 to
       127. At 2:1 an origin one word off aliases the left neighbour's
       taps.
     - High
     - Every candidate and neighbour is checked with its taps against the
       window, and those outside are skipped. A reference with none left
       sets the no-candidate flag. The origin rule is given per ratio.
     - ``case=edges``
   * - 9
     - After a jump the refiner can read slots that are still being
       refilled
     - First block after a jump at 1:1. The search starts when its word
       columns are in, and the right neighbour of ``dx`` = 15 reaches the
       next column, still in flight.
     - Medium
     - A search starts only when the whole window of its reference is
       complete.
     - ``case=edges``, ``case=single``
   * - 10
     - Blocks with mask 0 deadlock the stream
     - Two mask-zero blocks take both buffers, which are freed only when a
       search ends, so ``in_ready`` stays low.
     - High
     - A mask-zero block is taken and dropped with no buffer and no result.
     - ``case=stream,test=newpic_hold``
   * - 11
     - Static drop over the SRAM row exceeds 3%
     - One SRAM at 5 mW is 3.6 W/mm2. Scaled from 2.7% at 1.6 W/mm2 with
       one feed point a bump, the macro footprint reads about 6%.
     - Medium
     - M8 and M9 are densest over the macro row, and feed points are spread
       on the straps under each pad, at a stated bump pitch and pad size.
     - ``ir``
   * - 12
     - The stage budget leaves out clock skew and clock-path derate
     - 96 + 840 + 24 + 80 + 20 = 1,060 ps for a stage built to 800 ps of
       logic.
     - Medium
     - Every stage is sized to about 660 ps of logic.
     - Placed timing at SS, ``slack``
   * - 13
     - The refiner and SAD array cell estimates are short
     - The nine-row hold, the cost copy and four lanes alone take 8,544
       cells against 10,000 for the refiner. The column registers of
       finding 5 add 2,432 flops.
     - Medium
     - Refiner 13,000 and SAD array 28,500 cells, outline about 327 x 163
       um. The first count was far higher, 162,183 cells at ``N_COL`` = 16,
       with the refiner at about 95,000 and the search at about 49,000.
       ``N_COL`` is 8, and after the refiner was reduced to about 54,000
       the design counts 128,379 cells.
     - First synthesis count
   * - S1
     - Old refill words mark a new window valid
     - Reference 2 has rows 24 to 29 outstanding when a new-picture
       configuration invalidates its window. The old words return first, and
       a search reads the old picture in those rows.
     - High
     - A configuration becomes active only when its reference has no
       refill request queued or outstanding.
     - ``case=stream,test=newpic_hold``, in which the fabric holds back
       the last six words of the old picture of reference 1 until 300
       ``fclk`` cycles after its new-picture configuration.
       ``case=stream,test=stalls``
   * - S2
     - The refiner is slower than the search at 1:1 horizontal and 2:1
       vertical
     - A search takes 256 cycles and a refinement about 300, so a one-entry
       refine queue overflows over several blocks and a result is lost.
     - High
     - A search starts only when its result is sure of a place in the
       two-entry refine queue. The block interval is the slower of search
       and refinement.
     - ``case=single``, ``case=ratios``, ``case=ratios,test=stalls``
   * - S3
     - New settings become active while the refiner still filters the last
       row
     - Last read at T, activation at T + 1, last taps computed until about
       T + 10 with the new coefficients.
     - High
     - A block has finished with a reference only when its result is in
       the result queue. The refiner also keeps its own copy of the settings.
     - ``case=stream,test=newpic_hold``, ``case=workload,test=workload``
   * - S4
     - The best integer position passes the window check with its taps
       outside
     - x0 = 0, the 1.5x set and origin 0. ``dx`` = 0 wins and its taps at -3
       to -1 alias to slot 7.
     - High
     - An integer candidate takes part only if its full 8-tap footprint is
       inside, so the refinement's centre always is.
     - ``case=edges``
   * - S5
     - A reset copy that asserts asynchronously reaches running logic of the
       other domain
     - The copy falls just before an ``fclk`` edge. Some flops see it and
       others do not, and the discard count is off by one.
     - High
     - The copy is a two-flop synchronizer of the raw reset, synchronous on
       both edges. Pointers are cleared only while it holds both sides
       blocked. The minimum reset length is 8 cycles of each clock.
     - ``case=resets,test=sweep``
   * - S6
     - A core reset withdraws a refill request that the fabric has not yet
       accepted
     - Valid falls without a transfer, the fabric returns the word anyway,
       and it is taken as the first word after the reset.
     - High
     - The request stays in an ``fclk`` output register that the core reset
       does not clear until it is accepted, and its word is counted for
       discard.
     - ``case=resets,test=rst_core``, ``case=resets,test=sweep``
   * - L1
     - The plan's 16 scan ports cannot hold full scan in chains of 1,000
     - At ``N_COL`` = 8 the ``clk`` domain has 18,779 flops and ``fclk``
       1,091. Fourteen ``clk`` chains of 1,000 take 14,000.
     - High
     - ``scan_in`` and ``scan_out`` are 24 bits wide. Chains 0 to 21 are on
       ``clk`` (about 854 flops each) and chains 22 and 23 on ``fclk``.
     - Scan stitch report and the scan shift simulation
   * - L2
     - The shift-mode check of the placed design counts every scan flop's SE
       pin as unconstrained once the chains are stitched
     - The check frees ``scan_en`` in ``shift`` and forgave only the clock
       gates' SE pins. About 19,870 ``SDFHx1`` SE pins have setup checks
       and no clocked arrival.
     - Medium
     - The check also leaves out the scan flops' SE pins, which the mode
       holds constant.
     - ``make ci-checks``
   * - L3
     - Chain ends lie far from their pins
     - All 50 test pins sat within 94 um at the middle of the north edge.
       Chain 0's strip spans x = 0 to 11 um and its pins stood at 77 and
       123 um. Strips in the east arm end at the notch's south edge, up to
       about 480 um of wire from their pins.
     - Low
     - The pin pairs stand in chain order along the whole north edge. The
       east-arm chains keep their long wires, which the port budgets cover
       (about 150 ps of slack in ``func``, 2.6 ns in ``shift``).
     - Scan shift simulation; sign-off ``slack``

Release 1.1 count
=================

Release 1.1 adds ``count`` in result bits 24:16, the number of integer
candidates that pass the window check (Gacrux-ME specification, Window
check and Integer search). This section reviews the plan for it against
the specification. The RTL patch was read with the modules that it touches
(``me_best``, ``me_gather``, ``me_sched``, ``me_refine`` and
``me_result``), and the patched RTL was simulated with the testbench at
``N_COL`` = 8 and at 16. The expected counts come from a script of this
review that applies the window check to all 256 candidates of every
result (``eco/review/count_expect.py``), and it agrees with every count in
the ECO's own cases. Two probe cases were written for the review
(``eco/review/count_probe.py``). ``count_probe`` clips each side of the
window at seven ratios, leaves one candidate, none or no configuration,
mixes ratios in one block and keeps the refiner behind the search.
``count_random`` draws 48 blocks with random ratios and window
placements. Monitors bound into the probe builds recorded the result
queue, the job queue and the timing of ``info_ok``. The last column names
runs of the ECO's bench as in the rest of this review.

.. list-table::
   :header-rows: 1
   :widths: 5 14 27 7 27 20

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - No run of the ECO's bench passes a partial count through result
       queue entries 1 and 2
     - Bits 23:16 of queue entries 1 and 2 held at 0. All twelve runs
       pass, because no run queues more than three results and these two
       entries only ever hold counts of 0 and 256. In all, 20 of the 27
       entry flops of bits 24:16 never hold a 1, so a wrong netlist edit or
       a stuck mutant there goes unseen. ``case=count_probe,test=stalls,seed=3``
       fails on the same fault at its fourth result (count 0, expected 232).
     - Medium
     - A run of the ECO's bench must fill the queue with partial counts.
       The ``counts`` case needs a stretch of blocks that search four
       differently clipped windows, and its ``test=stalls`` run a seed whose
       long ``res_ready`` hold falls on that stretch. In the probe the queue
       stays full for 315 to 815 cycles.
     - ``case=counts,test=stalls,seed=3,fill_tag=7a0c,fills=2``. With
       entries 1 and 2 faulted as above, it fails at its twelfth result
       (block 7a05, reference 0, count 0, expected 174), which follows a
       random ``res_ready`` hold of 2,275 cycles. The RTL without the
       fault passes, and a monitor counts four partial counts written
       into entry 1 and three into entry 2.
       ``case=counts,test=rst_core,seed=4`` passes with the fault.
   * - E2
     - No run of the ECO's bench resets the core during a search with a
       partial count
     - On the first form of the ``counts`` case,
       ``case=counts,test=rst_core,seed=4`` asserted ``rst_n`` at about
       2,961 ns and 4,887 ns, both between searches. The runs that reset
       during a search use the ``resets`` case, in which every count is
       256. Reading the patch shows no fault behind this, because ``count``
       restarts at the first pass of every search and ``done_count``,
       ``job_count`` and ``e_count`` are written before they are read.
     - Low
     - None in the RTL. A seed of the ``counts`` reset run that places a
       reset inside a clipped search would cover it.
     - ``case=counts,test=rst_core,seed=4`` passes. On the current
       ``counts`` case a monitor places its second core reset (4,882.684
       ns) about 20 cycles into the search of block 7a04, reference 0,
       whose count is 174. The first pass of that search is still being
       read, and no pass has merged into ``count`` yet. The first reset
       falls between searches. No run of the ECO's bench resets the core
       after a pass of a partial search has merged. The probes
       ``case=count_probe,test=rst_core`` with seeds 4 and 21 and
       ``case=count_probe,test=rst_both,seed=8`` reset the core one to
       three times during a search each, and pass.

The probes found no fault in the count itself. Over 590 results of the
ECO's seven cases and the two probe cases, each run at ``N_COL`` = 8 and
at 16, the count matched the window check and was 0 exactly when
``none`` was set. This includes windows one or two words and one to six
rows beyond the legal origin on every side at 1:2, 1:1, 1.5 and 2:1 and at
three unequal ratios, a single candidate, a window that holds none, a
reference without configuration, and four references of different
ratios in one block. A pass holds at least 16 reads, so ``info_ok`` is
next written 8 cycles after the pass merges into ``count`` (7 at
``N_COL`` = 16), and it never changed between the tree's first level and
the merge. The two-entry job queue held two finished jobs of different
counts for 1,486 cycles at ``N_COL`` = 16, and the ECO's own runs take a
job beside a finished one of another count six times at 8. The other
result fields equal those of release 1.0 on the same stimulus, the
workload still measures 2,048 cycles a block (1,024 at ``N_COL`` = 16),
and the latency assertion never fired. A generic Yosys synthesis of both
RTL versions gives 81 more flops and 119 more gates, in line with the
plan's estimate.

The review did not check the ECO's netlist by gate-level simulation, the
timing of the new paths, the placement of the 36 queue flops at the notch,
the scan stitching of the 81 new flops, the four-state reset simulation,
or the coverage and mutant checks of sign-off.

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

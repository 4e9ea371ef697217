=======================
Gacrux-ME specification
=======================

Gacrux-ME is a motion estimation engine for VVC encoding with reference
picture resampling. You send it 16x16 blocks of 8-bit luma on a 128-bit
stream, and it searches each block against up to four references whose
pictures can have another size than the current one. For every reference
that a block names, the engine finds the best integer displacement in a
window of 32x8 candidates, refines it to half a sample with the VVC
interpolation filters, and sends one 64-bit result. The reference windows
are held in eight SRAMs and refilled from the chip fabric on its own clock
while other references are searched.

The block is one flat module, ``gacrux_me``, built for ASAP7 with
OpenROAD-flow-scripts at 1.06 GHz (``clk``, 0.943 ns) at the slow corner
(0.63 V, 100 C). The fabric side runs on ``fclk`` at 800 MHz (1.25 ns),
asynchronous to ``clk``. The ports, packets, protocols and resets are
given in the interface specification (``doc/interface.rst``).

Units
=====

The engine has five units and a small scheduler. A block enters through
the unpacker, is searched reference by reference in the SAD array, and the
best integer candidate of each reference goes to the refiner, which sends
the result.

.. list-table::
   :header-rows: 1
   :widths: 20 26 42 12

   * - Unit
     - Modules
     - Function
     - Cells (estimate)
   * - Unpacker and reference registers
     - ``me_unpack``, ``me_refregs``, ``me_blkbuf``
     - Decodes input beats, holds the active and pending settings of the
       four references, and holds two 16x16 block buffers (ping-pong)
     - 7,000
   * - Position scaler
     - ``me_scale``
     - Maps block samples and candidates into each reference grid at
       1/16 sample and checks candidates against the window
     - 2,500
   * - Window banks
     - ``me_wbank``, four ``me_bankctl``, ``me_refill``, ``me_afifo``,
       eight ``me_sram``
     - Holds four 128x64-sample windows, arbitrates each bank pair, and
       refills windows from the fabric on ``fclk``
     - 4,000
   * - Integer SAD array
     - ``me_gather``, ``me_sadcol`` (``N_COL`` instances), ``me_best``
     - Assembles scaled reference rows, computes ``N_COL`` candidate costs
       a pass, and keeps the best candidate of each reference
     - 28,500
   * - Subpel refiner
     - ``me_refine``, four ``me_fir8``, ``me_coef``, ``me_result``
     - Filters the best candidate and its four half-sample neighbours,
       costs them, and queues and sends the results
     - 13,000
   * - Scheduler
     - ``me_sched``
     - Orders searches, refinements, window moves and buffer release
     - 500

The wrappers ``me_sram``, ``me_icg``, ``me_sync`` and ``me_rstsync`` hold
the SRAM macro, the clock gate, the synchronizer and the reset
synchronizer. Every other module is plain logic. The estimates add up to
about 55,000 cells at ``N_COL`` = 16 and 41,000 at 8. The first synthesis
counted far more, and ``N_COL`` is 8 (see `Choice of N_COL`_).

Pipelines
---------

Every stage is built for about 660 ps of logic at the slow corner (see
`Stage budget`_). The unpacker takes beats into a skid register, so that
``in_ready`` comes from a flop. A block row is written into a block buffer
in the cycle after its beat is taken.

A window read is issued in cycle *t* from the requester's flops. The SRAM
captures it at the end of *t*, the bank pair's channel register captures
the 256-bit data at the end of *t* + 1, and the data reaches the requester
through a 4:1 reference multiplexer during *t* + 2.

A SAD column takes the ``N_COL`` + 15 samples that the gather selects for
one block row. Each column forms its 16 absolute differences and registers
them. A carry-save tree then reduces them to a registered sum and carry
pair, and the accumulate stage adds that pair to a 16-bit accumulator
through one 3:2 level and one adder (about 420 ps). The accumulate is the
only loop in the column, so the two extra register stages cost two cycles
of latency a pass and nothing in throughput. A pipelined comparator tree
picks the smallest of the ``N_COL`` costs at the end of a pass.

The search engine buffers one command behind the running one. A command
counts as accepted at the ``clk`` edge at which the engine takes it from
the scheduler. When the engine is idle, the command of a block's first
reference is accepted 3 cycles after the edge that takes the block's last
row beat. Before its first read the engine multiplies the block corner by
the scale factors, serially in 12 cycles, and then sweeps the positions
of the first pass in ceil((``N_COL`` + 15) / 3) cycles, three positions a
cycle. The first read is therefore issued 25 cycles after the command is
accepted at ``N_COL`` = 16, or 22 cycles at 8. A command accepted at least
that long before the running command's last read follows that read with
no idle cycle. The best candidate is ready 11 cycles after the last read
at ``N_COL`` = 8 (12 at 16), and an idle refiner takes it 2 cycles later.
A result written into an empty result queue raises ``res_valid`` at the
same edge. For a block sent into an idle engine, ``res_valid`` of its
first result therefore rises 38 cycles at ``N_COL`` = 8 (42 at 16), plus
the search and refinement cycles of its first reference, after the edge
that takes its last row beat. At 1:1 and 1:2 that is 795 to 805 cycles at
``N_COL`` = 8 and 543 to 553 at 16 (probe simulation p27 of the RTL at
4f51ca6).

A pass reads every row for all of its columns, and a candidate outside the
window is masked before the compare rather than skipped. Its reads can
therefore land on aliased slots, but its cost never takes part, so they
never change a result. A command for an unconfigured reference reads
nothing and gives a no-candidate result (``dx`` = ``dy`` = 0, SAD
``16'hFFFF``) in its place in the order. A search in which no candidate is
inside the window gives the same result after its reads.

Each refiner lane (``me_fir8``) makes eight tap products a cycle with
radix-4 Booth recoding and sums them in a carry-save tree. In the
horizontal pass a lane delivers one filtered sample a cycle. In the
vertical pass the four lanes deliver 32 tap products a cycle, accumulated
in transposed form. Each new horizontal row adds its tap to the partial
sum of every output row that it reaches, so the last row read adds one tap
and no output waits for eight rows. The open output rows are held in 12
accumulator rows, three in each lane.

The refiner makes two passes over the window rows of a reference. The
first filters the left and right neighbours together, and the second the
centre, up and down candidates, which share their columns. A row takes one
or two reads. When the vertical scale is below 1:1 (``scale_y`` < 16384),
each pass is split into an upper and a lower half, because a vertical
step below two rows would otherwise leave more than four output rows of
one row set open at once.

The carry-save trees, the comparators and the Booth recoding are the
usual forms (Harris, Introduction to CMOS VLSI Design, Lecture 12:
Datapath Functional Units).

Function
========

This section defines the results exactly. They depend only on the input
stream and the picture contents, never on timing. Positions follow the
form of ITU-T H.266, clause 8.5.6.3.1, with zero scaling-window offsets.
The formulas below are the definition for this engine.

Notation
--------

``S`` is a scale factor (``scale_x`` for columns, ``scale_y`` for rows),
16384 for 1:1. ``x0 = 16 * bx`` and ``y0 = 16 * by`` are the block's
position in the current picture. Division is floor division and shifts are
arithmetic, on signed values that can be negative. For a coordinate *h*
of the current picture in half samples::

    P(h, S)     = floor((h * S + 1024) / 2048)    reference position in 1/16 sample
    int(h, S)   = P(h, S) >> 4
    phase(h, S) = P(h, S) & 15
    rint(X, S)  = (P(2 * X, S) + 8) >> 4          nearest reference sample to full sample X

``ref[row][col]`` is a sample of the reference picture, and
``cur[i][j]`` is sample *j* of row *i* of the block, with *i* and *j* from
0 to 15.

Window check
------------

A candidate at (``cx2``, ``cy2``) in half samples relative to the block is
inside the window when its full 8-tap footprint is::

    col_lo = int(2 * x0 + cx2, Sx) - 3
    col_hi = int(2 * (x0 + 15) + cx2, Sx) + 4
    row_lo = int(2 * y0 + cy2, Sy) - 3
    row_hi = int(2 * (y0 + 15) + cy2, Sy) + 4

    inside  if  col_lo >= 16 * org_col  and  col_hi <= 16 * org_col + 127
           and  row_lo >= org_row       and  row_hi <= org_row + 63

A candidate outside the window takes no part in the result. Window slots
alias modulo 64 rows and 8 words, so its samples would come from another
part of the picture.

Integer search
--------------

The candidates are ``dx`` from -16 to 15 and ``dy`` from -4 to 3, which is
32x8 candidates. The cost of candidate (``dx``, ``dy``) is::

    SAD(dx, dy) = sum over i, j of | cur[i][j] - ref[rint(y0 + i + dy, Sy)][rint(x0 + j + dx, Sx)] |

It fits 16 bits (at most 65,280). A candidate takes part only if
(``2 * dx``, ``2 * dy``) is inside the window. The number of candidates
that take part is sent in the result's ``count`` field (interface
specification, Results). The best candidate has the
smallest SAD among those that take part, and ties go to the first in
raster order (``dy`` ascending, then ``dx`` ascending). If no candidate
takes part, the result has the no-candidate flag set.

Refinement
----------

The refiner evaluates five candidates in this order: the centre
(``2 * dx``, ``2 * dy``), left (``2 * dx - 1``, ``2 * dy``), right
(``2 * dx + 1``, ``2 * dy``), up (``2 * dx``, ``2 * dy - 1``) and down
(``2 * dx``, ``2 * dy + 1``), where (``dx``, ``dy``) is the best integer
candidate. The centre is always inside the window, because the integer
search checked its full footprint. A neighbour that is not inside is
skipped.

For a candidate (``cx2``, ``cy2``) the prediction is computed at the 64
samples with *i* and *j* in {0, 2, ..., 14}::

    hx = 2 * (x0 + j) + cx2     xi = int(hx, Sx)     px = phase(hx, Sx)
    hy = 2 * (y0 + i) + cy2     yi = int(hy, Sy)     py = phase(hy, Sy)

    H(row) = sum over k = 0..7 of c[px][k] * ref[row][xi - 3 + k]
    V      = (sum over k = 0..7 of c[py][k] * H(yi - 3 + k)) >> 6
    pred   = clip(0, 255, (V + 32) >> 6)

    cost   = 4 * sum over the 64 samples of | cur[i][j] - pred |

``H`` is kept without a shift and fits 16 bits signed. ``c[p][k]`` is the
coefficient table of the reference's filter set, the same set in both
directions. The normal set and the two sets for scaled references (1.5x
and 2x) are the luma interpolation filter tables of ITU-T H.266, clause
8.5.6.3.2, indexed by the 1/16 phase *p* and applied to the samples at
offsets -3 to +4. The filter is applied at every phase, phase 0 included.
Note that phase 0 is a plain copy only in the normal set. In the 2x set,
for example, phase 0 is (-4, 2, 20, 28, 20, 2, -4, 0).

The result is the candidate with the smallest cost among the centre and
the neighbours that are inside, and ties go to the earlier candidate in
the order above. Its motion vector, in 1/16 sample of the current
picture, is::

    mv_x = 16 * dx + 8 * (cx2 - 2 * dx)
    mv_y = 16 * dy + 8 * (cy2 - 2 * dy)

Window placement
----------------

Every candidate and neighbour is inside the window exactly when the
window contains the footprints of the left neighbour of ``dx = -16``, the
right neighbour of ``dx = 15``, the up neighbour of ``dy = -4`` and the
down neighbour of ``dy = 3``. With ``word(c) = floor(c / 16)`` this gives
the origin rule::

    word(int(2 * x0 + 61, Sx) + 4) - 7  <=  org_col  <=  word(int(2 * x0 - 33, Sx) - 3)
    int(2 * y0 + 37, Sy) + 4 - 63      <=  org_row  <=  int(2 * y0 - 9, Sy) - 3

You can place a window elsewhere, and the candidates that fall outside
are then skipped. For the common ratios the rule gives:

.. list-table::
   :header-rows: 1

   * - Ratio
     - Words spanned
     - ``org_col``
     - Rows spanned
     - ``org_row``
   * - 1:2
     - 3
     - ``floor(bx / 2) - 6`` to ``floor(bx / 2) - 1``
     - 20
     - ``y0 / 2 - 50`` to ``y0 / 2 - 6``
   * - 1:1
     - 5
     - ``bx - 5`` to ``bx - 2``
     - 31
     - ``y0 - 41`` to ``y0 - 8``
   * - 2:1
     - 8
     - ``2 * bx - 3`` only
     - 54
     - ``2 * y0 - 22`` to ``2 * y0 - 12``

At exactly 2:1 the search and its taps span all eight words, so only one
origin holds the whole range.

Windows and banks
=================

Each reference owns a bank pair of two ``fakeram_256x128`` macros. The
window row slot is the picture row modulo 64, and the word slot is the
picture word column modulo 8. Bank 0 holds the even word slots and bank 1
the odd ones, each at address ``row_slot * 4 + word_slot / 2``. A read of
words *w* and *w* + 1 of one row therefore touches each bank once and
returns 32 adjacent samples in one cycle.

Bank schedule
-------------

In each cycle a bank pair serves one of a SAD read, a refiner read and a
refill write, in that priority. Two rules of the scheduler keep the pairs
free of conflicts, so the priority only decides cases that cannot occur:

* A refill of reference *r* and reads of *r* never overlap. A new window
  becomes active only when every earlier block has finished with *r*, and a
  search of *r* starts only when the refill of *r* is complete.
* The SAD array and the refiner never read the same reference in one
  cycle. A search of *r* starts only when no earlier search or refinement
  of *r* has window reads left.

An assertion in ``me_wbank`` checks the second rule. Because of the
first, a refill write never waits.

Window moves
------------

A configuration packet goes to the reference's pending copy and becomes
active by the rules of the interface specification. Activation starts a
window move, which requests the words of the new window that the old one
did not hold. A change of scale factor or filter set, a new picture or a
first configuration requests all 512 words. Moves are served one at a time
in activation order, and the requests of a move go out in row-major order.

.. list-table::
   :header-rows: 1

   * - Move
     - Words at 1:2
     - Words at 1:1
     - Words at 2:1
   * - One block (16 samples) right
     - 64 every second block
     - 64
     - 128
   * - One block row down
     - 64
     - 128
     - 256
   * - Jump, new picture, scale or filter change
     - 512
     - 512
     - 512

Refill bandwidth
----------------

The fabric can deliver one 128-bit word per ``fclk`` cycle, which is
800 M words/s. The request generator writes at most one request per
``clk`` cycle into the four-entry request FIFO. A freed entry is seen by
the generator only after the read pointer has crossed back through its
synchronizer, so the FIFO sets the rate. The fabric latency is counted in
``fclk`` cycles from the edge that takes a request to the rise of
``rf_data_valid`` with its word. With ``rf_req_ready`` high and a fabric
latency of 2 to 10 cycles, the 64 requests of a one-word step span 75
``fclk`` cycles (94 ns, 99 ``clk`` cycles) from the first request taken to
the last, which is 0.85 words a cycle (probe simulation p27 of the RTL at
4f51ca6). Eight entries would give 63 cycles.

At most 16 words are in flight, which is the depth of the tag FIFO that
pairs each returning word with its address, and a move starts only when
every word of the previous move has returned. Above a fabric latency of
12 ``fclk`` cycles the 16 words in flight set the pace, and a move takes
one round trip for every 16 words. The one-word step then spans 128 to
130 ``fclk`` cycles at a latency of 30.

In the workload of four 1:1 references with a one-word move a block, each
block needs 4 x 64 = 256 words in 2,048 cycles (1,931 ns) at ``N_COL`` = 8.
The workload keeps its interval of 2,048 cycles for a fabric latency of
up to 84 ``fclk`` cycles, and 1,024 cycles up to 36 at ``N_COL`` = 16. Each
further cycle of latency adds about 21 ``clk`` cycles a block, because the
four moves of a block then take 16 round trips (probe simulation p27 of
the RTL at 4f51ca6, with ``rf_req_ready`` high). Four request FIFO entries
are kept, because within that latency the refill does not limit the
workload.

Stall after a jump
------------------

A jump refills all 512 words. With ``rf_req_ready`` high and a fabric
latency of up to 10 ``fclk`` cycles its requests span 610 ``fclk`` cycles
(763 ns, 809 ``clk`` cycles) from the first taken to the last. With a
longer latency a jump takes 32 round trips (1,166 to 1,167 ``fclk``
cycles at a latency of 30). The next search of that reference waits for
its jump. When all four references jump at once, as at the start of a row of
blocks, their moves run one after another. At ``N_COL`` = 8 and a fabric
latency of 10 ``fclk`` cycles the four jumps add 558 to 559 cycles to the
block intervals that follow them, which is 0.11% of a picture row of 240
blocks. At ``N_COL`` = 16 they add 2,097 cycles, or 0.85% (probe
simulation p27 of the RTL at 4f51ca6).

Throughput
==========

Search time
-----------

A pass evaluates ``N_COL`` horizontally adjacent candidates at one ``dy``
over the 16 block rows. A reference takes 32 / ``N_COL`` passes for each
of the 8 values of ``dy``. For each block row a pass reads the ``R`` word
pairs that the row's ``N_COL`` + 15 scaled samples span, so a reference
takes::

    search cycles = 16 * (sum of R over the passes) = 128 * (32 / N_COL) * R    when R is the same for every pass

``R`` depends on the horizontal ratio and the block position, and not on
the vertical ratio.

.. list-table::
   :header-rows: 1

   * - Horizontal ratio
     - ``R`` at ``N_COL`` = 16
     - Cycles at 16
     - Cycles at 8
   * - 1:2
     - 1
     - 256
     - 512
   * - 1:1
     - 1
     - 256
     - 512
   * - 1.25 and 1.5
     - 2
     - 512
     - 896 to 1,024
   * - 1.75
     - 2 or 3
     - 512 to 640
     - 1,024
   * - 2:1
     - 2
     - 512
     - 1,024

Refinement time
---------------

The refinement time of a reference runs from the refiner taking its entry
to the result queue write. It depends on both ratios and on whether a row
needs one read or two, and not on ``N_COL``. The table gives the RTL as
built, with every neighbour inside the window (probe simulation p27 of
the RTL at 4f51ca6, over the testbench runs and blocks of every ratio
below at ``N_COL`` = 8 and 16).

.. list-table::
   :header-rows: 1

   * - Ratio, both directions unless stated
     - Refinement cycles
   * - 1:2
     - 245 to 255
   * - 1:1
     - 251 to 255
   * - 1.5
     - 320 to 331
   * - 1.75
     - 356 to 367
   * - 1:1 horizontal, 2:1 vertical
     - 384 to 391
   * - 2:1
     - 391
   * - 1:1 horizontal, 15800 / 16384 vertical (just below 1:1)
     - 303 to 316

A neighbour outside the window is skipped, which shortens the refinement
(down to 189 cycles at 1:1 in the ``case=edges`` run). The refiner must
take at most 256 cycles at 1:1 and at most 512 at 2:1, and it does.

Block interval
--------------

The scheduler searches the references of a block in ascending order and
refines each one while the next is searched, across blocks too. Searches
in flight and results waiting for the refiner share two places, and a
search starts only when its result is sure of one. The block interval is
therefore the larger of the block's total search cycles and its total
refinement cycles. In addition, the search of a reference in one block
cannot start before the refinement of that reference in the previous
block has finished its reads.

The table gives the cycles of a block whose four references all have
the same ratios. The refinement column is the sum over the block's four
references. The intervals are measured between the first results of
consecutive blocks after the first two, with no stalls and a fabric
latency of 10 ``fclk`` cycles (probe simulation p27 of the RTL at
4f51ca6). A single interval of a search-bound block differs from the
mean by up to 7 cycles, with the refinement time of its first reference.

.. list-table::
   :header-rows: 1

   * - Four references
     - Search at 8
     - Search at 16
     - Refinement
     - Interval at 8
     - Interval at 16
   * - 1:1
     - 2,048
     - 1,024
     - 1,012 to 1,020
     - 2,048
     - 1,024
   * - 2:1
     - 4,096
     - 2,048
     - 1,564
     - 4,096
     - 2,048
   * - 1:1 horizontal, 2:1 vertical
     - 2,048
     - 1,024
     - 1,545 to 1,564
     - 2,048
     - 1,547 to 1,568 (mean 1,557)

At ``N_COL`` = 8 the search is the slower unit at every ratio mix. At 16
the mixed ratio makes the refiner the slower unit. The shared places then
fill and hold the SAD array back, and no result is lost.

At ``N_COL`` = 8 a search takes 512 cycles for each 1:1 reference, and the
workload run measures a block interval of 2,048 cycles for four 1:1
references. That is 1,931 ns, or 0.518 M blocks/s per engine, and four
engines take 4 x 256 x 0.518 M = 0.53 G samples/s. This carries one 4K60
stream (3840 x 2160 x 60 = 0.498 G samples/s) with four references, not
the two streams that the requirements name.

The throughput goal is 2,048 cycles a block for four 1:1 references, the
figure for ``N_COL`` = 8 that the first synthesis count chose. At 16 the
interval would be 1,024 cycles, and four engines would take 1.060 G
samples/s against 0.995 G samples/s for two 4K60 streams.

Result latency
==============

Mode decision schedules on the results, so a result must be valid on
``res_data`` at most 16 cycles after the refiner's last window read for it,
when ``res_ready`` is high and the result queue is empty. If that read is
issued in cycle *T*, ``res_valid`` must be high by cycle *T* + 16. The
tail as built is 14 cycles:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - *T*
     - Last window read issued
   * - *T* + 1
     - Channel register
   * - *T* + 2
     - Data captured in the row buffer
   * - *T* + 3, *T* + 4
     - Horizontal issue, columns 0 to 3, then 4 to 7
   * - *T* + 5, *T* + 6
     - Lane stage 2, horizontal sum added up and stored
   * - *T* + 7
     - Vertical issue of the last tap
   * - *T* + 8
     - Lane products
   * - *T* + 9
     - Accumulate
   * - *T* + 10
     - Round, clip and absolute differences
   * - *T* + 11
     - Row sum registered
   * - *T* + 12
     - Row sum into the cost
   * - *T* + 13
     - Compare, and write into the result queue
   * - *T* + 14
     - ``res_valid`` high

A unit testbench of the refiner, which is not kept in the repository,
measured 14 cycles in every run, and analysis of the sequencer gives 15 as
the worst case. An assertion in ``me_refine`` checks
at every result queue write into an empty queue that at most 15 cycles have
passed since *T*, which holds the bound of 16.

Floorplan
=========

Outline
-------

The outline is an L, a 2:1 rectangle less its north-east corner of 40% of
the width and 45% of the height. The mode-decision block sits in that
notch. The size follows from the cells and macros at 47% starting
utilization over the L-shaped core:

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Area (um2)
   * - Flops
     - About 19,900 scan flops (``SDFHx1``, 1.350 x 0.270 um)
     - 5,290
   * - Other cells
     - About 40,500 at an average of 0.10 um2 (7 sites)
     - 4,050
   * - Macros
     - 8 x 16.72 x 84 um
     - 11,240
   * - Core
     - 20,580 / 0.47
     - 43,780

An L of width 2 *H* and height *H* has an area of 0.82 x 2 *H*\ :sup:`2`,
so *H* = 163.4 um. The bounding box is therefore about 327 x 163 um and
the notch about 131 x 73 um. The west part is 196.1 um wide, and the east
arm under the notch is 130.7 x 89.9 um. These figures rest on the
estimates. The floorplan script computed the outline in the same way from
the synthesized area and rounded its edges to the site and row grid. The
outline was then frozen at run r11's die of 403.488 x 201.960 um, whose
notch is 161.136 x 90.720 um.

Note that the macros take a quarter of the core, so the standard cells
alone fill only about 29% of the area beside them. The spare area is
wiring room for the gather, which fans each read sample out to many
columns near the macros, where padding and reserved tracks also take
space.

Macro row
---------

The eight macros stand in one row on the south edge of the west part,
flush with the core edge, as four facing pairs. Each pair is one
reference, with reference 0 at the west end. The macro pins lie on one
long edge on M4, so the west macro of a pair is mirrored (MY) and the east
one stays at R0, and both pin edges face the channel between them. A
channel of 14 um gives its rows room for taps and holds the pair's bank
controller, channel registers and hold buffers. The row is 8 x 16.72 +
4 x 14 = 189.8 um long, which fits the 196.1 um west part with 6.3 um to
spare, and 84 um high, which leaves 79.4 um above it. The flow sets the
channels to 18.1 um and packs the row from the west end, so that the
west arm's spare width stays open east of the row, under the inner
corner. Every wire between the two arms crosses the line below that
corner. With the row reaching the corner (run r8, channels of 25 um), only
the 22 um between the macros and the notch was open to M2 and M4 there,
and that is where global routing overflowed and detailed routing left its
violations.

Only M5 to M7 cross the macros, and a quarter of the M6 and M7 tracks is
reserved, so the read and write buses of every bank must leave their
channel northwards. A soft placement blockage therefore covers the whole
macro row up to 2 um above the macros. No cell is placed in the band by
global placement, so the read mux of all eight banks stands above the row,
where every layer is free. Repair and hold buffers can still be legalized
into the channels. Placed run r3, without the blockage, overflowed by
7,682 on M4 and M6 over the row, and run r5, with it, by 181 (runs
record "Placed run r5").

Placement of the units
----------------------

The placement follows the data flow from the macros up into the SAD
array and east to the refiner.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Region
     - Contents
     - Estimated fill
   * - Channels (4 x 18.1 x 84 um)
     - Repair and hold buffers only
     -
   * - Gather band, just above the macros
     - Bank controllers, channel registers, read-word registers, reference
       selection for the SAD array and the refiner, row assembly
     - Together with the band above, about 42%
   * - SAD band, above the gather band
     - SAD columns west to east in column order, comparator tree at the
       east end, unpacker, reference registers and block buffers at the
       west end by the ``in_`` pins
     -
   * - East arm, near the inner corner
     - Position scaler, scheduler, refiner, result queue by the ``res_``
       pins
     - About 23%, with refill
   * - East arm, south-east
     - Refill logic and both asynchronous FIFOs by the ``rf_`` pins
     -

The SAD columns stand in column order so that a gathered sample reaches
its 16 columns over short wires. The block buffers drive the current
block row east along the SAD band. The refiner takes its reads from the
east end of the gather band and sits next to the ``res_`` pins on the
notch, which keeps the 16-cycle tail short. The refill write bus runs
west along the gather band with one register stage per bank pair. The
fill figures are cell area over region area, using the unit estimates at
an average of 0.17 um2 a cell.

Pins
----

The ``in_`` pins and ``rst_n`` are spread along the west edge above the
macro row. The ``rf_`` pins, ``fclk`` and ``frst_n`` are on the south edge
of the east arm, which is 161.1 um long for 158 pins. The ``res_`` pins and
``clk`` are on the two inner edges of the notch in the order given in the
interface specification. The scan and test pins are on the north edge of
the west part. Pins on west and east facing edges are on M4, and pins on
north and south facing edges are on M5. No pin is on M6 or M7, because a
quarter of those tracks are reserved.

Clocks
======

``clk`` clocks everything except the fabric side of the refill path.
``fclk`` clocks the ``rf_`` ports, the write side of the data FIFO and the
read side of the request FIFO. There are no generated or divided clocks.
The two clocks are asynchronous.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``fclk``
     - Case analysis
   * - ``func``
     - 0.943 ns
     - 1.25 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - 5.0 ns
     - 5.0 ns
     - ``scan_en`` = 1, ``test_mode`` = 1

The clock root enters at ``clk`` on the notch's west inner edge, near the
inner corner, which is about 70 um from the centre of the L. Clock
gates are ``ICGx1_ASAP7_75t_R`` behind ``me_icg`` (sized up by the tree stage), with the test enable on
``scan_en``. They gate the block buffers, the SAD columns, the refiner
lanes and the reference registers while those are idle. A gate enable
comes straight from a flop, because it is due at the gate earlier by the
insertion delay below the gate.

The clocks cross only in ``me_afifo`` and in the reset copies, both
through ``me_sync``. The Gray-coded pointers, and the FIFO storage that
the reading side takes, are held to a maximum delay of 0.943 ns between
the clocks. That keeps the
bits of a pointer within one sampling period of each other, and it is the
only timing exception between the clocks.

The tree must have an insertion delay of at most 350 ps and a skew of at
most 80 ps. Registers on port paths must also be clocked close to the mean
arrival (see `Port budgets`_).

The project's own stage (``flow/clock_tree.tcl``) builds the tree from
SLVT cells, level by level from the registers up:

.. list-table::
   :header-rows: 1

   * - Level
     - Cell
     - Drives
   * - Gate
     - ``ICGx2`` to ``ICGx5`` (``_ASAP7_75t_SL``), sized to its load
     - at most 24 registers within 40 um (width plus height)
   * - Leaf
     - ``BUFx4f`` to ``BUFx16f`` (``_ASAP7_75t_SL``), sized to its load
     - at most 24 free-running registers within 40 um, or one SRAM
   * - Branch
     - ``BUFx16f_ASAP7_75t_SL``
     - at most 10 gates, leaves or branches
   * - Root
     - ``BUFx24_ASAP7_75t_SL``
     - the top branches, from the centre of the registers, and a second
       root buffer at the port, which drives the centre one

A gate in the RTL can enable thousands of registers (2,140 behind one
refiner gate), so ``flow/icg_split.tcl`` first splits every gate by
placement. It halves the load list across the wider side of its bounding
box until each group meets the limits above, and gives each group a copy
of the gate with the same clock, enable and test enable, placed at the
group's centre. Free-running registers are grouped the same way under
leaf buffers, and each SRAM gets a leaf buffer of its own, because its
clock pin loads 25 fF. Gates and leaves are then joined by branch levels,
each buffer placed at the mean position of its sinks, so every register
and SRAM sits the same number of levels below the port (five for ``clk``,
three for ``fclk``). Gate and leaf delays differ by a few picoseconds.

Each gate and leaf buffer is then sized to the smallest cell of its ladder
that keeps its clock pins within 45 ps of slew at SS on placement
estimates (``GACRUX_LEAF_SLEW``). Sign-off holds clock pins to 60 ps at
TT. Run r11 gave every gate ``ICGx3`` and every leaf ``BUFx8``, and its
gates with the widest groups read 73.9 ps at TT once extracted. On the
same placement, the sized tree reads at most 45.3 ps at TT on placement
estimates, where run r11's tree read 66.0 ps. The tree stage writes that
figure (``tree_report:`` in ``build/flow/reports/.../tree_report.log``),
so tree settings are compared there before routing.

After the build the enables are buffered again, the new cells legalized,
the constraints read again so that the port budgets follow the tree, and
setup and hold repaired. The stage estimates clock wires with M6's
resistance, because every net above the last buffer level routes on M6
and M7. OpenROAD's tree builder, used up to run r10, put the gates on a
tree of their own and padded the free-running branches with delay
buffers to match, and missed both limits (562.6 ps and 150.7 ps, against
305.4 ps and 67.9 ps for this stage on the same placement, see the run
record of run r11).

Timing closure
--------------

The repairs before routing work on estimated parasitics, so each keeps a
margin over the extracted layout. Setup is repaired to 30 ps after the
tree and after global route, and slew and capacitance to 30% and 20% below
their limits. Hold is repaired to 10 ps, and the flow's own constraints
let every data input arrive 30 ps earlier than the mode's constraints do,
because port nets at the edge extract lighter than they are estimated.
These margins come from run r11, whose sign-off read setup up to 47 ps,
input hold up to 38 ps and signal slew up to 30% worse than its global
route had estimated (``runs/closure-r12.rst``).

After detailed routing the ECO stage (``flow/eco.tcl``) reads the routed
database extracted with OpenRCX and closes the last setup, hold and slew
misses by threshold-voltage swaps alone, to 5 ps of margin. A cell is
swapped only for a twin of the same size and pin shapes, so no wire
moves, and the SLVT share stays below its limit of 25%.

Resets
------

Each reset input is asynchronous and active low. It passes through
``me_rstsync`` in its own domain, with asynchronous assertion and
synchronous release on two ``DFFASRHQNx1`` flops. Its copy in the other
domain is a plain two-flop ``me_sync`` of the raw input, synchronous on
both edges, because an asynchronously asserted copy could reach the other
domain's running logic between two of its flops. In ``test_mode`` every
synchronized reset is replaced by its raw input. Every other flop has a
synchronous reset or none, because ASAP7's scan flops have no asynchronous
reset. The handshake outputs of each domain are masked with that domain's
synchronized reset, which asserts at once, so they fall before the port
flops have been cleared. The behaviour at the ports is given in the
interface specification.

Stage budget
------------

A core stage at the slow corner has this budget:

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Period
     - 943
   * - Setup uncertainty
     - -28
   * - Clock to output
     - -96
   * - Setup
     - -24
   * - Skew
     - -80
   * - Clock-path derate
     - -20
   * - Left for logic and wire, before the 5% data derate
     - 695
   * - Logic and wire (695 / 1.05)
     - 662

Every stage is therefore sized to about 660 ps of logic.

SRAM read path
--------------

The macro's only timing view is typical, with 218 ps from clock to output.
It is derated by 10% to 240 ps. The channel register sits in the channel
beside the macro pins, so the path has 943 - 28 - 80 - 20 - 24 - 240 =
551 ps, or 525 ps after the data derate, for a wire of a few micrometres.
On the input side, the address, enables and write data leave flops in the
channel and must meet the macro's 50 ps setup. That leaves about 630 ps
for the bank pair's priority selection and the wire from the requester.
Timing figures that rest on this macro view are estimates.

Port budgets
------------

Port budgets count from the mean arrival of each clock at its registers,
so the insertion delay cancels and only a port register's offset from
that mean counts against the port. The sign-off clock check holds every
register on a port path close to the mean (for ASAP7, within 5% of the
period or 30 ps). With the 96 ps clock to output, 24 ps setup and the
setup uncertainty of each clock, the ports leave this much for that
offset, the wire and the derate:

.. list-table::
   :header-rows: 1

   * - Path
     - Outside
     - Left inside
   * - ``in_ready`` output
     - 470 ps
     - 943 - 28 - 470 - 96 = 349 ps
   * - ``in_`` inputs
     - 470 ps
     - 943 - 28 - 470 - 24 = 421 ps
   * - ``res_`` outputs
     - 330 ps
     - 943 - 28 - 330 - 96 = 489 ps
   * - ``res_ready`` input
     - 330 ps
     - 943 - 28 - 330 - 24 = 561 ps
   * - ``rf_`` outputs
     - 560 ps
     - 1,250 - 38 - 560 - 96 = 556 ps
   * - ``rf_`` inputs
     - 560 ps
     - 1,250 - 38 - 560 - 24 = 628 ps

The tightest is ``in_ready``, so its flop sits next to its pin. Every
input goes straight into a flop next to its pin, and every output comes
straight from one. Because the minimum delay outside is zero, an input
needs hold buffering only for its register's offset above the mean.

The constraints assume that a modest buffer drives every input and that
every output drives a load of a few femtofarads. They name the exact
driving cell and load.

Power grid
==========

The standard-cell rails are on M1 and M2. Straps run on M5 (vertical,
over the macros too, where they join the macros' M4 supply stripes), M6
(horizontal), M7 (vertical), M8 (horizontal) and M9 (vertical). M8 and M9
carry only power, so they are wide and dense. No strap lies on a reserved
M6 or M7 track. The kit allows M6 and M7 wires of 0.032 um or of at least
0.160 um, and a wire wider than 0.032 um needs 0.072 um of spacing. A
0.160 um strap therefore cannot fit between two reserved tracks 0.256 um
apart, so an M6 or M7 strap is made of 0.032 um wires on the three free
tracks between two reserved ones. The block's supply pins are its M9
straps.

Each M7 strap meets each M8 strap of its net through one column of 20 V7
cuts at a 0.078 um pitch, centred in the 1.6 um M8 strap. A 0.032 um M7
strap is as wide as a cut, so each cut needs 11 nm of M7 above and below
it (rule V7.M7.EN.1 of the kit's design rule manual). pdngen ends an M7
strap at the edge of the last M8 strap that it meets, at the core's south
edge, and 20 cuts leave 43 nm of M7 beyond the end cut there, where a full
column of 21 would leave 4 nm.

Static drop must stay within 3% per rail (21 mV at the typical 0.7 V),
with each SRAM at 5 mW. The block is one level, so the whole 3% is its own,
measured from the modelled bumps. One SRAM at 5 mW draws 7.1 mA over 1,404
um2, which is 3.6 W/mm2, so M8 and M9 are densest over the macro row. The
cells' power comes from the activity of the workload run.

The feed points model the chip's bumps at a 50 um pitch with 16 um square
pads, ``VDD`` and ``VSS`` alternating in a checkerboard aligned with the
south-west corner, where the first pad is ``VDD``. Pad centres at 25 + 50 *k*
um give 32 sites over the 403.488 x 201.960 um bounding box, in 8 columns and
4 rows. A site is used only when its whole pad lies inside the core, where the
M9 straps are. The 6 sites over the notch are dropped, which leaves 26 pads,
13 of each net. Eight of them lie over the macro row, so each ``VDD`` pad there
feeds about two macros.

Each net's M9 straps are 6 um apart over the west arm (up to x = 240 um) and
12 um apart over the east arm, where they end at the notch. A pad in the west
arm therefore covers two or three straps of its own net, and a pad in the east
arm one or two. Each such strap gets four feed points 4 um apart, centred in
the pad on the strap's centre line, so a pad has 8 or 12 points in the west
arm and 4 or 8 in the east arm. The model has 116 points on 29 ``VDD`` straps
and 120 points on 30 ``VSS`` straps.

You generate the feed points with ``make power-sources``, which reads the power
grid from the floorplan database (``2_floorplan.odb``) and writes
``signoff/gacrux_me.sources.toml``. The sign-off configuration includes that
file after the limits. Run the target again after any change to the outline or
to ``flow/pdn.tcl``. It fails when a pad has no strap of its own net under it.

Product rules
=============

Three rules are scripted from the installed kit at every build. They only
add to the kit's rules, so the kit's decks still hold. A project script
checks the routed database for all three and must report zero violations.

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - Rule
     - How it is applied
     - How it is checked
   * - Clock nets above the last buffer level on M6 and M7 only
     - The last buffer level is the gates and buffers that drive register,
       latch and SRAM clock pins. Every clock net that drives none of those
       pins is above it, the nets into the clock gates among them. Each such
       net gets the layer range M6 to M7 in global routing
       (``GACRUX_CLOCK_LAYERS``). Run r8 overflowed with that range while
       each clock gate drove its own deep tree; with the gates split, run
       r9 routed globally without overflow. The detailed router still
       climbed from the M1 pins with pieces on M2 to M5 (1,865 on run
       r13). So ``flow/clock_route.tcl`` (``GACRUX_CLOCK_ROUTE = 1``, the
       default) draws each net itself before detailed routing: a via
       stack at each pin
       (V1 to V3 at the pin, M4 and M5 runs within 0.128 um of it, V5 onto
       a free M6 track), joined by an
       M7 trunk with M6 branches or an M6 trunk with M7 columns, clear of
       the supply grid and the reserved tracks, each trunk reaching all its
       junctions. The drawing keeps the technology LEF's spacing, corner
       and end-of-line rules against the supply grid, the cells' own and
       neighbouring M2 shapes and V1 cuts, and itself, and each column has
       an M7 track of its own. A cell whose clock pin has no room for a
       stack under the
       M5 straps first moves by whole sites or rows, in the global-route
       stage before its pin access. The router keeps the drawing as
       special wires, with the cells' pins off them, and routes the other
       nets around it; after routing the pins are connected again and the
       nets get the drawing back as regular wires. ``make
       clock-draw-check`` judges the drawing alone on the tree database
       with the router's checker and an extraction of the drawn nets.
       Runs r15 to r18 routed so with 0 violations of all three rules
       (``runs/clock-route-r15.rst``, ``runs/closure-r17.rst``).
     - Every wire of those nets is on M6 or M7. Via stacks and short jogs
       within 0.128 um of the net's own pins reach lower layers.
   * - One site of padding each side of every cell with more than one
       signal pin per site of width
     - The script counts signal pins and sites of every cell in the LEF and
       pads the cells over the limit before placement
     - Every instance of a listed cell has a free site on each side
   * - One in four M6 and M7 tracks left free over the whole outline
     - Routing blockages cover every fourth track of each layer's grid,
       over the macros too
     - No routed shape of the block touches a reserved track. The
       abstract's obstructions leave exactly the reserved tracks open.

The padding test compares in integers (pins x 54 nm against the width in
nm) and is strict. The densest cells of the installed library have exactly
one signal pin per site (44 cells in each threshold flavour, for example
``OAI33xp33``), and none has more, so the rule selects no cell today. The
script still derives the list at every build, and the check still runs.

Scan
====

Scan is full. Every flop except the two of each ``me_rstsync`` is on a
chain. A chain stays within one clock domain, holds at most 1,000 flops and
is ordered by placement. There are 24 chains, one for each bit of
``scan_in`` and ``scan_out``. ASAP7's ``SDFHx1`` has only a QN output, so
every flop inverts, and a chain of *n* flops delivers its input inverted
*n* times. In ``shift``, ``test_mode`` replaces each synchronized reset
with its raw input, so every reset flop can be controlled, and ``scan_en``
opens every clock gate.

At ``N_COL`` = 8 the ``clk`` domain holds 19,299 scan flops and the
``fclk`` domain 1,091, of which 1,024 are the data FIFO's storage (the
stitch of run r18). Chains 0 to 21 are on ``clk`` and chains 22 and 23 on
``fclk``, so no chain holds more than 878 flops. The plan had 16 scan ports, which cannot hold the
``clk`` domain in chains of 1,000 (finding L1 of the design review).

The chains are stitched after global placement
(``flow/scan_stitch.tcl``). The flops of a domain are cut into vertical
strips of equal count, one for each chain, from west to east in chain
order. A chain runs south through the west half of its strip and back
north through the east half. The pin pairs of the chains stand in the
same order along the north edge of the west arm, so that a chain in the
west arm starts and ends next to its pins. Strips in the east arm end at
the notch's south edge, up to about 480 um of wire from their pins, which
the port budgets of both modes still cover. A buffer stands at each scan
port, and each synchronizer's first stage is followed in its chain by its
own second stage, so that it drives nothing else. The
stitch step writes each chain's clock, length, first flop and last flop
to ``scan_chains.rpt`` in the flow's reports, and the scan shift
simulation traces the whole order from the final netlist.

Choice of N_COL
===============

``N_COL`` is the number of SAD candidate columns, and it moves the size
most. It is 8 or 16 only. Both divide the 32 horizontal candidates into
passes that start on a word boundary at 1:1 and 2:1, and at 8 every 1:1
pass still fits in two adjacent words. Any other width starts some passes
off a word boundary, so ``R`` becomes 2 even at 1:1. At 12, for example,
the passes start at offsets 0, 12 and 8 in a word, a block takes 2,560
cycles, and that is slower than 2,048 at 8.

``N_COL`` is set to whichever of 8 and 16 comes nearer 50,000 cells in the
first synthesis count. The estimates were 55,000 cells at 16 and 41,000
at 8, but the complete RTL counted far more at both, mainly in the refiner
and the block buffers. Both counts lie far above 50,000, so 8 is the
nearer, and ``N_COL`` is 8. The run record "First synthesis count and the
choice of N_COL" gives the run and the split by unit.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - First synthesis count at ``N_COL`` = 16
     - 162,183 cells, 31,336 um2
   * - First synthesis count at ``N_COL`` = 8
     - 147,188 cells, 29,244 um2
   * - Choice
     - 8
   * - Count at ``N_COL`` = 8 after the refiner was reduced in area
     - 128,379 cells, 28,043 um2

The areas include the eight macros (11,236 um2). With ``N_COL`` = 8 a
block of four 1:1 references takes 2,048 cycles (see `Block interval`_).

Verification
============

The reference model in ``model/`` is written in Python from this
specification and the interface specification. It computes the results of
the Function section bit for bit and generates the test cases into
``tests/cases/<case>/`` as ``stim.hex`` and ``expect.hex``, each with a
first comment line that names the command that generated it.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - ``stim.hex`` op
     - One 144-bit line, ``[143:136]`` op, ``[135:128]`` arg, ``[127:0]``
       data
   * - ``00``
     - Send data as one input beat
   * - ``01``
     - Wait until every expected result before this point has arrived,
       then set the test fabric's picture number of reference arg to
       ``data[15:0]``
   * - ``02``
     - Segment end, where the reset runs can apply their reset
   * - ``03``
     - Send no beat for ``data[15:0]`` cycles
   * - ``FF``
     - End of stimulus

``expect.hex`` holds one 64-bit result a line in output order. The line
``FFFFFFFFFFFFFFFF`` marks a segment end. It cannot be a result, because a
no-candidate result has a zero motion vector and every other result has a
cost below ``16'hFFFF``.

The self-checking testbench in ``tb/`` is written from the two
specifications alone, apart from the RTL. It drives the
stream, answers refill requests with the test fabric of the interface
specification, and prints its progress. Each run starts with both resets
together and has a watchdog. Every reset that a run applies is 10 ns long,
which is the larger of 8 ``clk`` and 8 ``fclk`` cycles. The testbench
checks:

* every result against ``expect.hex``, in order;
* that a source holds valid and data until ready, that no handshake output
  is unknown, and that none is high while its reset input is low;
* that every refill request lies in a configured window and follows the
  request order of the interface specification, including across resets;
* that no request is taken while the core is in reset or its words are
  being discarded, and that no word is taken in the first ``fclk`` cycle
  after ``frst_n`` rises;
* that every configured window has been requested in full at the end.

The twelve runs are named by their plusargs. Runs without a ``test``
setting stall every port in bursts about 20% of the time.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Run
     - What it shows
   * - ``case=workload,test=workload``
     - Four 1:1 references with a one-word move each block, 10% stalls on
       the fabric ports only. Prints ``FIGURE block_cycles N``, the mean
       interval between the first results of consecutive blocks over at
       least eight blocks after the first two, and gives the activity for
       power. It measures 2,048 at ``N_COL`` = 8.
   * - ``case=ratios``
     - 2:1, 1:2, 1.5 and 1.75 with their filter sets, 1:1 horizontal with
       2:1 vertical, best positions at odd rows, scale factors that give
       all 16 phases with each neighbour winning, and costs near both ends
       of the 16-bit range
   * - ``case=stream,test=newpic_hold``
     - Unknown beats, mask-zero blocks, configurations while blocks are
       in flight, a scale change at an unchanged origin, a new picture, a
       mask with gaps, an unconfigured reference, 20% stalls. The fabric
       holds the last six old-picture words of a window move of reference 1
       until 300 ``fclk`` cycles after its new-picture configuration, and
       the run checks that the configuration waits for them and that the
       first new result follows the whole new window
   * - ``case=edges``
     - Windows at origin 0 with skipped candidates, a 2:1 origin one word
       off, a jump with the best at ``dx`` = 15, each neighbour winning at
       each window side at 1:1 and 2:1, ties on a flat picture and 15
       diagonal SAD ties that cover every column
   * - ``case=single``
     - Single-reference blocks alternating 2:1 and 1:1, four references at
       1:1 horizontal and 2:1 vertical, and 28 window moves in every
       direction, at and past the window size
   * - ``case=resets,test=rst_core``
     - ``rst_n`` alone in mid-refill and in mid-traffic, with a beat
       offered in the first cycle after each reset
   * - ``case=resets,test=rst_fab``
     - ``frst_n`` alone three times in mid-refill, with a word offered in
       the first ``fclk`` cycle after each reset
   * - ``case=resets,test=rst_both``
     - Both resets together in mid-refill and in mid-traffic, starting
       from random register contents under random inputs
   * - ``case=resets,test=sweep``
     - 36 resets, 12 each of ``rst_n``, ``frst_n`` and both, placed 0 to
       7.8 ns after a refill word in steps of 0.71 ns, which covers each
       cycle of a transfer between the clocks
   * - ``case=stream,test=stalls``
     - 50% stalls on every port, with holds of 250 to 2,500 cycles
   * - ``case=ratios,test=stalls``
     - The same stalls on the ratio mix
   * - ``case=resets,test=rst_core`` with ``test_mode=1``
     - ``rst_n`` alone with the raw resets in place of the synchronized ones

In the whole sign-off run of run r18, on the RTL of af0c702, the twelve
runs take 15.2 s of simulation together. They cover 99.0% of the RTL's lines and 96.7% of its
branches, and they detect 29 of 30 mutants of the whole RTL and 16 of 20
of the control logic, which passes the sign-off mutant check (26 and 14
are needed). One more mutant of each draw was proved to change no output
and was replaced. The RTL assertions, among them the latency assertion,
are active in every run.

A mutant is detected only through the ports. Sign-off rejects a
testbench that reaches inside the design, because the same runs are
repeated on the netlists, and it simulates the mutants without the RTL
assertions. The five survivors change nothing that the two
specifications define at the ports:

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Mutant
     - Change
     - Why no run detects it
   * - 18 (whole RTL)
     - ``u_refill.u_frst_seen`` has one stage instead of two
     - On ``frst_n`` the fabric side clears its FIFO pointers one
       ``fclk`` cycle earlier. The core side has been blocked since the
       copy of the reset asserted, and the fabric side stays blocked
       until 3 cycles after the reset, so no port changes for a reset of
       the minimum length or longer.
   * - 95 (control)
     - ``gen_first_hi`` is loaded in every cycle, not only in
       ``GEN_SETUP``
     - The register is read only while its move runs. The queue entry of
       the running move and the restart flag do not change until the move
       ends, because a move is queued only for an idle reference, so a
       load while the move runs gives the value that setup loaded.
   * - 106 (control)
     - ``gen_second_lo`` is loaded in every cycle except in ``GEN_SETUP``
     - From the second cycle of a move on it holds the value that setup
       would load. In the first cycle it holds the value taken just before
       setup, which is the same for a move started from idle. A move
       restarted by ``frst_n`` requests its whole window and reads the
       register only at its last row.
   * - 105 (control)
     - The SAD columns' clock enable is held on
     - The extra edges come when no row is in the column. The row sum
       register is then zero, so each accumulator adds zero and only
       power changes.
   * - 108 (control)
     - The refiner's horizontal wait counter wraps from 0 to 3 and keeps
       counting
     - Only vertical scales below 1:1 are affected. Near the end of the
       last pass the vertical step of the second last row follows that
       of the row before it directly, and when the first step has three
       operations per lane the wrapped counter holds the second for 3
       cycles, 2 more than the unchanged RTL. Every result is unchanged,
       and its result queue write comes exactly 2 cycles later, so the
       tail after the last window read grows from 14 to 16 cycles at 1:2.
       That still meets the 16-cycle latency, whose start is not seen at
       the ports. At the ports some results leave 0 to 8 cycles later in
       the ratio, single, reset and ratio stall runs, and the workload,
       edge and stream runs are unchanged. No bound of this
       specification (256 cycles at 1:1, 512 at 2:1, the block interval,
       the latency) is broken, and no result time is specified to the
       cycle.

The scan shift simulation through every chain (``make scan-shift``) and
the short four-state simulation after reset (``make xreset``) are separate
project scripts.

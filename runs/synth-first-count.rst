First synthesis count and the choice of N_COL
=============================================

The first full synthesis of the complete RTL, with the ORFS synthesis step
(`make synth`, Yosys with the slang front end, ``SYNTH_ARGS = -noabc``, LVT,
RVT and SLVT cells, corner WC), counted far more cells than the plan's estimate
of about 55,000. The count decides N_COL, which may be 8 or 16 only.

==========================  ============  ============  ===============
Run                         N_COL         Cells         Cell area (um2)
==========================  ============  ============  ===============
``synth`` variant ``n16``   16            162,183       31,336
``synth`` variant ``n8``    8             147,188       29,244
==========================  ============  ============  ===============

Both figures include the eight fakeram_256x128 macros (11,236 um2 of the area)
and 20,130 flip-flops at N_COL = 16. Both lie far above 50,000, so 8 is the
nearer and N_COL is set to 8 in ``rtl/gacrux_me.sv``. The search then takes
512 cycles for each 1:1 reference, and the bench's workload run measures a
block interval of 2,048 cycles (``FIGURE block_cycles 2048``, bench run
``case=workload,test=workload``).

The split by unit comes from a hierarchical synthesis at N_COL = 16 (variant
``hier``) of the RTL as it stood shortly before, with a larger refiner. It
does not flatten, so it counts more cells than the flat runs:

====================  =========
Unit                  Cells
====================  =========
Refiner (u_refine)    95,384
Search (u_gather)     48,514
Block buffers         21,388
Refill and FIFOs      6,752
Window banks          5,728
Scheduler             2,189
Reference registers   1,755
Unpacker              1,319
====================  =========

The refiner is about seven times its estimate of 13,000 and the block buffers
three times theirs, which is where the count goes. Reducing them does not
change the function, and it is being worked on. Even at the plan's unit
estimates the choice would be 8 only if the total at 16 stayed above about
58,000, which the present RTL does.

What follows from the choice:

* The specification's throughput goal of 1,024 cycles a block (locked goal
  ``bench_block_cycles``) holds only at N_COL = 16. At 8 it is 2,048, which
  the plan states for this choice. The goal stays listed in
  ``signoff/pending`` with this reason.
* At 2,048 cycles a block four engines give about 0.53 G samples/s, which
  carries one 4K60 stream with four references, not the two that the
  requirements name.

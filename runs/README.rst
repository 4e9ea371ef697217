Runs
====

One row for each run of the flow that decided something. Timing is at the
slow corner with the functional constraints; before the clock tree it uses
ideal clocks and estimated parasitics. Overflow is the total of a
three-iteration global route on the placed database. Area is the standard-cell
and macro area that the resizer reports after detailed placement.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - clk WNS (ps)
     - clk TNS (ns)
     - fclk WNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - ``synth`` n16, n8
     - bc50432
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - 31,336 and 29,244
   * - ``base``
     - 3237388
     - global placement
     - -223.5
     - -131.9
     - 0.0
     - not run
     - 8,677
     - not run
     - not read
   * - ``r1``
     - 3237388
     - detailed placement
     - -250.3
     - -145.0
     - 0.0
     - not run
     - 8,886
     - not run
     - 30,294
   * - ``r3``
     - 825b81f
     - detailed placement
     - -73.4
     - -10.3
     - 0.0
     - not run
     - 7,682
     - not run
     - 30,158
   * - ``r4``
     - 4f85c2e
     - detailed placement
     - -92.0
     - -26.5
     - not read
     - not run
     - not run
     - not run
     - not read

Records:

* ``synth-first-count.rst``: the first cell count and the choice of N_COL.
* ``place-r1.rst``: the first placement on the L-shaped floorplan, its worst
  paths, congestion and the fixes that followed.
* ``place-r3.rst``: the refiner pipelined for placed timing, before and after.
* ``place-r4.rst``: a refiner change that made placed timing worse, and its revert.
* ``check-selftests.rst``: each project check failing on a bad input.
* ``layout-place-r1.png`` and ``layout-place-r3.png``: the placed layouts of runs r1 and r3, cells coloured by
  unit (refiner red, block buffers green, search engine blue, refill orange,
  bank controllers dark blue; unnamed repair and synthesis cells grey).

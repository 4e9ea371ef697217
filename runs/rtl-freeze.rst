RTL freeze
==========

The RTL is frozen at commit 847c1a2, the refiner change of placed run r6.
From that commit on, a change to ``rtl/`` needs a reason from a report, a
review or a failing test, written in its commit message.

At the freeze:

* The testbench's 12 runs pass, with ``FIGURE block_cycles 2048``
  (``signoff run --only lock,design,bench``).
* Coverage is 99.0% of lines and mutants pass at 27 of 30 and 16 of 20
  (``signoff run --only coverage,mutants``, run on the refiner change).
  Coverage has run in CI since before the freeze (``make bench-signoff``).
* Placed timing at SS meets the target of run r6: clk WNS -41.9 ps against
  -47 ps (``place-r6.rst``).

The first full pass to GDS (run r8) routed the RTL of commit 8c4ec64, the
one before the refiner change, because it was started before that change
had passed its placement. Its clock tree points to the next RTL change that
a report calls for: each clock gate drives a large group of registers
through a tree of its own, which sets the insertion delay of the whole
tree (see the record of run r8).

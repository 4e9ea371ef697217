===================
Gacrux-ME interface
===================

You drive Gacrux-ME through three valid/ready interfaces. The input
stream and the result port run on ``clk``, and the refill port runs on
``fclk``. A transfer takes place at a rising clock edge at which both
valid and ready are high. Until then the source holds valid high and its
data unchanged. The engine's function, which defines every result, is
given in the design specification (``doc/spec.rst``).

Ports
=====

The module header lists the ports in this order. Every input goes
straight into a flop, and a valid or ready input feeds only the little
logic that enables it. Every output comes straight from a flop, except
that the four handshake outputs (``in_ready``, ``res_valid``,
``rf_req_valid`` and ``rf_data_ready``) pass one AND gate with the
synchronized reset of their domain (see `Resets`_). The budget is the
share of the clock period used outside the block. A ready signal carries
its interface's budget in the other direction.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 22 30

   * - Port
     - Dir
     - Width
     - Clock
     - Edge of the outline
     - Budget outside
   * - ``clk``
     - in
     - 1
     -
     - Notch, west inner edge
     -
   * - ``rst_n``
     - in
     - 1
     - Asynchronous
     - West
     - Bounded to 943 ps to its synchronizers
   * - ``in_data``
     - in
     - 128
     - ``clk``
     - West
     - 470 ps input delay
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - West
     - 470 ps input delay
   * - ``in_ready``
     - out
     - 1
     - ``clk``
     - West
     - 470 ps output delay
   * - ``res_data``
     - out
     - 64
     - ``clk``
     - Notch, both inner edges
     - 330 ps output delay
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - Notch, south inner edge
     - 330 ps output delay
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - Notch, south inner edge
     - 330 ps input delay
   * - ``fclk``
     - in
     - 1
     -
     - South
     -
   * - ``frst_n``
     - in
     - 1
     - Asynchronous
     - South
     - Bounded to 943 ps to its synchronizers
   * - ``rf_req_addr``
     - out
     - 24
     - ``fclk``
     - South
     - 560 ps output delay
   * - ``rf_req_valid``
     - out
     - 1
     - ``fclk``
     - South
     - 560 ps output delay
   * - ``rf_req_ready``
     - in
     - 1
     - ``fclk``
     - South
     - 560 ps input delay
   * - ``rf_data``
     - in
     - 128
     - ``fclk``
     - South
     - 560 ps input delay
   * - ``rf_data_valid``
     - in
     - 1
     - ``fclk``
     - South
     - 560 ps input delay
   * - ``rf_data_ready``
     - out
     - 1
     - ``fclk``
     - South
     - 560 ps output delay
   * - ``scan_en``
     - in
     - 1
     - Static
     - North
     - Case analysis in both modes
   * - ``test_mode``
     - in
     - 1
     - Static
     - North
     - Case analysis in both modes
   * - ``scan_in``
     - in
     - 24
     - ``clk`` (bits 0 to 21), ``fclk`` (bits 22 and 23)
     - North
     - 2.0 ns in ``shift``, 40% of the period in ``func``
   * - ``scan_out``
     - out
     - 24
     - ``clk`` (bits 0 to 21), ``fclk`` (bits 22 and 23)
     - North
     - 2.0 ns in ``shift``, 40% of the period in ``func``

Bit *n* of ``scan_in`` and ``scan_out`` is chain *n*. In ``func``
``scan_en`` is 0, so ``scan_in`` is never selected and ``scan_out``
carries no data. The scan ports still keep the shift mode's 40% share of
their chain clock's period there (377 ps on ``clk``, 500 ps on ``fclk``),
so that every port is timed without an exception. The budgets count from
the mean arrival of the port's clock at the block's registers.

Pin order at the notch
----------------------

The mode-decision block in the notch takes the results over the notch's
two inner edges. The pins are in this order:

.. list-table::
   :header-rows: 1

   * - Edge
     - Direction of the order
     - Pins
   * - Notch, west inner edge
     - South to north
     - ``clk``, then ``res_data[32]`` to ``res_data[63]``
   * - Notch, south inner edge
     - West to east
     - ``res_valid``, ``res_ready``, then ``res_data[0]`` to
       ``res_data[31]``

``clk`` is therefore the pin nearest the inner corner.

Input stream
============

An input beat carries its type in bits 127:124. Outside a block there are
two types. Bits not listed are reserved and ignored.

Configuration
-------------

A configuration (type ``4'h1``) is one beat and sets one reference.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Bits
     - Field
     - Meaning
   * - 127:124
     - type
     - ``4'h1``
   * - 121:120
     - ``ref``
     - Reference, 0 to 3
   * - 111:96
     - ``scale_x``
     - Reference width over current width, times 2\ :sup:`14`, unsigned
       (16384 is 1:1, legal 8192 to 32768)
   * - 95:80
     - ``scale_y``
     - The same for the height
   * - 72:64
     - ``org_col``
     - Window origin, picture word column (one word is 16 samples)
   * - 60:48
     - ``org_row``
     - Window origin, picture row
   * - 41:40
     - ``fset``
     - Filter set, 0 normal, 1 the 1.5x set, 2 the 2x set, 3 taken as 0
   * - 32
     - ``newpic``
     - New picture, which discards the whole window

Block command
-------------

A block command is a header beat (type ``4'h2``) followed by exactly 16
row beats. A row beat has no type. All of its 128 bits are samples, beat
*i* is block row *i*, and sample *j* is in bits 8\ *j* + 7 to 8\ *j*.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Bits
     - Field
     - Meaning
   * - 127:124
     - type
     - ``4'h2``
   * - 115:112
     - ``mask``
     - Bit *r* set searches reference *r*
   * - 111:96
     - ``tag``
     - Returned with every result of the block
   * - 89:80
     - ``bx``
     - Block column in 16-sample units (``x0 = 16 * bx``)
   * - 73:64
     - ``by``
     - Block row in 16-sample units (``y0 = 16 * by``)

Reference settings
------------------

Each reference has active settings and one pending copy of this form.
The engine has no other registers that you can set.

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - After a core reset
   * - ``scale_x``, ``scale_y``
     - 16, 16
     - Unconfigured
   * - ``org_col``, ``org_row``
     - 9, 13
     - Unconfigured
   * - ``fset``
     - 2
     - Unconfigured
   * - Configured
     - 1
     - 0, for active and pending

The settings used for a block and reference *r* are those of the last
configuration of *r* before the block in the stream since the last core
reset.

Results
=======

The engine sends one 64-bit result for every block and every reference
in its mask.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Bits
     - Field
     - Meaning
   * - 63:48
     - ``tag``
     - The block's tag
   * - 47:46
     - ``ref``
     - Reference
   * - 45:36
     - ``mv_x``
     - Horizontal motion vector, two's complement, 1/16 sample of the
       current picture
   * - 35:26
     - ``mv_y``
     - Vertical motion vector, the same
   * - 25
     - ``none``
     - No candidate. The motion vector is 0 and the cost ``16'hFFFF``.
   * - 24:16
     - ``count``
     - Number of integer candidates that took part in the search, 0 to
       256 (design specification, Integer search). It is 0 exactly when
       ``none`` is set. The field was added in release 1.1, and release
       1.0 sends zero in these bits.
   * - 15:0
     - ``cost``
     - Cost of the refined candidate

Refill
======

The engine requests one 128-bit word of a reference picture at a time.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Signal
     - Bits
     - Meaning
   * - ``rf_req_addr``
     - 23:22
     - Reference
   * -
     - 21:9
     - Picture row
   * -
     - 8:0
     - Picture word column
   * - ``rf_data``
     - 8\ *k* + 7 to 8\ *k*
     - Sample 16 x word + *k* of that row, *k* from 0 to 15

The fabric returns exactly one word on ``rf_data`` for each accepted
request, in request order, and only after the request is accepted. It may
hold ``rf_data_valid`` low, and the engine may hold ``rf_data_ready`` low.
The engine never has more than 16 requests in flight.

Requests reach ``fclk`` through a four-entry FIFO, which the engine fills
with at most one request per ``clk`` cycle. The FIFO limits the rate to
about 0.85 requests per ``fclk`` cycle. The 64 words of a one-word window
step are measured at 75 ``fclk`` cycles from the first request taken to
the last, with ``rf_req_ready`` high and each word returned within 10
``fclk`` cycles of its request (probe simulation p27 of the RTL at
4f51ca6). With slower returns the 16 requests in flight set the rate
instead.

Window moves
------------

A configuration that becomes active starts a move of its reference's
window. The move requests the whole window (512 words) when the reference
was unconfigured, when ``scale_x``, ``scale_y`` or ``fset`` differ from
the active settings (``fset`` 3 counts as 0), or when ``newpic`` is set.
Otherwise it requests the words of the new window that the old one did
not hold, and nothing if the origin is unchanged. The requests of a move
go out in row-major order (rows ascending, then word columns ascending).
Moves are served one at a time in the order they become active, so the
requests of two moves never interleave. A move starts when every word of
the previous move has returned.

Requests after a reset
----------------------

A request that is on the port when ``rst_n`` falls stays there with its
address until it is accepted. Until the ``fclk`` copy of ``rst_n``
asserts, 2 to 3 ``fclk`` edges after ``rst_n`` falls, further requests of
the move that the reset cut off can follow in their order. The engine
takes and discards the words of all of them. After the reset every
reference is unconfigured, so the next requests belong to the moves of new
configurations.

After ``frst_n`` the fabric has dropped every outstanding request. A move
whose words have not all reached the window banks is requested again from
its start, as the whole window at its new origin. Moves that were waiting
are then served unchanged. The request order after a fabric reset is
guaranteed only up to two points that depend on timing inside the engine:

* The first move after the reset can come whole or as its partial move,
  because the engine may have started it before any of its requests
  reached the port.
* A move whose last word was returned within 24 ``fclk`` cycles
  before the reset may or may not be requested again as a whole window,
  because that word may still have been in the data FIFO, which the reset
  empties.

Every other request follows the rules above exactly.

Ordering
========

Beats are processed in stream order. Results leave in block order and,
within a block, in ascending reference order. A result with ``none`` set
takes the same place as any other. Refill requests follow the order of
`Window moves`_.

Where requests meet
===================

This section gives the outcome wherever two requests can meet on one
address or resource.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Case
     - Outcome
   * - SAD read, refiner read and refill write on one bank pair
     - The priority is SAD read, refiner read, write. A bank pair belongs to
       one reference. Its refill and its reads never meet, because a new
       window becomes active only after every earlier block has finished
       with the reference, and a search starts only when the refill is
       complete. The SAD array and the refiner never read one reference in
       one cycle, because a search of a reference waits until earlier
       reads of it have ended. A write therefore never waits.
   * - A configuration of *r* while blocks that use *r* are in flight
     - It goes to the pending copy, and the stream goes on. The pending copy
       becomes active when (a) every block taken before the configuration
       that uses *r* has written its result for *r* into the result queue,
       and (b) *r* has no refill request queued or outstanding. Earlier
       blocks keep the old settings to the end, and the refiner works from
       its own copy of the settings taken when it starts a reference. A
       block taken after the configuration starts its search of *r* only
       when the configuration is active and the refill of *r* is complete.
   * - A configuration of *r* while the pending copy of *r* is full
     - The configuration waits in the input register until the pending
       copy becomes active, and ``in_ready`` falls. The input register holds
       two beats, so at most one beat after the configuration is taken
       before ``in_ready`` falls. Nothing behind the configuration is
       processed before it.
   * - Configurations of different references
     - Each reference has its own pending copy. They do not wait for each
       other, except that window moves run one at a time.
   * - A block header when both block buffers are in use
     - The header waits and ``in_ready`` falls. A block buffer is freed
       when the block's last search has ended and the refiner has copied
       its cost samples for the block's last reference.
   * - Two results in one cycle
     - This cannot happen. The refiner is the only writer of the
       four-entry result queue, with one write port, and it writes in the
       order of its refine queue, which is the search order. When the queue
       is full the refiner stops, and the back-pressure reaches
       ``in_ready`` through the refine queue and the block buffers.
   * - A beat of unknown type (0, or 3 to 15) outside a block
     - It is taken and dropped.
   * - A block with mask 0
     - The header and its 16 rows are taken and dropped. No block buffer is
       used and no result is sent.
   * - A reference with no configuration
     - The result has ``none`` set, in its place in the order, and no
       window is read.
   * - A reference whose candidates are all outside the window
     - The result has ``none`` set.

Host and fabric rules
=====================

The engine's behaviour is specified only while the host and the fabric
keep these rules:

* The host changes the picture behind reference *r* only while no block
  that uses *r* is in flight (all their results received). It then sends a
  configuration of *r* with ``newpic`` set before the next block that uses
  *r*.
* Scale factors are 8192 to 32768.
* A window lies inside the picture, so ``org_row`` + 63 is at most 8191 and
  ``org_col`` + 7 at most 511.
* The host places each window so that the range it wants lies inside (see
  the window placement rule of the design specification).
* After a core reset the host starts with a packet's first beat.
* The fabric returns the picture data of the address, one word for each
  accepted request, in request order. On ``frst_n`` it drops every
  outstanding request. On ``rst_n`` alone it keeps running and returns
  every word it owes.

Resets
======

``rst_n`` resets the core domain and ``frst_n`` the fabric domain. Both
are asynchronous and active low, and both clocks must run during a reset.
Each reset is synchronized in its own domain, where it asserts at once
and is released 2 or 3 cycles after the input rises. A plain two-flop copy
of each reset is taken into the other domain, where it asserts and
releases 2 or 3 cycles of that domain's clock after the input changes. The
handshake outputs of a domain are masked with its synchronized reset, so
they are low from the moment its reset input falls until the release, and
no port accepts a transfer while the logic behind it is in reset. In
``test_mode`` the raw inputs replace the synchronized resets and the
copies.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Core domain (``clk``)
     - Fabric domain (``fclk``)
   * - ``rst_n`` alone
     - Clears at the first ``clk`` edge. The block buffers, the refine
       queue, searches, refinements and the result queue are dropped, and
       so are the refill's moves and address tags. Every window becomes
       invalid and every reference unconfigured. ``in_ready`` and
       ``res_valid`` are low, and a result on the port is withdrawn.
     - Keeps running. A request on the port stays there with its address
       until it is accepted, and requests written before the reset can
       follow until the copy of ``rst_n`` asserts. The fabric side counts
       the accepted requests whose words have not returned. From the
       ``fclk`` edge after the copy asserts, which is the third or fourth
       edge after ``rst_n`` falls, and afterwards until nothing is owed and
       no request is on the port, it discards: ``rf_data_ready`` is high,
       every word taken is dropped, and no new request is loaded.
   * - ``frst_n`` alone
     - Keeps running. Words already in the data FIFO are written into the
       banks for up to 3 cycles, until the copy of ``frst_n`` asserts. The
       address tags are then cleared, the running move restarts as its
       whole window, and waiting moves are kept. Results are the same, only
       later.
     - Clears at the first ``fclk`` edge. ``rf_req_valid``,
       ``rf_data_ready``, the count of owed words and the discard are
       cleared. The fabric drops its outstanding requests.
   * - Both
     - As for ``rst_n`` alone
     - As for ``frst_n`` alone, with nothing to discard

Either reset clears both sides of both asynchronous FIFOs. A side is held
blocked, with its reader seeing the FIFO empty and its writer full, while
its own reset or the copy of the other reset is asserted, and for 3 of its
own cycles after. A side clears its pointers at once on the copy of the
other reset. On its own reset it clears them only when the copy of that
reset has come back from the other domain, so that a running far side
never sees a pointer jump.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - FIFO side
     - ``rst_n`` alone
     - ``frst_n`` alone
   * - Request FIFO, ``clk`` (writer)
     - Full from the fall of ``rst_n``, cleared within about 7.5 ns
     - Full and cleared when the copy of ``frst_n`` asserts
   * - Request FIFO, ``fclk`` (reader)
     - Runs until the copy of ``rst_n`` asserts, then empty and cleared
     - Empty from the fall of ``frst_n``, cleared within about 7.8 ns
   * - Data FIFO, ``fclk`` (writer)
     - Runs until the copy of ``rst_n`` asserts, then full and cleared
     - Full from the fall of ``frst_n``, cleared within about 7.8 ns
   * - Data FIFO, ``clk`` (reader)
     - Empty from the fall of ``rst_n``, cleared within about 7.5 ns
     - Runs until the copy of ``frst_n`` asserts, then empty and cleared

Minimum reset length
--------------------

Each reset input must stay low for at least 8 cycles of ``clk`` and 8 of
``fclk``, whichever is longer. That is 10 ns in ``func`` and 40 ns in
``shift``. The synchronizers need about 6.9 ns:

.. list-table::
   :header-rows: 1
   :widths: 76 24

   * - Path
     - Worst time
   * - The copy of a reset reaches the other domain and comes back, so
       that the reset's own side can clear its pointers, up to 3 ``fclk``
       and 3 ``clk`` cycles
     - 6.58 ns
   * - After ``frst_n``, the cleared ``fclk`` pointer reaches the ``clk``
       side before that side's hold ends
     - 6.89 ns

First transfer after a reset
----------------------------

A synchronized reset is released 2 or 3 of its own cycles after its input
rises, and the FIFO sides of that domain stay blocked for 3 cycles more.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - After
     - What you see
   * - ``rst_n``
     - ``in_ready`` rises after the third or fourth ``clk`` edge after
       ``rst_n`` rises. A beat that you hold on the input is taken at the
       next edge and decoded as a packet's first beat. ``res_valid`` stays
       low until a result is ready. The core side of the refill FIFOs
       starts 5 or 6 ``clk`` cycles after ``rst_n`` rises. On the fabric
       side, ``rf_data_ready`` stays high while words are discarded, and a
       new request appears only after the discard, at the earliest 5 or 6
       ``fclk`` cycles after ``rst_n`` rises.
   * - ``frst_n``
     - ``rf_data_ready`` rises at the sixth or seventh ``fclk`` edge after
       ``frst_n`` rises, and ``rf_req_valid`` can rise at the same edge
       (probe simulation p28 of the RTL at 5732e5b). If ``rst_n`` falls
       meanwhile, its discard can raise ``rf_data_ready`` from the ``fclk``
       edge after its copy asserts. A word offered on
       ``rf_data`` in the first cycle after the reset is not taken. The
       requests that follow are those of `Requests after a reset`_. The
       core ports are unaffected.
   * - Both
     - Both of the above, with no discard

Test fabric
===========

The testbench and the reference model compute the picture data with the
same function, ``pix(ref, pic, row, col)``. Arithmetic is unsigned 32-bit and wraps modulo
2\ :sup:`32`. ``row`` is 0 to 8191, ``col`` is a sample column from 0 to
8191, ``ref`` is 0 to 3 and ``pic`` is 0 to 65535::

    h   = (row * 2654435761) ^ (col * 2246822519) ^ (ref * 3266489917) ^ (pic * 668265263)
    h   = h ^ (h >> 15)
    h   = h * 2246822519
    h   = h ^ (h >> 13)
    pix = (row * 5 + col * 3 + ref * 64 + pic * 32 + (h & 31)) & 255

The fabric word for address {``ref``, ``row``, ``word``} holds
``pix(ref, pic[ref], row, 16 * word + k)`` in bits 8\ *k* + 7 to 8\ *k*,
for *k* from 0 to 15. ``pic[ref]`` is 0 when the testbench starts and
changes only at a picture switch in the stimulus. A word carries the
picture that was current when its request was taken, so a word that the
fabric holds across a picture switch still holds the old picture.

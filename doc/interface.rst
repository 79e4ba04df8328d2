ocmulgee-sdfec interface
========================

The block ``ocmulgee_sdfec`` has one parameter, ``NLRP`` (3, 4 or 5), fixed at
synthesis. All stream ports are in the ``clk`` domain and all ring ports in the
``ring_clk`` domain. Every output is driven straight from a register.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - edge
     - clock
     - function
   * - ``clk``
     - 1
     - in
     - south, middle
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - 1
     - in
     - south
     - none
     - reset, active low, asserted asynchronously
   * - ``in_valid``
     - 1
     - in
     - west
     - ``clk``
     - ``in_data`` holds a word
   * - ``in_sob``
     - 1
     - in
     - west
     - ``clk``
     - word 0 of a block
   * - ``in_data``
     - 128
     - in
     - west
     - ``clk``
     - 16 value pairs
   * - ``out_valid``
     - 1
     - out
     - east
     - ``clk``
     - ``out_data`` holds a word
   * - ``out_sob``
     - 1
     - out
     - east
     - ``clk``
     - word 0 of a block
   * - ``out_data``
     - 128
     - out
     - east
     - ``clk``
     - 16 value pairs, zero while ``out_valid`` is low
   * - ``ring_clk``
     - 1
     - in
     - south
     -
     - ring clock, 50 MHz, asynchronous to ``clk``
   * - ``ring_si``
     - 1
     - in
     - south
     - ``ring_clk``
     - ring serial input
   * - ``ring_shift``
     - 1
     - in
     - south
     - ``ring_clk``
     - shift the ring register
   * - ``ring_upd``
     - 1
     - in
     - south
     - ``ring_clk``
     - start an update
   * - ``ring_so``
     - 1
     - out
     - south
     - ``ring_clk``
     - ring serial output
   * - ``test_mode``
     - 1
     - in
     - south
     - static
     - test mode: reset synchronizers bypassed, clock gates open
   * - ``scan_en``
     - 1
     - in
     - south
     - static in each mode
     - scan shift
   * - ``scan_in``
     - 8
     - in
     - south
     - ``clk`` or ``ring_clk``
     - scan chain inputs
   * - ``scan_out``
     - 8
     - out
     - south
     - ``clk`` or ``ring_clk``
     - scan chain outputs

Stream protocol
---------------

A block is 128 words on consecutive cycles with ``in_valid`` high, the first
with ``in_sob`` high. Blocks are separated by gaps that are multiples of 4
cycles. There is no back-pressure. The output follows the same rules, delayed
by exactly 1,093 cycles, except for blocks that an abort drops or cancels. A
dropped block sends no word, so an abort cuts a block short on the output only
when it cancels on a phase change. The specification defines the gap
tolerance, stream start and end, the abort on malformed input and the
late-chunk rule.

When ``in_sob`` arrives together with other events in one cycle the outcome is
fixed as follows:

- ``in_sob`` with ``in_valid`` low is ignored.
- ``in_sob`` on word 1 to 127 of a block aborts the stream and starts a new
  one at that word. The block being received is dropped; at a phase other than
  the block's, every pending block is cancelled.
- ``in_sob`` outside a block at a phase other than that of the newest pending
  block aborts the stream, cancels every pending block and starts a new
  stream; with no block pending it starts a new stream without an abort.
- ``park`` set during a block is taken as ``in_valid`` low, and the block is
  dropped.
- A valid word while ``park`` is in force is dropped and sets the status bit
  ``parked_input`` (new in 1.1). Release 1.0 reads that bit as 0.

Bank ports
----------

Each of the four banks is single-port. In every cycle each bank serves exactly
one of the four access streams (row write, diagonal read, diagonal write-back,
output read), and the order of the streams in a bank is fixed by the schedule,
so no two requests ever meet on one bank. A chunk is written by its row, then
read by its diagonal, written back and read for output, in that order, before
its word is reused eight blocks later.

Ring
----

The ring's frame, register map and update sequence are in the specification.
Frame bit 31, status bit 7, is ``parked_input`` (new in 1.1); release 1.0 reads
it as 0 (reserved).
The ring pins have 8 ns budgets against ``ring_clk``. An update and a shift in
the same ``ring_clk`` cycle are a shift. A host waits 8 ``ring_clk`` cycles
after ``ring_upd`` before the next shift or update; the outcome of an earlier
shift is that ``SR`` may be overwritten by the captured status at any point of
it.

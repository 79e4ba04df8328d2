Clocks, resets and modes
========================

The stage has two clocks. ``clk`` runs the whole datapath at 1.0 GHz, and
``ring_clk`` runs the configuration ring at 50 MHz. The two are asynchronous
and meet only at the ring's two crossings.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func
     - shift
     - registers
   * - ``clk``
     - ``clk``, middle of the south edge
     - 1,000 ps
     - 10,000 ps
     - datapath, stream control, banks, in-flight stores, core side of the ring
   * - ``ring_clk``
     - ``ring_clk``, south edge
     - 20,000 ps
     - 10,000 ps
     - ring shift register, shadow, ring side of the crossings

The banks and in-flight stores hang on the register tree of their gated
branch, so that their clock pins arrive with the registers that feed them and
take their data.

Clock gates
-----------

Four root gates divide ``clk`` into the row engine, the diagonal engine, the
bank datapath and the output path. Each is the kit's ICG cell with its enable
flop placed beside it. The enable flop is loaded one cycle before the first
edge that its branch needs, so the gate's enable path is a single flop-to-latch
hop and meets the gate's setup at 1.0 GHz. The enable flops reset to 1, which
opens every branch during reset so that each gated register sees the
synchronous reset. ``scan_en`` or ``test_mode`` forces every gate open.

Resets
------

``rst_n`` is asserted asynchronously and released through one two-flop
synchronizer in each domain. ``test_mode`` bypasses both synchronizers, so that
scan controls the reset directly. All other registers reset synchronously,
because the kit's scan flops have no asynchronous reset. The minimum reset
length is 3 ``ring_clk`` cycles (60 ns), which covers the 4 ``clk`` edges that
the core needs.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - direction
     - data
     - qualifier
     - scheme
   * - ring to core
     - shadow of the configuration frame, held from before the update toggle
     - update toggle through a two-flop synchronizer
     - qualified
   * - core to ring
     - status holding register, loaded before the acknowledge toggle
     - acknowledge toggle through a two-flop synchronizer
     - qualified
   * - ``rst_n`` to each domain
     - none
     - two-flop reset synchronizer
     - reset

Each crossing path is bounded in the constraints by a maximum delay that
ignores clock latency, with hold removed, so that the data reaches the far side
within one period of the receiving clock.

Modes
-----

``func`` is normal operation with ``test_mode`` and ``scan_en`` at 0. ``shift``
is scan shift: ``test_mode`` and ``scan_en`` at 1, both clocks at 100 MHz and
every port budgeted at 3 ns. Scan capture runs at the shift frequency with
``scan_en`` at 0 and is not a separate timing mode.

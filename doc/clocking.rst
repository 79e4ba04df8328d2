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
branch, one tree level above the registers that feed them and take their
data (see Clock tree).

Clock gates
-----------

Four root gates divide ``clk`` into the row engine, the diagonal engine, the
bank datapath and the output path. Each is the kit's ICG cell (ICGx8DC, SLVT)
with its enable flop in the row above it, and the four stand side by side
beside the ``clk`` pin. The enable flop is loaded one cycle before the first
edge that its branch needs, so the gate's enable path is a single
flop-to-latch hop. The gate's clock arrives about 90 ps after the edge at
the pin and the enable flop's about 265 ps, so the hop has about 800 ps at
SS. The enable flops reset to 1, which opens every branch during reset so
that each gated register sees the synchronous reset. ``scan_en`` or
``test_mode`` forces every gate open.

Clock tree
----------

The tree is built from the gates out. ``clk`` drives the four gates and the
881 registers that no gate serves (input register, stream control, ring
core, reset synchronizer). Each gate drives a tree of its own over its
branch: 2,885 registers in each engine, 1,324 in the bank datapath and 128
in the output path. The block's clock file (``flow/block/clock.tcl``) gives
the figures:

- The gates stand in the third row above the south edge, centred on the
  ``clk`` pin, so each gated tree starts at the root instead of 70 to 110 um
  away.
- Tree cells are SLVT buffers (BUFx8, BUFx12, BUFx16f, root BUFx16f). At SS
  each SLVT stage is about 15% faster than LVT, and the clock cells are about
  2% of the cells, so their leakage counts little. This is the tree of
  releases 1.0 and 1.1. Releases 1.2 and 1.3 keep its upper levels and size
  each leaf buffer by arrival, mostly BUFx4f LVT, then trim some leaves to
  SLVT or RVT and split long leaves in the ECO stage (power plan, Clock
  network).
- Leaves gather at most 16 sinks within 30 um, and trunk buffers stand every
  60 um, so every branch has the same number of stages.
- The builder balances each tree by its own geometry. Its leaves still came
  out up to 90 ps apart at SS, with the bank tree's leaves in channel A early
  and those east of bank 3 late, since that tree wraps around the banks. A
  balancing step then puts a BUFx2 in front of every leaf of ``clk`` that is
  more than 45 ps earlier than the latest leaf, one a round, and takes out
  any that overshoots.
- The macros' clock pins leave the nets while the tree is built. Each then
  gets a twin of its nearest leaf buffer, driven one tree level above that
  leaf, so the macro is clocked about one stage ahead of its registers
  (release 1.0's run ``closure-3``: 247.6 ps of insertion at the macros
  against 285.9 ps at the registers, SS). The macros' inputs need about
  50 ps of hold at FF, and at the registers' level 636 macro input pins
  missed hold by up to 46 ps. The paths into the macros have about 475 ps of
  setup slack at SS, so the earlier clock costs nothing there. Two levels up
  put the twins on the gated trees' root nets, whose long wires to the
  macros slowed each whole tree by about 40 ps.
- Registers at the stream ports are held within 30 ps of the mean arrival
  by a buffer in front of the early ones' clock pins, since sign-off allows
  50 ps.

Scan chains are stitched after the tree, in the order of its leaves, so that
the flops of one leaf follow each other in a chain and a shift path sees
almost no skew. Hold repair then works with a 5 ps margin after the tree and
after global route, and the ECO stage mends what the extracted parasitics
show.

Targets for ``clk``, measured by the project's clock skew report at SS and
FF in both modes: skew among the registers at most 60 ps at SS, mean
insertion under 300 ps at SS, and fewer than 1,000 hold buffers in all. The
README gives the measured figures and the run that made them.

Run ``closure-3`` (the hand-off notes say what it is) measured, on its final
database with the extracted parasitics and the SDCs' 5% derates:

.. list-table::
   :header-rows: 1

   * - figure (*closure-3*, clock skew report)
     - func, SS
     - func, FF
     - shift, SS
     - shift, FF
   * - skew among the registers of ``clk``
     - 51.7 ps
     - 50.6 ps
     - 51.7 ps
     - 50.6 ps
   * - mean insertion at the registers of ``clk``
     - 285.9 ps
     - 188.1 ps
     - 285.9 ps
     - 188.1 ps
   * - mean insertion at the macros' clock pins
     - 247.6 ps
     - 166.3 ps
     - 247.6 ps
     - 166.3 ps

The report measures shift with ``scan_en`` and ``test_mode`` free, since
OpenSTA passes no edge through a clock gate whose test enable is held at 1,
so its shift figures equal its func figures. The 7,985 clock pins of ``clk``
(7,973 registers and 12 macro pins) sit 4 to 10 buffer stages from the
port. The project's cell count report counts 757 hold buffers, all
HB4xp67. All three targets are met.

Hold repair inserted 514 buffers after the tree, 182 after global route and
61 in the ECO stage (*closure-3*, flow logs). Each buffer counts once, by
the endpoints that its output reaches through buffers and combinational
cells (*closure-3*, final netlist):

.. list-table::
   :header-rows: 1

   * - endpoints reached
     - hold buffers
   * - functional D pins only
     - 510
   * - scan SI pins only
     - 131
   * - macro input pins only
     - 43
   * - functional D pins and macro input pins
     - 63
   * - functional D pins and scan SI pins
     - 10
   * - output ports
     - 0

135 of them stand at input ports: one behind each ``in_data`` bit, ahead of
the input unit's registers, and one behind each of ``scan_in[6:0]``, ahead
of its chain's first SI pin. With the chains stitched by clock leaf, the
shift paths hold 141 of the 757 buffers; most of the rest sit on functional
paths into registers and macros.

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

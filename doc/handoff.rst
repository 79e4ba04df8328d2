Hand-off notes
==============

These notes are a first draft for placing the block ``ocmulgee_sdfec`` in the
DSP. ``make handoff`` builds the views (the document Hand-off views lists
them and how each is made); ``make handoff-check`` checks them.

Every figure marked *first-pass-3* comes from the layout of run
``first-pass-3`` (``make final`` from commit 462a629, NLRP 3), read by the
hand-off views or by that run's reports. Figures without a mark come from the
specification, the interface and clocking documents or the constraints. A
figure that no view or report gives yet is marked open.

The design is not signed off: the sign-off run of ``first-pass-3`` fails one
check, ``electrical`` (one tie net over the slew limit), which stands on the
pending list.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``ocmulgee_sdfec.gds.gz``, gzip without name or date, and its SHA-256
   * - abstract
     - ``ocmulgee_sdfec.lef``, 285 signal pins, VDD and VSS, 46,595 bytes
       (*first-pass-3*)
   * - netlist
     - ``ocmulgee_sdfec.v``, the routed netlist without fill and tap cells
   * - constraints
     - ``ocmulgee_sdfec_func.sdc`` and ``ocmulgee_sdfec_shift.sdc``, the
       budgets at the ports
   * - timing models
     - ``ocmulgee_sdfec_ss.lib`` (SS, 0.63 V, 100 C) and
       ``ocmulgee_sdfec_ff.lib`` (FF, 0.77 V, 0 C), func mode, the run's one
       extracted SPEF read at each corner, VDD and VSS as pg_pins
   * - reports
     - ``idle_power.txt``, ``slice_placement.txt`` of the run

Outline and pins
----------------

The outline is 197.964 x 142.020 um, with the core 1.08 um inside it on
every side (*first-pass-3*). The abstract declares no symmetry; whether the
block may be placed mirrored is open.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - position of the pin centres (*first-pass-3*)
   * - ``in_data[127:0]``, ``in_sob``, ``in_valid``
     - west
     - M4
     - y from 71.244 um (``in_data[0]``) to 83.628 um (``in_valid``), a
       0.096 um pitch in bit order; 0.084 x 0.024 um each
   * - ``out_data[127:0]``, ``out_sob``, ``out_valid``
     - east
     - M4
     - y from 58.380 um (``out_data[0]``) to 70.764 um (``out_valid``),
       a 0.096 um pitch; 0.084 x 0.024 um each
   * - ``clk``
     - south
     - M5
     - x 98.982 um; 0.024 x 0.240 um
   * - ``ring_clk``, ``ring_shift``, ``ring_si``, ``ring_so``, ``ring_upd``,
       ``rst_n``, ``scan_en``, ``scan_in[0]`` to ``scan_in[7]``,
       ``scan_out[0]`` to ``scan_out[7]``, ``test_mode``
     - south
     - M5
     - x from 99.084 um (``ring_clk``) to 101.292 um (``test_mode``), a
       0.096 um pitch in that order; 0.024 x 0.084 um each

The stream edges face the neighbouring stages: ``in_*`` comes from the stage
before on the west, ``out_*`` leaves to the stage after on the east. The ring
pins form a daisy chain from stage to stage (``ring_so`` to the next stage's
``ring_si``).

Layers and keep-outs
--------------------

- M1 to M7 carry the block's signals and its lower grid. The abstract
  obstructs each of them over the whole outline, since the wires from the
  edge pins into the core run in the 1.08 um margin too (*first-pass-3*).
- M8 and M9 carry the block's supply straps and nothing else. The abstract
  gives every strap as a pin shape of VDD or VSS and leaves the gaps between
  them free.
- Whether the chip may route its own wires through the M8 and M9 gaps over
  the block is open: the block's parasitics were extracted with nothing
  above its M7 wires, so coupling to chip wires there is not in its timing.

Supply straps
-------------

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - straps (*first-pass-3*)
   * - M9
     - upright, y 1.071 to 140.949 um
     - 2.0 um
     - 18 VDD, 18 VSS; VSS first at x 2.08 um, VDD at 5.68 um, a pair
       every 10.8 um
   * - M8
     - across, VDD x 2.896 to 192.440 um, VSS x 1.808 to 196.752 um
     - 2.0 um
     - 13 VDD, 13 VSS; VSS first at y 2.08 um, VDD at 5.68 um, a pair every
       10.8 um

The chip feeds the block from a micro-bump array on the M9 straps: bump
columns 43.2 um apart and rows 40 um apart, VDD and VSS alternating, each
16 um pad on every M9 strap of its rail beneath it (floorplan document,
Supply feed points). Sign-off read a static drop of 1.99% on VDD and 1.33%
on VSS against the 2% limit with these feed points (*first-pass-3*).

Clocks and budgets
------------------

.. list-table::
   :header-rows: 1

   * - item
     - func
     - shift
   * - ``clk`` period
     - 1,000 ps
     - 10,000 ps
   * - ``ring_clk`` period
     - 20,000 ps
     - 10,000 ps
   * - uncertainty, setup and hold
     - 30 ps, 10 ps
     - 30 ps, 10 ps
   * - ``in_*`` and ``out_*``, max and min, against ``clk``
     - 400 ps, 0 ps
     - 3,000 ps, 0 ps
   * - ``ring_si``, ``ring_shift``, ``ring_upd``, ``ring_so``, against
       ``ring_clk``
     - 8,000 ps, 0 ps
     - 3,000 ps, 0 ps
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - 400 ps, 0 ps against ``clk``
     - 3,000 ps, 0 ps against ``clk``
   * - ``scan_in[7]``, ``scan_out[7]``
     - 8,000 ps, 0 ps against ``ring_clk``
     - 3,000 ps, 0 ps against ``ring_clk``
   * - ``rst_n``
     - asynchronous; 1,000 ps bound, no hold check
     - held at 1
   * - ``test_mode``, ``scan_en``
     - held at 0
     - held at 1
   * - driver on every input, load on every port
     - ``BUFx2_ASAP7_75t_R``, 5 fF
     - ``BUFx2_ASAP7_75t_R``, 5 fF

The budgets count from the mean clock arrival at the block's registers, not
from the clock port. The hand-off SDCs state them against the clock and give
the mean arrival in their header. The outside budget of 400 ps holds the
neighbour's clock-to-output and the abutment wire; two abutted stages leave
200 ps of the 1,000 ps period for the skew between their trees (timing
constraints document, Derivation of the margins).

Clock latency at the ports
--------------------------

.. list-table::
   :header-rows: 1

   * - figure (*first-pass-3*)
     - SS
     - FF
   * - ``clk`` mean arrival at the registers, func
     - 342.9 ps
     - 196.7 ps
   * - ``clk`` mean arrival at the registers, shift
     - 351.2 ps
     - 206.8 ps
   * - ``ring_clk`` mean arrival at the registers, func and shift
     - 141.7 ps
     - 79.1 ps
   * - ``clk`` clock tree path in the model, max and min
     - 421.7 ps, 243.1 ps
     - 251.6 ps, 140.7 ps
   * - ``ring_clk`` clock tree path in the model, max and min
     - 158.5 ps, 98.6 ps
     - 92.2 ps, 58.1 ps

The shift figure for ``clk`` counts only the registers that OpenSTA clocks in
shift: it passes no edge through a clock gate whose test enable is held at 1,
so the registers behind the four root gates are left out (timing constraints
document, Open).

Timing at the ports
-------------------

Figures of the timing models in func, worse of rise and fall; the
clock-to-output at the smallest load of the model's table, 0.72 fF
(*first-pass-3*).

.. list-table::
   :header-rows: 1

   * - port
     - arc
     - SS
     - FF
   * - ``out_valid``
     - clock-to-output
     - 364.5 ps
     - 214.6 ps
   * - ``out_data[0]``
     - clock-to-output
     - 362.1 ps
     - 212.6 ps
   * - ``ring_so``
     - clock-to-output
     - 276.7 ps
     - 147.1 ps
   * - ``scan_out[0]``
     - clock-to-output
     - 512.9 ps
     - 291.4 ps
   * - ``in_valid``
     - setup, hold
     - 131.0 ps, 155.2 ps
     - 42.5 ps, 111.8 ps
   * - ``in_data[0]``
     - setup, hold
     - -95.6 ps, 144.3 ps
     - -88.6 ps, 113.5 ps
   * - ``ring_si``
     - setup, hold
     - 108.7 ps, -68.2 ps
     - 50.7 ps, -24.2 ps
   * - ``scan_in[0]``
     - setup, hold
     - -191.7 ps, 252.5 ps
     - -109.1 ps, 137.9 ps
   * - ``rst_n``
     - setup (no hold check)
     - -128.0 ps
     - -77.6 ps

The models hold the block's clock insertion as clock tree path arcs, so the
chip reads them with propagated clocks. With ideal clocks OpenSTA takes the
insertion out of each arc: ``out_valid`` then reads -25.8 ps from ``clk``
at SS instead of 366.3 ps at its 0.94 fF pin load (*first-pass-3*, a
one-instance test netlist in OpenSTA).

Input capacitance is 0.8 fF for a data input at SS (``in_data[0]`` 0.798 fF)
and 3.928 fF for ``in_valid``; ``clk`` takes 3.503 fF and ``ring_clk``
3.435 fF (*first-pass-3*). The arcs count from the clock port, so they hold
the block's clock insertion: a hold of 155 ps at ``in_valid`` means the data
must stay 155 ps after the edge at the ``clk`` pin.

Scan
----

- 8 chains from ``scan_in[7:0]`` to ``scan_out[7:0]``, one clock domain each
  (*first-pass-3*, chain report of the scan stage):

  - chains 0 to 5: ``clk``, 1,156 flops each;
  - chain 6: ``clk``, 1,157 flops;
  - chain 7: ``ring_clk``, 56 flops.

- Every scan flop passes its chain inverted (the kit's SDFH has only QN), so
  a chain with an odd number of flops returns the complement: ``scan_out[6]``
  gives the inverse of what entered ``scan_in[6]``, the others give it true.
- Shift: ``test_mode`` and ``scan_en`` at 1, ``rst_n`` held at 1, both clocks
  at 100 MHz, every scan port budgeted at 3,000 ps.
- Capture runs at the shift frequency with ``scan_en`` at 0; it is no separate
  timing mode.
- ``test_mode`` bypasses both reset synchronizers and forces the four root
  clock gates open; ``scan_en`` forces them open too.
- The flush test passes on the final netlist (*first-pass-3*). ATPG patterns
  are open: no tool of the flow writes them.

Configuration ring
------------------

- A 32-bit shift register in the ``ring_clk`` domain, one per stage of a
  daisy chain, sent least significant bit first.
- On a rising ``ring_clk`` edge, ``ring_shift`` high shifts ``ring_si`` in;
  ``ring_shift`` low with ``ring_upd`` high starts an update. An update and a
  shift in one cycle are a shift.
- ``ring_so`` is a register that holds bit 0.
- After ``ring_upd`` the host waits at least 8 ``ring_clk`` cycles before the
  next shift or update; the core's reply (status byte in bits 31:24, the
  configuration in force in bits 16:0) then stands in the register.
- The frame's fields, reset values and the update sequence are in the
  specification, Configuration ring.

Reset
-----

- ``rst_n`` is active low, asserted asynchronously and released through one
  two-flop synchronizer in each domain.
- It stays low for at least 3 ``ring_clk`` cycles (60 ns).
- Both clocks run during reset: the core needs 4 ``clk`` edges and the ring
  3 ``ring_clk`` edges with the synchronized reset asserted.
- ``out_valid``, ``out_sob`` and ``out_data`` are 0 from the first ``clk``
  edge in reset, ``ring_so`` from the first ``ring_clk`` edge.
- The first cycle after reset may carry a transfer.

Stream and latency
------------------

- A block is 128 words on consecutive cycles with ``in_valid`` high, the
  first with ``in_sob`` high; gaps between blocks are multiples of 4 cycles;
  there is no back-pressure.
- The output follows the same rules, delayed by exactly 1,093 ``clk`` cycles,
  except for blocks cancelled by an abort.
- ``out_data`` is 0 in every cycle in which ``out_valid`` is low.

Power
-----

- Idle standard-cell power is 8.25% of full load, and a parked stage's
  8.41%, at the typical corner with extracted parasitics; full load draws
  32.094 mW in standard cells and 33.337 mW in the macros
  (*first-pass-3*, ``idle_power.txt``).
- The 768 slice registers stand at their planned sites, largest displacement
  0 um (*first-pass-3*, ``slice_placement.txt``).

Open
----

- The block setup file that the hand-off scripts source is not in the
  repository yet; the views of *first-pass-3* were built with a stand-in
  that loads the same libraries and parasitics.
- The timing models are func only. ``test_mode`` and ``scan_en`` are held by
  case analysis there and have no arcs; a shift-mode model is open.
- The models are written without a driving cell, so the first cell behind
  each input sees an ideal input slope. 145 of the 146 inputs drive one cell
  (132 of them a hold buffer, HB4xp67), and ``in_valid`` drives two
  (*first-pass-3*); the effect of the slope on setup and hold is not
  measured.
- The abstract has no antenna figures on its pins.
- M8 and M9 routing of the chip over the block: open, see Layers and
  keep-outs.
- The GDS has not been compared with the abstract in a layout viewer. The
  abstract has been read only by OpenROAD and the models only by OpenSTA on
  a one-instance test netlist, not by a top-level flow.
- The ``electrical`` failure (one tie net over the slew limit) is inside the
  block and changes no pin; its fix will change the netlist, the layout and
  the models.

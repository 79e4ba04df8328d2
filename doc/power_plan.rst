Power plan of release 1.2
=========================

Release 1.2 is the 1.1 function (the 1.0 RTL with the ``parked_input``
patch), implemented afresh for lower standard-cell power at full load, and a
drop-in replacement for the 1.1 block: the same outline (197.964 x
142.020 um), ports, pin shapes and pin order, macro places, power grid,
feed points and slice sites. Every target of the specification holds.

Goal
----

- Full-load standard-cell power at least 10% below release 1.1's.
- Two measures, each with its own bound, since they run different loads:

  .. list-table::
     :header-rows: 1

     * - measure
       - load
       - release 1.1
       - bound for 1.2
     * - the project's idle-power report, ``full`` row
       - 2,560 cycles of 30 back-to-back blocks (flow/power/README.rst)
       - 33.956 mW (run release-1.1)
       - 30.56 mW
     * - sign-off's ``power`` check, ``power_mw - macro_power_mw``
       - the workload run from 1,197 to 2,152 ns, the 955 cycles in which
         input and output both stream
       - 34.237 mW (configuration ``ocmulgee_sdfec_lp`` on the release-1.1
         final database)
       - 30.81 mW

- Sign-off's whole workload run (4,755 ns) is half idle: its figure for 1.1
  is 17.69 mW, and a 10% cut at full load reads only about 9% there. The
  configuration ``ocmulgee_sdfec_lp`` therefore sets its ``[power]`` window
  to the streaming part, and its only power goal is on that window's figure.
- Idle power does not rise: the idle row's clock column stays at or below
  1.1's 1.553 mW, and idle power at or below 2.783 mW.

Breakdown of release 1.1
------------------------

``flow/power/power_breakdown.tcl`` gives every standard cell's power at TT
from the idle-power report's database, extracted parasitics and VCDs, with
the cell's function (the cell-count report's classes), its level below the
``clk`` pin and its unit; ``flow/power/power_breakdown.py`` sums them. The
figures below are of the release-1.1 final database and its idle-power
VCDs.

By function, full load, mW:

.. list-table::
   :header-rows: 1

   * - function
     - cells
     - internal
     - switching
     - total
   * - register
     - 8,033
     - 11.452
     - 1.227
     - 12.699
   * - clock tree
     - 1,038
     - 6.866
     - 4.041
     - 10.939
   * - logic
     - 48,437
     - 3.203
     - 4.200
     - 7.424
   * - repair
     - 2,401
     - 0.344
     - 2.345
     - 2.692
   * - hold
     - 759
     - 0.060
     - 0.058
     - 0.117
   * - clock gate
     - 4
     - 0.018
     - 0.024
     - 0.042
   * - port
     - 152
     - 0.027
     - 0.015
     - 0.042
   * - total
     - 60,824
     -
     -
     - 33.956

The clock network and the registers' clock pins, full load, mW:

- Leaf buffers: 538 BUFx16f SLVT, 8.327 mW: 5.2 mW inside the cells and
  2.8 mW of switching on the leaf nets (wires and the registers' clock
  pins).
- Upper tree: 500 cells, 2.612 mW, of which the 416 leaf-balancing BUFx2
  draw 0.897 mW.
- Root clock gates: 4 ICGx8DC, 0.042 mW.
- Registers' clock pins: about 10.15 mW of the registers' 12.70 mW. In the
  idle workload the 883 free-running registers draw 1.264 uW each with
  their data at rest; all 8,033 are clocked at full load.
- By level below ``clk``: levels 7 and 9 carry the leaves (3.71 and
  3.67 mW); levels 1 to 5 together draw 0.53 mW.

By unit, full load: the top level (the clock tree and the flow's buffers)
11.66 mW, ``u_row`` 7.31 mW, ``u_diag`` 7.30 mW, ``u_rd_path`` 1.23 mW,
``u_out`` 1.11 mW, ``u_ctrl`` 1.09 mW, the four banks 0.69 to 0.83 mW each.

Levers
------

Largest first. Each estimate is at full load, TT, from the trial named.

Clock network
~~~~~~~~~~~~~

- The four root gates stay at the ``clk`` pin; the tree below them changes.
- Leaf buffers: the tree builder's sink buffer is BUFx4f LVT in place of
  BUFx16f SLVT (``-sink_clustering_buffer``). Clusters stay at 16 sinks
  within 30 um.
- The upper tree and the root keep BUFx16f SLVT: with LVT buffers above the
  leaves the latest leaf reached 347 ps at placement (trial lp-tree-v3),
  over the 300 ps limit on mean insertion.
- Larger clusters were tried and left out: 24 sinks within 40 um with
  BUFx6f leaves (trial lp-tree-v2) drew 0.4 mW less at placement but left
  140 of the 282 port registers late against the clock's mean arrival.
- Leaf balancing groups the registers by the tree buffer that drives them
  (``flow/lib/clock_balance_sinks.tcl``). Release 1.0's balancing put its
  buffer in front of a tree buffer that drives registers and leaf buffers
  alike, which delayed the leaves below it too: with BUFx4f leaves three of
  them ended 33 ps past the ceiling (trial lp-tree-v1).
- The macros' clock twins stay BUFx16f SLVT (``flow/lib/cts_low_power.tcl``):
  the twin copies the nearest leaf buffer's master, and the macros' early
  clock is the hold fix of the register-to-macro paths.
- Estimate: on release 1.0's placement with placement parasitics and the
  clock's own activity, the clock network after leaf balancing drew
  4.98 mW against 8.49 mW (trials lp-tree-v4 and lp-tree-v0), 3.5 mW less.
  The routed 1.1 clock network draws 1.29 times the placement figure, so
  the saving lies between 3.5 and 4.5 mW (10 to 13%).
- Cost, same trials at placement: mean insertion at SS +5.6 ps (296.4 to
  302.0 ps), register skew 48.8 to 47.3 ps, worst setup +7.9 ps, hold
  buffers 514 to 524. Release 1.1's routed mean insertion is 285.9 ps.

Hold repair
~~~~~~~~~~~

- All 759 hold cells of 1.1 draw 0.117 mW at full load, so the 510 on
  functional D pins are worth at most 0.1 mW (0.3%). No hold lever is taken
  beyond what the tree gives.
- The macros' early clock stays (above): release 1.1's worst FF hold,
  +6.0 ps into ``u_bank2/u_macro``, depends on it.

Flavours
~~~~~~~~

- After the ECO stage, LVT registers, logic, repair and port cells take
  their RVT twins where the timing allows (``flow/lib/flavour_swap.tcl``,
  settings in ``flow/block_lp/power.tcl``). The kit's flavours of a cell
  share pins and outline, so no wire changes.
- RVT SDFHx1 draws 6 to 7% less energy a clock edge than LVT; at SS its
  clock-to-output is 23 ps and its setup 11 ps longer, and at FF its
  clock-to-output is 7 ps longer, which adds hold slack.
- Cells go in rounds from the most setup slack down; a round's cells on the
  worst path go back to LVT until setup at SS is at least +30 ps (10 ps
  over the +20 ps margin, for the difference to sign-off's timing) and hold
  at FF at least +6 ps.
- Measured on release 1.1's routed database (trial lp-flavour-1.1):
  25,787 of 26,907 candidates swapped, setup +64.9 to +30.2 ps, hold +6.0
  to +8.0 ps; full-load standard-cell power 33.956 to 33.102 mW, 0.85 mW
  (2.5%) less: registers -0.36 mW, logic -0.38 mW, repair -0.06 mW.

Sizing
~~~~~~

- Downsizing moves pins and needs legalization and routing again on the
  routed block; the flavour swap reaches the same cells without either. No
  sizing lever is taken.

Sum
~~~

- Low ends: clock network 3.5 mW and flavours 0.85 mW, 4.35 mW (12.8%)
  against the 3.40 mW (10%) needed.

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
- The tree is built as in release 1.0 (BUFx16f SLVT throughout). The tree
  repair (``flow/lib/cts_repair_low_power.tcl``) then gives every leaf
  buffer that drives registers alone BUFx4f LVT, and, one step a round,
  a leaf whose registers' mean arrival lies above the built tree's latest
  or whose slew at SS exceeds 40 ps takes the next of BUFx6f LVT, BUFx8
  LVT, BUFx12f LVT and BUFx16f SLVT (``flow/lib/clock_balance_sinks.tcl``,
  ``size_leaf_buffers``). Early leaves keep the small buffer, whose longer
  delay stands in for balancing buffers.
- The builder's own leaf buffer was tried first and left out: with BUFx4f
  LVT as ``-sink_clustering_buffer`` the tree on the 1.2 placement came out
  with its latest leaf at 353 ps and 318 ps of mean arrival after balancing
  (trial lp-cts-1), against 330 and 299 ps for release 1.0's tree on the
  same placement (trial lp-tree-v6); the builder's topology follows its leaf
  buffer. Sizing by load alone left the latest leaf at 354 ps (trial
  lp-tree-v5): its lateness lay above the leaf.
- The upper tree and the root keep BUFx16f SLVT: with LVT buffers above the
  leaves the latest leaf reached 347 ps at placement (trial lp-tree-v3).
- Larger clusters were tried and left out: 24 sinks within 40 um with
  BUFx6f leaves (trial lp-tree-v2) drew 0.4 mW less at placement but left
  140 of the 282 port registers late against the clock's mean arrival.
- Leaf balancing groups the registers by the tree buffer that drives them
  (``balance_clock_sinks``). Release 1.0's balancing put its buffer in
  front of a tree buffer that drives registers and leaf buffers alike,
  which delayed the leaves below it too: three leaves ended 33 ps past the
  ceiling (trial lp-tree-v1). With the group's own buffer the last round is
  checked as well.
- The macros' clock twins stay BUFx16f SLVT (``flow/lib/cts_low_power.tcl``):
  the macros' early clock is the hold fix of the register-to-macro paths.
- Estimate, on the 1.2 placement with placement parasitics and the clock's
  own activity at TT, after leaf balancing (trials lp-tree-v7 and
  lp-tree-v6):

  .. list-table::
     :header-rows: 1

     * - figure
       - release 1.0's tree
       - 1.2 tree
     * - clock network power
       - 8.50 mW
       - 4.83 mW
     * - leaf buffers
       - 517 BUFx16f SLVT
       - 447 BUFx4f, 68 BUFx6f, 1 BUFx8, 1 BUFx16f SLVT
     * - balancing buffers
       - 393
       - 236
     * - mean arrival at SS, registers
       - 299.0 ps
       - 295.7 ps
     * - skew at SS, registers
       - 69.6 ps
       - 44.5 ps
     * - hold cells after the tree repair
       - 469
       - 469

  The saving is 3.7 mW at placement. The routed 1.1 clock network draws
  1.29 times its placement figure, so the routed saving lies between 3.7
  and 4.7 mW (11 to 14%).
- Cost: none in insertion or skew at placement; worst setup after the tree
  repair +45.2 ps, hold +5.0 ps (trial lp-tree-v7). Release 1.1's routed
  mean insertion is 285.9 ps against the 300 ps limit.

Hold repair
~~~~~~~~~~~

- All 759 hold cells of 1.1 draw 0.117 mW at full load, so the 510 on
  functional D pins are worth at most 0.1 mW (0.3%). No hold lever is taken
  beyond what the tree gives.
- The macros' early clock stays (above): release 1.1's worst FF hold,
  +6.0 ps into ``u_bank2/u_macro``, depends on it.

Flavours
~~~~~~~~

- The flavour stage (``flow/lib/flavour_stage.tcl``, procedures in
  ``flow/lib/flavour_swap.tcl``, settings in ``flow/block_lp/power.tcl``)
  runs on the routed database with its extracted parasitics, ahead of the
  flow's ECO stage, which then mends hold, slew and capacitance. The kit's
  flavours of a cell share pins and outline, so no wire changes.
- Setup first: while the worst setup slack at SS lies under +30 ps, the
  cells on the worst path go a flavour faster (RVT to LVT to SLVT), a pass
  at a time. The first routed 1.2 layout read +18.9 ps at SS before its
  ECO (run lp-dev-1): the ring core's configuration register
  ``alpha_row[4]`` into the row engine's lanes over a 78-load net, launched
  on a balanced leaf of the free-running tree (289 ps) and captured on an
  early leaf of the row tree (232 ps).
- Then the swap: LVT registers, logic, repair and port cells take their RVT
  twins in rounds from the most setup slack down (300 ps to 50 ps); after
  each round the swapped cells on the worst path go back until setup at SS
  is at least +30 ps (10 ps over the +20 ps margin, for the difference to
  sign-off's timing) and hold at FF at least +6 ps, or at least what the
  round found. Clock-network cells keep their flavour.
- RVT SDFHx1 draws 6 to 7% less energy a clock edge than LVT; at SS its
  clock-to-output is 23 ps and its setup 11 ps longer, and at FF its
  clock-to-output is 7 ps longer, which adds hold slack.
- Measured on release 1.1's routed database (trial lp-flavour-1.1, the swap
  alone): 25,787 of 26,907 candidates swapped, setup +64.9 to +30.2 ps,
  hold +6.0 to +8.0 ps; full-load standard-cell power 33.956 to 33.102 mW,
  0.85 mW (2.5%) less: registers -0.36 mW, logic -0.38 mW, repair
  -0.06 mW.
- The ECO stage's router runs pin access again over the whole die. On the
  1.2 layout it found no access point for ``u_row/u_sel/table_list[180]_reg/SE``
  (DRT-1231), a pin that no step touched, twice (runs lp-dev-1 and
  lp-dev-2). The stage then removes the wires of the nets of the pins so
  named on the flavour stage's database, keeping their guides
  (``flow/lib/access_nets.tcl``), and runs the ECO again, up to four times
  (``flow/lp.mk``).

Sizing
~~~~~~

- Downsizing moves pins and needs legalization and routing again on the
  routed block; the flavour swap reaches the same cells without either. No
  sizing lever is taken.

Sum
~~~

- Low ends: clock network 3.7 mW and flavours 0.85 mW, 4.55 mW (13.4%)
  against the 3.40 mW (10%) needed.

Measured
--------

Development build ``lp-dev-7`` (commit bb81389; runs/lp-dev.rst), the
project's idle-power report and power breakdown on its final database, the
same workloads as 1.1's:

.. list-table::
   :header-rows: 1

   * - lever
     - estimate
     - measured, full load
   * - clock network (leaf buffers, upper tree, gates)
     - -3.7 to -4.7 mW
     - -4.80 mW (leaf buffers 8.33 to 4.09 mW, upper tree 2.61 to 2.06 mW)
   * - flavours (registers, logic, repair, port cells)
     - -0.85 mW
     - -0.91 mW (registers -0.52, logic -0.36, repair and port -0.02)
   * - hold cells
     - at most -0.1 mW
     - -0.01 mW (759 to 724 cells)
   * - total, standard cells
     - -4.55 mW at the low ends
     - 33.956 to 28.236 mW, -5.72 mW (-16.8%)

- Idle: 2.783 to 2.203 mW; the idle clock column 1.553 to 1.055 mW;
  idle 7.80% and parked 7.96% of full load.
- Against run ``lp-dev-5`` (28.196 mW): the clock tree 6.121 to 6.142 mW,
  from the clock trim that brought the register skew from 65.2 to 50.2 ps
  at SS (20 leaf buffers to SLVT, 2 to RVT) and the leaf split; the hold
  cells 0.083 to 0.103 mW, from the 89 more of the two ECO rounds.
- Sign-off's measure over the full-load window: 28.503 mW against the goal
  of 30.81 mW (README, Release 1.2).

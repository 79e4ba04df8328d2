Release 1.2 development runs
============================

Release 1.2 is the 1.1 function implemented afresh for lower standard-cell
power at full load (power plan of release 1.2). This record lists the
trials and development builds that led to the flow of commit e344882, and
the figures of the last build, run ``lp-dev-5``. The release run of 1.2 (a
clean clone with an empty build folder that builds and signs off 1.0, 1.1
and 1.2) is open.

Trials
------

Each trial ran one stage or a stage's procedure on a copy, in a folder of
its own, at 4 threads, with placement parasitics unless it says otherwise.
Clock-network power is at TT with the clock's own activity (all gates open),
summed over the clock-tree cells and gates.

.. list-table::
   :header-rows: 1

   * - trial
     - what
     - result
   * - ``lp-breakdown-1.1``
     - ``power_breakdown.tcl`` on the release-1.1 final database with its
       idle-power VCDs
     - the breakdown of the power plan (clock network 10.98 mW, leaf
       buffers 8.33 mW, registers' clock pins about 10.15 mW, hold cells
       0.12 mW)
   * - ``lp-tree-v0``
     - release 1.0's tree stage and tree repair on release 1.0's placement
     - clock network 8.49 mW after balancing; mean arrival 296.4 ps,
       register skew 48.8 ps; 416 balancing buffers
   * - ``lp-tree-v1``
     - BUFx4f LVT as the builder's sink buffer
     - 4.87 mW; three leaves 33 ps past the ceiling, register skew 79.1 ps:
       release 1.0's balancing put buffers in front of a tree buffer that
       drives registers and leaf buffers alike
   * - ``lp-tree-v2``
     - BUFx6f LVT sink buffer, clusters of 24 sinks within 40 um
     - 4.46 mW; 140 of 282 port registers late against the mean arrival
   * - ``lp-tree-v3``
     - BUFx4f sinks and LVT buffers above them
     - latest leaf 347 ps at placement; not pursued
   * - ``lp-tree-v4``
     - as v1, with balancing by sink group (``clock_balance_sinks.tcl``)
     - 4.98 mW, mean 302.0 ps, register skew 47.3 ps, 524 hold cells
   * - ``lp-cts-1``
     - the v4 settings in the 1.2 flow, on the 1.2 placement
     - latest leaf 353 ps, mean 317.7 ps after balancing: over the 300 ps
       limit once routed
   * - ``lp-tree-v5``
     - leaf buffers sized by slew (40 ps at SS) after the v4 tree
     - latest leaf 354.5 ps: the lateness lay above the leaves
   * - ``lp-tree-v6``
     - release 1.0's tree and repair on the 1.2 placement
     - clock network 8.50 mW; latest leaf 330 ps, mean 299.0 ps
   * - ``lp-tree-v7``
     - release 1.0's tree, then leaf buffers sized by arrival from BUFx4f
       up (``size_leaf_buffers``) and balancing by sink group
     - 4.83 mW; 447 BUFx4f, 68 BUFx6f, 1 BUFx8, 1 BUFx16f leaves; mean
       295.7 ps, register skew 44.5 ps, 236 balancing buffers, 469 hold
       cells; setup +45.2 ps, hold +5.0 ps after the tree repair. Taken.
   * - ``lp-flavour-1.1``
     - the flavour swap on release 1.1's routed database before fill, with
       its ECO's extracted parasitics
     - 25,787 cells to RVT; setup +64.9 to +30.2 ps, hold +6.0 to +8.0 ps;
       full-load standard-cell power 33.956 to 33.102 mW with 1.1's VCD.
       The first try's check failed (setup -17.7 ps under the target): the
       cells on the worst path were looked up by the timer's names, which
       the database writes with escaped brackets, so none went back.
   * - ``lp-sped-4``
     - the setup step alone on a copy of ``lp-dev-4``'s ECO database and
       parasitics
     - 12 cells a flavour faster, setup +13.4 to +30.6 ps, hold +6.3 ps
       kept. The first try crashed in the timer (getProperty of a path):
       the step changed masters while it read the path.

Development builds
------------------

All in ``build/lp`` at 8 threads, each from the stages that changed.

- ``lp-dev-1`` (commit 144ed9b, from synthesis): routed with 0 markers;
  before the ECO, setup +18.9 ps at SS and hold -2.5 ps at FF on extracted
  parasitics; the ECO stage's router stopped on DRT-1231 (no access point
  for ``u_row/u_sel/table_list[180]_reg/SE``, a pin that no step touched).
- ``lp-dev-2``: the flavour stage moved ahead of the ECO, with the setup
  step (16 cells faster, +18.9 to +43.3 ps; after the swap +30.1 ps, hold
  +6.1 ps); the ECO stopped on the same pin, and the first version of
  ``access_nets.tcl`` read the escaped name as a Tcl list and lost it.
- ``lp-dev-3``: stopped when the disk filled (a trial of sampled DRC draws
  wrote 80 GB) and again when the memory ran out beside the release
  clone's sign-off (the router was killed).
- ``lp-dev-4`` (commit 12bb62f): the ECO passed after the access step
  (setup +30.1 to +13.4 ps at SS: its slew repair of the slower cells, 54
  cells added, 10 resized; hold +6.3 ps); final stage built; not measured
  further, since the setup step after the ECO followed (trial
  ``lp-sped-4``).
- ``lp-dev-5`` (commit e344882): the flow as it stands. Figures below.

Figures of lp-dev-5
-------------------

Flow, commit e344882, 8 threads, from the ECO stage on (the stages up to
detailed routing are ``lp-dev-1``'s, unchanged since):

- Flavour stage before the ECO: setup +18.9 to +43.3 ps by 16 cells a
  flavour faster, then 25,404 cells to RVT (614 taken back): setup +30.1 ps,
  hold +6.1 ps at FF, 64 slew misses for the ECO (``lp-dev-5_flavour_report.txt``).
- ECO stage, first try after the access step (``net301`` of
  ``table_list[180]_reg/SE`` routed afresh): 54 cells added, 10 resized,
  125 nets routed, 0 markers; setup +13.4 ps, hold +6.3 ps
  (``lp-dev-5_eco_report.txt``).
- Setup step after the ECO: 12 cells a flavour faster, setup +30.6 ps, hold
  +6.3 ps.
- Final: setup +30.6 ps at SS, hold +6.3 ps at FF on the flow's
  constraints; utilization 54.04%; 60,553 placed cells (register 8,033,
  clock gate 4, clock tree 860, hold 635, port 152, repair 2,435, logic
  48,434); SLVT 0.21%; slice registers 0 um off their sites.
- Clock tree (own report, extracted): 7,987 ``clk`` sinks, 4 to 9 buffer
  stages (1.1: 4 to 10), mean arrival 279.3 ps at SS (1.1: 286.0 ps),
  register skew 65.2 ps at SS and 62.9 ps at FF (1.1: 51.7 and 50.5 ps),
  macros 243.4 ps mean at SS; after the tree repair 447 BUFx4f, 68 BUFx6f,
  1 BUFx8 and 1 BUFx16f leaves and 236 balancing buffers.
- Idle-power report: full 28.196 mW, idle 2.185 mW (clock column
  1.037 mW), parked 2.214 mW; both bounds pass (``lp-dev-5_idle_power.txt``).
- Power breakdown against 1.1 (``lp-dev-5_power_breakdown.txt``): clock
  tree 10.939 to 6.121 mW, registers 12.699 to 12.178 mW, logic 7.424 to
  7.064 mW, hold 0.117 to 0.083 mW, repair 2.692 to 2.671 mW.
- Flush test on the 1.2 netlist: 8 chains, 8,029 flops, passes; fails on a
  broken chain. Hand-off views built; LEF byte-equal to 1.1's; GDS digests
  in ``handoff-1.2/gds.sha256``; ``handoff-gds-check`` and its self-test
  pass.
- ``signoff run signoff/ocmulgee_sdfec_lp.toml``: SIGNOFF FAIL, 27 passed;
  ``clocks`` (slew 116.3 ps at TT on 7 register clock pins) and ``ir``
  (2.80% VSS, 2.68% VDD at 73.08 mW over the full-load window) failed;
  ``rebuilt`` and ``record`` could not run. Goals 4 of 4: standard-cell
  power 28.461 mW (at most 30.81). Setup +30.6 ps at SS, hold +2.5 ps at
  FF (``in_data[93]`` into ``u_input/word_data[93]_reg``), +27.9 ps at SS;
  shift setup +612.1 ps; port skew 24.1 ps; ``frozen`` 4 of 4
  (``lp-dev-5_signoff_summary.txt``, ``lp-dev-5_worst_*``).
- ``signoff run ... --only rebuilt --out build/signoff-lp-rebuilt`` after
  the views were committed: 5 of 5.
- ``signoff run ... --only power,ir -D layout=<release-1.1 build>``: 1.1
  drops 2.82% VSS and 2.69% VDD under the same window.


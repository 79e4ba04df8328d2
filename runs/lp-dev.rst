Release 1.2 development runs
============================

Release 1.2 is the 1.1 function implemented afresh for lower standard-cell
power at full load (power plan of release 1.2). This record lists the
trials and development builds that led to the flow of commit bb81389 and
the configuration of commit b010f5c, and the figures of the last build,
run ``lp-dev-7``, with those of ``lp-dev-5`` before it. The release run
``release-1.2`` (runs/release-1.2.rst), a clean clone of commit 794294d
with an empty build folder, built and signed off 1.0, 1.1 and 1.2 there,
and rebuilt lp-dev-7's databases and GDS byte for byte. An earlier,
partial release run, a clean clone of commit 22c895f, built 1.0 (run
``release-1.2-a``, SIGNOFF PASS, GDS equal to release-1.0.1's) and then
1.1 in the same folder (run ``release-1.2-b``, SIGNOFF PASS with 31
checks, ``record`` 18 of 18, GDS equal to release-1.1's), but not 1.2.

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
   * - ``lp-inspect-5``
     - the leaf of the worst clock slew and the register arrivals of
       ``lp-dev-5``, with sign-off's SS and TT parasitics and one corner a
       session
     - ``clknet_leaf_51_bank_clk`` (BUFx6f LVT at x 137.7 um, west of
       ``u_bank3``'s macro) drives 9 registers beside it (30 ps) and 7 east
       of the macro at x 160 to 163 um (116 ps at TT, 124 ps at SS, 37 ps
       later): its wire runs south round the macro on M2 and M3, about
       100 um. Leaf nets are routed on the signal layers; 9.3 of the
       clock's 15.6 mm of wire lie on M2 and M3 in 1.2 as in 1.1. Register
       arrivals at SS: 254.9 to 320.1 ps, the latest in
       ``clknet_leaf_27_clk_regs`` and ``_15_clk_regs`` (u_ctrl) and the
       bank leaves east of ``u_bank3``, the earliest in
       ``clknet_leaf_150_row_clk`` and ``_151_``
   * - ``lp-flavour-leaf-5``
     - a leaf buffer's flavour changed alone on ``lp-dev-5``'s final
       database, SS and FF sessions
     - ``clkbuf_leaf_27_clk_regs`` BUFx4f LVT to SLVT: 319.8 to 308.9 ps at
       SS (216.7 to 212.3 ps at FF); to BUFx6f SLVT 304.5 ps;
       ``clkbuf_leaf_150_row_clk`` LVT to RVT: 255.5 to 264.9 ps
   * - ``lp-reference-5``
     - the worst FF hold path of ``lp-dev-5`` in the flow's session (SS and
       FF loaded) and in sign-off's report
     - the input delays count from ``u_diag/chunk_data[100]_reg`` in the
       flow (157.8 ps at FF) and from ``u_diag/u_tpu/cand_e0[3]_reg`` at
       sign-off (151.6 ps): ``in_data[93]`` reads +8.7 ps in the flow and
       +2.5 ps at sign-off; 20 stream inputs are under +6 ps at sign-off
   * - ``lp-split-5``
     - ``clock_leaf_split.tcl`` on ``lp-dev-5``'s final database, without
       routing
     - 7 sinks to ``clock_leaf_split_0`` (BUFx6f LVT at 162.1, 91.0 um), fed
       from ``net3809`` like ``clkbuf_leaf_52_bank_clk``. The first tries
       stopped on names with brackets (the database escapes them) and on
       ODB-0373 (the tree's nets are dont_touch in the database)
   * - ``lp-trim-5``
     - the flavour stage with the clock trim on ``lp-dev-5``'s final
       database
     - 20 leaves to SLVT, 2 to RVT; latest register 320.1 to 312.0 ps. The
       trim counted the macros' clock pins and the sinks of
       ``clknet_leaf_51_bank_clk`` that the split moves; both are left out
       since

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
- ``lp-dev-5`` (commit e344882): figures below; its sign-off failed
  ``clocks`` (116.3 ps of clock slew at TT) and missed the plan's margins
  on hold at FF (+2.5 ps) and skew (65.2 ps).
- ``lp-dev-6`` (the flow of commit bb81389 up to its first ECO round, from
  the ECO stage on): clock trim, leaf split and port margin. Global
  placement and placement ran again first at 8 threads, since their digests
  had been written at another thread count; the stages after them were not
  redone, so their databases came out as before. ``--only slack,clocks``
  at sign-off: worst clock slew 38.8 ps at TT, ``clocks`` passes; setup
  +30.8 ps at SS; hold +1.0 ps at FF on a shift path from
  ``u_bank3/wd_q[61]_reg`` (``clknet_leaf_31_bank_clk``, a leaf on the
  split's feed net, which was routed again after hold repair), and +4.96 ps
  from ``scan_in[1]``.
- ``lp-dev-7`` (commit bb81389): the second ECO round and the final stage.
  Sign-off's ``ir`` stopped on ``clock_leaf_split_0``, whose supply pins
  were on no net (``global_connect`` skips a dont_touch instance); the
  final stage was fixed and run again. Figures below.

Figures of lp-dev-7
-------------------

Flow, commit bb81389, 8 threads, from the ECO stage on (the stages up to
detailed routing are ``lp-dev-1``'s, unchanged since; excerpts
``lp-dev-7_*`` in ``runs/lp-dev/``):

- Flavour stage before the ECO, as in ``lp-dev-5`` up to the swap (setup
  +18.9 to +43.3 ps by 16 cells a flavour faster; 25,404 cells to RVT, 614
  taken back; setup +30.1 ps), timed with the stream inputs' margin (hold
  -0.3 ps at FF on that basis); then the clock trim: 20 leaves LVT to SLVT,
  2 LVT to RVT, register arrivals at SS 254.7 to 319.9 ps before and 257.8
  to 309.4 ps after, the sinks of ``clknet_leaf_51_bank_clk`` over the slew
  limit left out (``lp-dev-7_flavour_report.txt``).
- ECO stage, first round, first try: ``clknet_leaf_51_bank_clk`` split (7
  of 16 sinks, worst 126.8 ps at SS, to ``clock_leaf_split_0``, BUFx6f LVT
  fed from ``net3809``); 54 slew buffers, 10 cells resized, 69 hold
  buffers (worst -18.5 ps into ``u_bank3/u_macro/wd_in[4]`` after the
  trim); 266 nets routed, 3 clock nets among them, 0 markers; setup +20.5
  ps, hold +1.0 ps. Setup step after it: 12 cells a flavour faster, setup
  +30.8 ps.
- ECO stage, second round: 1 slew buffer, 20 hold buffers, 0 markers;
  setup +31.2 ps, hold +6.4 ps on the flow's constraints with the ports'
  margin; the setup step changed nothing (``lp-dev-7_eco_report.txt``).
- Final (run again after the supply fix): utilization 54.07%; 60,644
  placed cells (register 8,033, clock gate 4, clock tree 861, hold 724,
  port 152, repair 2,436, logic 48,434); SLVT 0.24%; slice registers 0 um
  off their sites.
- Clock tree (own report, extracted): 7,987 ``clk`` sinks, 4 to 9 buffer
  stages, mean arrival 278.7 ps at SS, register skew 50.2 ps at SS and
  52.1 ps at FF, macros 243.8 ps mean at SS (``lp-dev-7_clock_skew.txt``);
  861 clock-tree cells, 724 hold cells. On the final database 528 clock
  nets drive registers alone: 478 of them 16 registers, the rest 1 to 15;
  their drivers are BUFx4f LVT (432), BUFx6f LVT (63), BUFx4f SLVT (13),
  BUFx6f SLVT (6), BUFx8 SLVT (1), BUFx16f SLVT (9, ``ring_clk``'s leaves
  among them), BUFx4f RVT (2) and BUFx2 LVT (2, balancing buffers).
- Idle-power report: full 28.236 mW (1.1: 33.956 mW, -16.8%), idle
  2.203 mW (clock column 1.055 mW), parked 2.247 mW; idle 7.80% and parked
  7.96% of full load; both bounds pass (``lp-dev-7_idle_power.txt``).
- Power breakdown against 1.1 (``lp-dev-7_power_breakdown.txt``): clock
  tree 10.939 to 6.142 mW (leaf buffers 8.327 to 4.085 mW, upper tree
  2.612 to 2.057 mW), registers 12.699 to 12.178 mW, logic 7.424 to
  7.064 mW, hold 0.117 to 0.103 mW, repair 2.692 to 2.671 mW.
- Flush test on the 1.2 netlist: 8 chains, 8,029 flops (chains 0 to 6 of
  1,139 flops on ``clk``, chain 7 of 56 on ``ring_clk``, every flop
  inverting), passes; fails on a broken chain. Hand-off views built; LEF
  byte-equal to 1.1's; GDS digests in ``handoff-1.2/gds.sha256``;
  ``handoff-gds-check`` passes.
- ``signoff run signoff/ocmulgee_sdfec_lp.toml --out build/signoff-lp7``:
  SIGNOFF OPEN, 29 passed, open ``ir`` (2.805% VSS, 2.683% VDD at
  73.12 mW over the full-load window) and ``record`` (no row yet), both on
  their pending rows. Goals 4 of 4: standard-cell power 28.503 mW (at most
  30.81). Setup +31.2 ps at SS; hold +6.8 ps at FF in both modes (a shift
  path into ``u_row/u_sel/g_lane[0].u_extrinsic/rounded5[2]_reg/SI``),
  +27.9 ps at SS; shift setup +612.1 ps; worst clock slew 38.8 ps at TT;
  port skew 24.6 ps; sign-off's clock skew figure 49.3 ps; ``frozen`` 4 of
  4 (``lp-dev-7_signoff_summary.txt``, ``lp-dev-7_worst_*``).
- With the ``record`` row removed from ``signoff/pending``: ``--record
  --out build/signoff-lp7-record`` wrote 17 figures of
  ``ocmulgee_sdfec_lp`` to ``runs/signoff.csv`` and ended SIGNOFF OPEN, 29
  passed, ``ir`` open; ``--release --out build/signoff-lp7-release`` ended
  SIGNOFF FAIL, 30 passed (``record`` 19 of 19), ``ir`` failed: a release
  takes no pending row (``lp-dev-7_signoff_record_release.txt``).
- The drop was judged with the macros at their Liberty views' power, 44.62
  of the 73.12 mW over the window, while the requirements take 2.0 mW for
  each 256x128 macro and 0.8 mW for each 64x64 one. ``--only
  power,ir,goals,slack --out build/signoff-lp-irtest`` with the
  configuration of commit b010f5c (``power.macro_mw`` and the kit's macro
  views without internal power): 40.82 mW in all, macros 12.31 mW (the
  requirements' 11.2 mW, the views' leakage 1.03 mW and the switching of
  the nets that the macros drive), standard cells 28.503 mW as before;
  drop 1.381% on VSS at ``macro_clk_u_diag_u_store_u_low_u_macro_wclk`` and
  1.349% on VDD; setup and hold as before.
- At commit b010f5c, with an empty pending list: ``--record --out
  build/signoff-lp7b-record`` ended SIGNOFF PASS with 30 checks passed and
  rewrote the row's ``power_mw`` (73.12 to 40.82 mW); ``--release --out
  build/signoff-lp7b-release`` ended SIGNOFF PASS with 31 checks passed,
  ``record`` 19 of 19
  (``lp-dev-7_signoff_pass.txt``).

- DRC windows (finding F3): the ``--release`` run's draw and ``--only drc
  --seed N`` for N = 1 to 69, each with its own ``--out``, passed ``drc``
  and read 255 of the die's 300 windows; the first seven draws added 60,
  41, 28, 16, 15, 17 and 8 new ones, seeds 50 to 69 together 9
  (``lp-dev-7_drc_windows.txt``). The 45 windows never read are 37 that
  lie at least half over a macro and 8 on the east edge.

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


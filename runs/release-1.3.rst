Release 1.3: the release run
============================

Run ``release-1.3`` is the release run of 1.3: a clean clone of commit
7f98017 with an empty build folder, every make call in a bare environment
(``env -i``, an empty HOME) at ``FLOW_THREADS=8``. It built 1.0's final
database (the frozen start and the power breakdown's baseline of 1.3) and
the 1.3 layout, and judged 1.3 with ``signoff run
signoff/ocmulgee_sdfec_r13.toml --release``. The flow, the configuration,
the limits, the RTL and the benches are those of the development build
``r13-dev-1`` (runs/r13-dev.rst); the commits between them changed
documents only.

How it ran
----------

Two chains ran side by side, with one detailed routing at a time under a
shared lock (a flat detailed routing of this block takes about 22 GB of
the machine's 47 GB). Times are UTC on 2026-12-26.

.. list-table::
   :header-rows: 1

   * - chain
     - make call (``FLOW_THREADS=8``)
     - start to end, of which waiting for the lock
     - result
   * - 1.0
     - ``make global-route``
     - 16:47 to 17:08
     - synthesis to global route
   * - 1.0
     - ``make route``
     - 17:08 to 18:47, 53 min waiting
     - detailed route, 47 min
   * - 1.0
     - ``make final``
     - 18:47 to 20:45, about 85 min waiting
     - ECO stage and GDS
   * - 1.3
     - ``make r13-cts``
     - 16:48 to 17:06
     - sources, synthesis to the repaired tree
   * - 1.3
     - ``make r13-route``
     - 17:06 to 18:00
     - global and detailed route
   * - 1.3
     - ``make r13``
     - 18:00 to 20:13, 47 min waiting
     - flavour stage, two ECO rounds, GDS
   * - 1.3
     - ``make r13-checks r13-pictures r13-macro-views``
     - 20:13 to 20:24
     - flush test and its failure on a broken chain, picture, macro views
   * - 1.3
     - ``make r13-signoff-release``
     - 20:45 to 21:12
     - stopped in the power breakdown: ``build/flow/power/database.odb``
       missing (below)
   * - 1.3
     - ``make idle-power``, then ``make r13-signoff-release``
     - 21:20 to 21:32, then 21:32 to 22:08 (sign-off from about 21:58)
     - SIGNOFF PASS, 30 checks passed

A CI run (``.ci/run`` on a clean clone, 6 threads) and a repeat of the 1.0
flow up to global route (below) ran beside it, so the times are longer than
the machine alone would give.

``make r13-signoff-release`` did not build 1.0's idle-power outputs, which
the power breakdown of 1.3 reads: only ``make r13-reports`` named them, and
the development build had run that first. The run went on with ``make
idle-power`` and the same call again. The flow now makes the breakdown
depend on the target that writes its baseline (``LP_BASELINE_REPORTS``,
commit c7cb6a5), so one call builds it; that call has not been run from an
empty folder.

Results
-------

1.3: the routed database (``build/r13/flow/7_route.odb``) and the GDS are
byte for byte those of the development build r13-dev-1: ``make
handoff-gds-check`` inside ``make r13-signoff-release`` found the GDS equal
to ``handoff-1.3/gds.sha256`` (``.gz`` b0d0eb82..., GDS e03e3c26...), and the
first ECO round's report equals r13-dev-1's. The flush test passed on the
1.3 netlist (8 chains, 8,034 flops, 0 failing) and failed on the broken
chain, the hand-off check and its self-test passed, and the idle-power
report passed with its bounds. ``signoff run signoff/ocmulgee_sdfec_r13.toml
--release --out build/signoff-r13-release`` ended SIGNOFF PASS with 30
checks passed: ``record`` 19 of 19, ``rebuilt`` 5 of 5, ``frozen`` 4 of 4
(against this run's 1.0 final database), ``goals`` 4 of 4. ``lock`` was not
applicable, since the clone has no locked limits beside it to compare (it
passed in r13-dev-1's runs in the project's checkout); ``antenna``,
``levels`` and ``faults`` are not applicable as in r13-dev-1. It printed the
figures of ``runs/signoff.csv``'s 1.3 row::

    figures: bench_latency_cycles=1093 bench_bits_per_cycle=16 synth_cells=60310 die_area_um2=28115
    core_area_um2=27385 cell_area_um2=8116 wire_length_um=3.8101e+05 power_mw=40.527 period_ns=1
    setup_slack_ns=0.030513 hold_slack_ns=0.007664 timed_endpoints=34056 exceptions=15
    excepted_endpoints=216 max_delays_ns=1 throughput_gbps=16 standard_cell_power_mw=28.21

So the 1.3 figures of the README and of runs/r13-dev.rst, which name
r13-dev-1, are this run's too. The sign-off lines and the GDS, hand-off and
flush lines are in ``release-1.3/`` (``take_lines.sh`` took them from the
run's logs).

1.0: the GDS is 0ce8fc16..., which equals neither release 1.0's (3818774e...)
nor the 1.0 layout that r13-dev-1 built on this machine one session earlier
from the same files (5d36515a...). The flow's ECO stage reads setup +60.2 ps
and hold -5.0 ps before its repair (r13-dev-1's 1.0: +63.8 and -4.9 ps),
+61.5 and +5.8 ps after it, with 60,799 cells. So two builds of 1.0 from
the same files gave two layouts here, while the 1.3 flow repeated; the
next section finds where.

Where the 1.0 flow stops repeating
----------------------------------

A third clone of 7f98017 (``det-try``) took the release run's 1.0 databases
up to the tree (``6_1_tree.odb``) and the scan stage stitched on it
(``5_scan.odb``) and ran ``make cts`` and ``make
global-route`` at ``FLOW_THREADS=8``. Its synthesis netlist, tree
(``6_1_tree.odb``), repaired tree (``6_cts.odb``) and global route
(``7_1_global_route.odb``) are byte for byte the release run's. So is the
global route's congestion table, which also equals release 1.0's committed
excerpt. The placement (``4_place.odb``) equals that of a run of those
stages at 4 threads as well. The first difference therefore lies in the
detailed route or the ECO stage, whose figures before repair already
differ.

On 2026-12-27, in the same clone and folder at ``FLOW_THREADS=8``, ``make
route``, ``make eco`` and ``make final`` ran again from that global route.
The detailed route (``7_route.odb``) is byte for byte the release run's, as
is every violation count of its log. The ECO stage's extraction equals the
release run's but for the SPEF's ``*DATE`` line; its figures before and
after repair are the release run's (setup +60.2 ps and hold -5.0 ps before,
+61.5 and +5.8 ps after), and so are its database (``7_3_eco.odb``) and the
GDS (0ce8fc16...). So the 1.0 flow repeats on this machine from the tree
on, and synthesis repeats too; the figures before repair that differed were
r13-dev-1's (+63.8 ps), whose databases are gone.

Then floorplan, slices, global and detailed placement, tree and scan ran
again in ``det-try`` at ``FLOW_THREADS=8`` (``make tree scan``, their
databases removed first). ``2_floorplan``, ``3_slices``,
``4_1_global_place``, ``4_place`` and ``6_1_tree`` are byte for byte the
release run's, and so are the scan stage's netlist (``5_scan.v``) and chain
list; its database ``5_scan.odb`` is not: 38 bytes differ, though the DEF
that OpenROAD writes from each is the same. ``make cts`` and ``make
global-route`` on it gave a repaired tree and a global route that differ
in 480 and 1,008 bytes from the release run's, each with the same log but
for times. ``make route`` on that global route took another course from
its first pass: 3,291 violations at 30% of it against the release run's
3,353, and 18,603 after it against 18,626; it was stopped there. So two runs
of the scan stage can give databases that differ in a few bytes outside
the DEF, and the detailed route then differs. The scan stage
(``flow/lib/scan.tcl``, ``scan_stitch.tcl``) is not yet made to repeat. What made r13-dev-1's 1.0 differ is not known.

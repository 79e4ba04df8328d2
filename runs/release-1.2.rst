Release 1.2: the release run
============================

Run ``release-1.2`` is the release run of 1.2: a clean clone of commit
794294d with an empty build folder, in which make built and sign-off judged
1.0, 1.1 and 1.2, each from its own configuration. The flow, the
configurations, the limits, the RTL and the benches are those of the 1.2
development build ``lp-dev-7`` (runs/lp-dev.rst, commits bb81389 and
b010f5c); the commits after it changed documents and the DRC-window record
only.

How it ran
----------

Two chains ran side by side from the empty folder, every make call with
``FLOW_THREADS=8`` (placement and routing repeat exactly only at a fixed
thread count). The machine holds one detailed routing at a time (a flat
detailed routing of this block takes about 19 GB, an ECO's up to 23 GB, of
47 GB), so each make call that routes, and the sign-off make calls and
runs up to ``make lp-signoff``, took one shared lock; the waits are in the
times below. The 1.2 ``--release`` and ``--record`` runs, after the last
routing, ran without it. The 1.2 chain waited for
``make eco1-sources`` (1.1's sources, which both chains read), and its
reports and sign-off for 1.1's: the 1.2 power breakdown reads 1.1's
idle-power outputs, and ``frozen`` compares 1.2 with 1.1's final database.

.. list-table::
   :header-rows: 1

   * - chain
     - make call (``FLOW_THREADS=8``)
     - start to end (UTC), of which waiting for the lock
     - result
   * - 1.0 and 1.1
     - ``make eco1-sources``
     - 19:56 to 19:56
     - 1.1's sources in ``build/eco1/src``
   * - 1.0 and 1.1
     - ``make global-route``
     - 19:56 to 20:10
     - 1.0 synthesis to global route
   * - 1.0 and 1.1
     - ``make route``
     - 20:10 to 21:21, 36 min waiting
     - 1.0 detailed route, 35 min
   * - 1.0 and 1.1
     - ``make eco final``
     - 21:21 to 22:38, 53 min waiting
     - 1.0 ECO stage and GDS, 24 min
   * - 1.0 and 1.1
     - ``make signoff``
     - 22:38 to 23:09
     - see Results, 1.0
   * - 1.0 and 1.1
     - ``make eco1``
     - 23:09 to 23:56
     - 1.1 ECO edit, ECO stage and GDS
   * - 1.0 and 1.1
     - ``make eco1-checks eco1-reports eco1-handoff eco1-pictures``
     - 23:56 to 00:20
     - see Results, 1.1
   * - 1.0 and 1.1
     - ``signoff run signoff/ocmulgee_sdfec_eco1.toml``
     - 00:20 to 00:32
     - see Results, 1.1
   * - 1.2
     - ``make lp-cts``
     - 19:56 to 20:09
     - synthesis of the 1.1 RTL to the clock tree and its repair
   * - 1.2
     - ``make lp-route``
     - 20:09 to 20:46
     - global and detailed route
   * - 1.2
     - ``make lp``
     - 20:46 to 22:14, 35 min waiting
     - flavour stage, ECO in two rounds, GDS: 53 min
   * - 1.2
     - ``make lp-macro-views lp-checks lp-pictures``
     - 22:14 to 22:20
     - flush test PASS (8 chains, 8,029 flops, 0 mismatches) and its
       failure on a broken chain; the layout picture
   * - 1.2
     - ``make lp-reports lp-handoff``
     - 00:20 to 00:41
     - see Results, 1.2
   * - 1.2
     - ``make lp-signoff``
     - 00:41 to 01:07 (the make call repeats the checks, reports and
       views first; sign-off from 00:56)
     - see Results, 1.2
   * - 1.2
     - ``signoff run signoff/ocmulgee_sdfec_lp.toml --release --out
       build/signoff-lp-release``, beside the plain run
     - 00:56 to 01:08
     - see Results, 1.2
   * - 1.2
     - ``signoff run signoff/ocmulgee_sdfec_lp.toml --record --out
       build/signoff-lp-record``
     - 01:08 to 01:15
     - see Results, 1.2

The 1.2 chain's own time, without waits, was about 110 minutes from the
empty folder to the GDS (13 to the repaired tree, 37 to the routed
database, 53 for the flavour and ECO stages and the GDS).

Results
-------

1.0 (``make signoff``): every stage built from the empty folder. The GDS
equals run release-1.0.1's (``make handoff-gds-check``: ``.gz`` 1c6230dc...,
GDS 3818774e...), the flush test passed on the final netlist and failed on
the broken chain, and ``signoff run signoff/ocmulgee_sdfec.toml`` ended
SIGNOFF PASS with 30 checks passed (``rebuilt`` 7 of 7, ``record`` 18 of
18; ``frozen``, ``antenna``, ``levels`` and ``faults`` not applicable).

1.1 (``make eco1 eco1-checks eco1-reports eco1-handoff eco1-pictures``,
then ``signoff run signoff/ocmulgee_sdfec_eco1.toml``): the GDS equals run
release-1.1's (``.gz`` 1d30e671..., GDS fa101ead...), the flush test passed
and its broken inputs were all caught, and sign-off ended SIGNOFF PASS with
31 checks passed (``record`` 18 of 18, ``goals`` 7 of 7; ``antenna``,
``levels`` and ``faults`` not applicable).

1.2: the placed (``4_place.odb``), tree (``6_cts.odb``) and routed
(``7_route.odb``) databases and the synthesis netlist are byte for byte
those of the development build lp-dev-7, as are the flavour reports before
and after the ECO; the GDS equals lp-dev-7's (``make lp-handoff``, against
``handoff-1.2/gds.sha256``: ``.gz`` 084688fc..., GDS 58ba554b...). The flush
test passed on the 1.2 netlist (8 chains, 8,029 flops, 0 mismatches) and
failed on the broken chain; the own reports passed (utilization, clock skew,
SLVT 0.24% of cells, slice placement, idle power with its bounds, each
self-test). ``make lp-signoff`` (``signoff run
signoff/ocmulgee_sdfec_lp.toml``) and ``signoff run ... --release --out
build/signoff-lp-release`` each ended SIGNOFF PASS with 31 checks passed:
``rebuilt`` 5 of 5, ``frozen`` 4 of 4, ``goals`` 4 of 4, ``record`` 19 of
19 (``antenna``, ``levels`` and ``faults`` not applicable). Both printed the
figures of ``runs/signoff.csv``'s row, written by lp-dev-7's record run::

    figures: bench_latency_cycles=1093 bench_bits_per_cycle=16 synth_cells=60391 die_area_um2=28115
    core_area_um2=27385 cell_area_um2=8125.5 wire_length_um=3.8357e+05 power_mw=40.817 period_ns=1
    setup_slack_ns=0.031169 hold_slack_ns=0.006792 timed_endpoints=34040 exceptions=15
    excepted_endpoints=216 max_delays_ns=1 throughput_gbps=16 standard_cell_power_mw=28.503

The ``--record`` run, in a run of its own after them, ended SIGNOFF PASS
with 30 checks passed (``record`` writes, so it is not applicable), and the
clone's tracked files were unchanged after it (``git status`` empty): the
``runs/signoff.csv`` that it wrote equals the committed one
(``release-1.2/release-1.2_record_diff.txt``).

The own reports of the run (utilization, clock skew, SLVT share, slice
placement, cell count) are byte for byte lp-dev-7's, and its idle-power
report differs in one line, the checksum of the parasitics file, which
carries its date. So the 1.2 figures of the README and of runs/lp-dev.rst,
which name lp-dev-7, are this run's too. The sign-off lines and the GDS checks of the
three configurations are in ``release-1.2/`` (``README.rst`` says how they
were taken).

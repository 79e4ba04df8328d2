Release 1.3: development build r13-dev-1
========================================

Release 1.3 is release 1.2's layout flow run on the 1.1 RTL with the abort
repair (specification, Malformed input and abort). Run ``r13-dev-1`` built
it in the project's checkout on a machine that had never built the block,
from an empty build folder, with every make call at ``FLOW_THREADS=8``. The
RTL patch, the vectors and the flow files that the layout read are those of
commit bec7dc3; the commits after it change documents, the frozen start and
the power baseline (below) and write the record.

How it ran
----------

Two chains ran side by side, 1.0 (the frozen start) and 1.3, with one
detailed routing at a time under a shared lock (a flat detailed routing
took 22.6 GB of the machine's 47 GB).

.. list-table::
   :header-rows: 1

   * - chain
     - make call
     - start to end (UTC)
     - result
   * - 1.0
     - ``make global-route``
     - 10:17 to 10:35
     - synthesis to global route
   * - 1.0
     - ``make route``
     - 10:35 to 11:12
     - detailed route
   * - 1.0
     - ``make final``
     - 11:12 to 12:18, 38 min waiting
     - ECO stage and GDS; the GDS differs from release 1.0's (below)
   * - 1.0
     - ``make eco1``
     - 12:18 to 13:22, 55 min waiting
     - stopped in the ECO edit (below)
   * - 1.3
     - ``make r13-cts``
     - 10:25 to 10:41
     - sources, synthesis (60,310 cells) to the clock tree
   * - 1.3
     - ``make r13-global-route``
     - 10:41 to 10:46
     - no overflow; setup +0.7 ps and hold -12.7 ps with global-route parasitics
   * - 1.3
     - ``make r13-route``
     - 10:46 to 11:50, 26 min waiting
     - detailed route, 0 violations, 34 min 49 s
   * - 1.3
     - ``make r13``
     - 11:50 to 13:13, 28 min waiting
     - flavour stage, two ECO rounds, final database, GDS
   * - 1.3
     - ``make r13-checks r13-pictures r13-macro-views``
     - 13:13 to 13:23
     - flush test: 8 chains, 8,034 flops, 0 mismatches; fails on a broken chain
   * - 1.3
     - ``make r13-reports``
     - 13:23 to 13:53
     - 1.0's idle power for the breakdown, then the own reports of 1.3
   * - 1.3
     - ``make lp-handoff-commit``, then ``lp-handoff``, with the 1.3 variables
     - 13:53 to 13:58, and 14:09 to 14:10
     - views in ``handoff-1.3/``, then the check, the GDS check and the self-test pass
   * - 1.3
     - ``signoff run signoff/ocmulgee_sdfec_r13.toml --record``
     - 13:59 to 14:08
     - SIGNOFF PASS, 30 checks; wrote the 17 figures of ``runs/signoff.csv``
   * - 1.3
     - ``signoff run signoff/ocmulgee_sdfec_r13.toml --release``, and a plain
       run beside it, at commit b846d76
     - 14:10 to 14:27
     - SIGNOFF PASS, 31 checks each, ``record`` 19 of 19

The hand-off make calls ran with ``-o lp-reports`` so that they did not
repeat the reports just made.

Layout
------

The flavour stage found +36.4 ps of setup at SS on the routed database and
-9.2 ps of hold at FF, swapped 25,222 cells from LVT to RVT (509 taken back)
and trimmed the clock: 10 leaf buffers a flavour faster and 1 slower. The
ECO rounds then mended hold with 89 and 3 cells, with 0 router markers and
no pin without an access point, so the access-pin list of 1.3 stays empty.
No leaf read over the 60 ps slew bound at SS, so the leaf split did not
act.

.. list-table::
   :header-rows: 1

   * - step (flow's figures, extracted)
     - setup at SS
     - hold at FF
     - slew violations
   * - routed
     - +36.4 ps
     - -9.2 ps
     - 0
   * - after the flavour swap and the trim
     - +30.2 ps
     - -4.2 ps
     - 27
   * - after ECO round 1 (89 cells)
     - +30.6 ps
     - +5.0 ps
     - 0
   * - after ECO round 2 (3 cells)
     - +30.5 ps
     - +7.7 ps
     - 0

Sign-off
--------

``signoff run signoff/ocmulgee_sdfec_r13.toml --record`` ended SIGNOFF PASS
with 30 checks passed (``antenna``, ``levels``, ``faults`` and ``record`` not
applicable). ``--release`` and a plain run, at commit b846d76 with the record
committed, each ended SIGNOFF PASS with 31 checks passed, ``record`` 19 of
19, ``rebuilt`` 5 of 5, ``frozen`` 4 of 4 and ``goals`` 4 of 4
(``runs/r13-dev/r13-dev-1_signoff_summary.txt`` and
``r13-dev-1_signoff_release.txt``). Figures from the record run's report,
which the other two repeat:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 (lp-dev-7)
     - 1.3 (r13-dev-1)
   * - setup, ``func``, SS
     - +31.2 ps
     - +30.5 ps
   * - hold, ``func`` and ``shift``, FF
     - +6.8 ps
     - +7.7 ps
   * - setup, ``shift``, SS
     - +612.1 ps
     - +606.6 ps
   * - port registers against the mean arrival, SS
     - 24.6 ps
     - 18.8 ps
   * - clock slew at the registers, TT
     - 38.8 ps
     - 54.1 ps (``u_rst_ring/meta_q_reg``)
   * - static drop, macros at 2.0 and 0.8 mW
     - 1.381% VSS, 1.349% VDD
     - 1.356% VSS, 1.093% VDD
   * - standard-cell power over the full-load window (goal at most 30.81 mW)
     - 28.50 mW
     - 28.21 mW
   * - synthesized and placed cells
     - 60,391 and 60,644
     - 60,310 and 60,496
   * - mutants, coverage (each release's bench)
     - passed
     - 28 of 30, 20 of 20; 100% lines, 99.01% branches

``frozen`` passed 4 of 4 (ports, pins, pin order, outline) against 1.0's
final database, and the 1.3 LEF is byte for byte 1.2's, which is 1.0's.
The own reports (``runs/r13-dev/``): clock skew among the ``clk`` registers
51.9 ps at SS with a mean insertion of 288.3 ps, SLVT 0.21% of cells,
full-load standard-cell power 27.942 mW (1.2: 28.236 mW), idle 7.88% and
parked 8.05% of it, slice registers 0 um from their sites.

The 1.0 layout on this machine
------------------------------

``make final`` at the 1.0 configuration gave a GDS whose digest differs from
release 1.0.1's (``make handoff-gds-check``: 5d36515a... against
3818774e...). Its synthesis has the same count as release 1.0's (60,162
cells at the floorplan), and its ECO stage ended at +61.9 ps of setup and
+5.8 ps of hold in the flow's figures, so the layout is another one from the
same scripts. ``make eco1`` then stopped in its edit::

    Error: eco1_edit.tcl, 78 eco1: port in_valid drives u_input/hold4937, not a buffer

The 1.1 ECO expects the 1.0 layout of release 1.0, where ``in_valid`` drives
its port buffer; here a hold buffer stands behind the port. Releases 1.1 and
1.2 were not built on this machine. For 1.3 this changes two things: the
frozen check reads 1.0's final database in place of 1.1's (same ports, pins,
order and outline, as the byte-equal LEFs show), and the power breakdown
compares 1.3 with 1.0 (33.956 mW at full load on this machine, the figure of
1.1 in release 1.2's breakdown) in place of 1.1.

Not done
--------

- No release run: 1.3 was not built from a clean clone. The build folder was
  empty, but the checkout held the commits and documents in progress.
- Releases 1.0.1, 1.1 and 1.2 do not rebuild as recorded on this machine
  (above); that is open.
- DRC windows: the three sign-off runs drew the same 60 windows. Seeds 1 to
  27 (``signoff run ... --only drc --seed N --out build/drc13/seed-N``; 11
  to 27 on 2026-12-27) brought the union to 226 of the 300, ``drc``
  passing in all 28 draws (``runs/r13-dev/r13-dev-1_drc_windows.txt``,
  runs/drc_windows.py); 74 windows were never read, 62 of them at least
  half over a macro (README, Release 1.3).

# Changelog

## 1.3

Signed off by development build `r13-dev-1` (README, Release 1.3;
runs/r13-dev.rst). Release run `release-1.3`, a clean clone of 7f98017,
rebuilt its routed database and GDS byte for byte (runs/release-1.3.rst).

- Flow: the power breakdown depends on the target that writes its
  baseline's idle-power outputs (`LP_BASELINE_REPORTS`).
- Specification, Status: the rows of `bad_phase` and `stream_end`.
- The phase rule reads the phase of the newest pending block, as the RTL of
  every release does: specification (Malformed input and abort, Status),
  interface document (Stream protocol) and model notes; the model's rule
  (all releases; the committed vectors are unchanged), a model test, and
  the phase-rule test (`tb/phase_rule`) on the 1.0, 1.1 and 1.3 sources with
  its failure on the rule's other reading; in CI.
- Flow: the Liberty copies, the idle-power steps, the hand-off steps, the
  supply feed points and the 1.2 macro views rerun on their inputs'
  content, not their dates (digests, as the stages have). A fresh checkout
  beside a kept build folder had redone the whole 1.0 flow.
- Release 1.1 edit: the port rule passes over hold repair's delay cells
  (HB*) on an input port's net, so `make eco1` builds 1.1 on a 1.0 layout
  whose `in_valid` drives one.
- Runs: `r13-one-call` (one `make r13-signoff-release` beside kept layouts,
  SIGNOFF PASS under `--release`); the 1.0 flow repeated from the release
  run's scan database to the GDS, and a new run of the scan stage gave a
  database a few bytes apart on which the detailed route took another
  course (`det-try`); DRC draws of the 1.3 GDS up to seed 27
  (226 of 300 windows read).

- Abort repair: an abort that keeps the bank phase (`in_valid` low or `park`
  set inside a block, an `in_sob` inside a block at its phase, a stray word)
  drops only the block being received; the whole blocks drain at latency
  1,093 with the late-chunk rule, and the next block takes the dropped
  block's slot. Only a phase change cancels every pending block. A lane of
  three stages keeps every block that its first stage sends whole (29, 29
  and 29 of 30 where 1.2 keeps 20, 12 and 9). RTL as the patch
  `eco/patches-1.3/rtl_abort_keeps_whole_blocks.patch` on the 1.1 sources;
  the model's version 1.3; the 1.3 vectors (`tests/cases/v1_3`, new case
  `keep_whole`, `malformed` extended), which the 1.2 RTL fails; the model's
  three-stage tests.
- Layout: release 1.2's flow on the 1.3 sources (`flow/r13.mk`; `flow/lp.mk`
  takes its folder, sources, release name, breakdown baseline and frozen
  build as variables), configuration `signoff/ocmulgee_sdfec_r13.toml` with
  1.2's limits and power goal, `frozen` against 1.0's final database. Setup
  +30.5 ps, hold +7.7 ps at FF, drop 1.356%, standard-cell power 28.21 mW
  over the full-load window; views in `handoff-1.3/`.
- Ring reset test (`tb/ring_reset`, `model/sdfec/ring_reset.py`): a reset of
  60 ns from each `clk` cycle of a ring update's round trip, 64 runs,
  against the model's rule, with its failure on broken inputs; in CI.
- Row-write test (`tb/row_trace`): the stream control's row writes in the 12
  bench runs against the bank schedule of the 1.3 model's blocks, none of a
  dropped block from t + 2; it catches two mutants of the drop masks that
  pass the bench, and fails on six broken inputs; in CI.
- Specification and documents: the abort rule; `busy`, `ring_so` (33 bits a
  stage), the reset value of SR, the pending window after an abort, an
  `in_sob` inside a block at another phase, stream end after an abort or a
  cleared park, an event in the cycle of a clear, a stopped `ring_clk`; the
  clocking document's macro clock (one level above the leaf) and tree.
- CI checks the 1.1 and 1.3 vectors and runs lock, design and bench of the
  1.3 configuration.

## 1.2

Version 1.2 is commit 794294d, signed off by run `release-1.2` (README,
Release 1.2; runs/release-1.2.rst). The 1.1 function implemented afresh for
lower standard-cell power at full load, a drop-in for the 1.1 block (power
plan of release 1.2, doc/power_plan.rst). Development build `lp-dev-7`
(commit bb81389, runs/lp-dev.rst): SIGNOFF PASS, recorded, and SIGNOFF
PASS under `--release` with the configuration of commit b010f5c. The
release run, a clean clone with an empty build folder, built 1.0, 1.1 and
1.2 and rebuilt each one's GDS byte for byte.

- DRC windows of the 1.2 GDS: 70 draws read 255 of the die's 300 windows,
  `drc` passing in each (`runs/lp-dev/lp-dev-7_drc_windows.txt`).

- Power plan: the breakdown of 1.1's power by function, clock-network part,
  level and unit (`flow/power/power_breakdown.tcl`, `.py`, and its
  self-test), the levers with their estimates and costs.
- Flow of 1.2 (`flow/lp.mk`, `flow/block_lp/`): release 1.0's synthesis
  settings, floorplan and tree, then leaf buffers sized by arrival from
  BUFx4f LVT up and leaf balancing by sink group
  (`flow/lib/cts_repair_low_power.tcl`, `clock_balance_sinks.tcl`), the
  macros' clock twins kept on BUFx16f SLVT (`cts_low_power.tcl`); a
  flavour stage ahead of the ECO (setup to +30 ps by faster flavours on the
  worst paths, then LVT to RVT by slack) and its setup step again after the
  ECO (`flavour_stage.tcl`, `flavour_swap.tcl`); the ECO retried after the
  nets of pins without an access point lose their wires (`access_nets.tcl`).
- Sign-off configuration `signoff/ocmulgee_sdfec_lp.toml`: the same locked
  limits, the 1.1 design file, `[frozen]` ports, pins, pin order and outline
  against 1.1's final database, a `[power]` window over the 955 cycles in
  which input and output both stream, and a goal on standard-cell power in
  that window of at most 30.81 mW (90% of 1.1's 34.24 mW). CI runs its lock
  and design.
- The idle-power report takes bounds on full-load standard-cell power and
  on the idle clock column (30.56 mW and 1.553 mW for 1.2), and names its
  database relative to the project's root; 1.1's report was rewritten so.
- The cell-count report classifies cells by function from the database
  and runs on 1.0, 1.1 and 1.2.
- After run `lp-dev-5`: the ECO stage splits a clock leaf whose sinks
  read over 60 ps of clock slew at SS (`clock_leaf_split.tcl`, through the
  ECO's `eco_clock_leaves` hook), and runs a second round for hold; the
  flavour stage trims the clock by leaf-buffer flavour (`clock_trim.tcl`);
  the flavour and ECO stages time the stream and scan inputs' hold with
  10 ps of margin (`ocmulgee_sdfec_eco_lp.sdc`, `_eco2_lp.sdc`); the final
  stage connects the supplies of dont_touch cells and fails on a supply pin
  on no net. Clock slew 116.3 to 38.8 ps at TT, skew 65.2 to 50.2 ps at
  SS, hold at FF +2.5 to +6.8 ps; full-load standard-cell power 28.236 mW.
- The 1.2 configuration takes the macros' power for the drop from the
  requirements (2.0 and 0.8 mW a macro, `power.macro_mw`, with the kit's
  macro views without internal power from `flow/power/macro_power_views.py`):
  the drop over the full-load window reads 1.381% (2.805% at the views'
  power).
- GDS and netlists are no longer committed (`handoff/`, `handoff-1.1/`);
  each release's GDS digests are kept in `gds.sha256` and checked by
  `make handoff-gds-check`; `make handoff` writes the SPEF too.

## 1.1

Signed off by run `release-1.1` (README, Release 1.1). Status bit 7 becomes `parked_input`: sticky in the core domain, set by a
valid word at the port while `park` is in force, cleared by reset and by the
ring's `clear`, read in bit 31 of the ring frame. Made as an ECO on the
routed 1.0 database; the 1.0 RTL, scripts, vectors and sign-off stay as they
are (README, Release 1.1).

- RTL and testbench changes as patches in `eco/patches`, applied by `make
  eco1-sources` to a copy; the 1.1 design file and sign-off configuration
  (`signoff/ocmulgee_sdfec_eco1.toml`) name the copies and the 1.1 vectors.
- The model takes the bit behind a version switch; the 1.0 vectors are
  unchanged and the 1.1 vectors are in `tests/cases/v1_1`.
- The ECO (`eco/`, `make eco1`): the new registers' and the changed ring
  register's cones copied from the synthesis of the patched RTL into the
  routed database before fill, dead logic swept, new cells placed by their
  logic, both new flops in one `clk` chain, their clocks on the nearest
  free-running leaf, then the flow's repair, fill and final steps.
- Hand-off views of 1.1 in `handoff-1.1/`; those of 1.0 stay in `handoff/`.

## 1.0.1

Commit de50d3f, signed off by run `release-1.0.1` (README, Release 1.0.1).
The hand-off views only; the layout, netlist and GDS are 1.0's, byte for
byte. A clean clone of 1.0 on a second machine ended SIGNOFF FAIL in
`rebuilt`: `write_timing_model` had written the two setup groups of
`rst_n` in the SS model the other way round (against `ring_clk` -66.68530 ps
and against `clk` -215.50267 ps, values equal).

- The Liberty views are written in a canonical order
  (`flow/handoff/liberty_order.py`, handoff/README.rst, Order): pins,
  pg_pins and buses by name, bus members from the highest index down,
  timing groups by related pin, timing type, timing sense and values,
  templates by their axes.
- The abstract LEF writes its signal pins and then its supply pins by name;
  the hand-off SDC writes clocks, port settings, ports and exceptions in a
  stated order.
- `make liberty-order-test`, in `make test` and CI: the two orders typed in
  from that run give equal bytes, a changed value still differs, and the
  test fails without the step.
- The committed views were written again from release-1.0's final database:
  the two Liberty views, the LEF and the two SDCs changed in order only; the
  GDS and the netlist are unchanged.

## 1.0

Commit 2cf326a (tagged `v1.0` on the release machine only; a clone lists no
tags). The block at full size (NLRP 3), routed to
GDS and signed off in `func` and `shift` with the hand-off views: from a
clean clone of that commit, `make signoff` and `signoff run --release` both end
SIGNOFF PASS (run `release-1.0`, README, Release 1.0).

- Synthesis folds constants across module boundaries and gives each constant
  input its own tie cell; cells that drive nothing are removed.
- The outline is held fixed: a die of 197.964 x 142.020 um.
- Supply feed: bump columns midway between the M9 straps of the two rails,
  rows 35 um apart, so both rails are fed alike.
- Clock tree: root clock gates at the `clk` pin, an SLVT tree, macro clocks
  one tree level ahead of their registers, leaf balancing, and scan chains
  stitched after the tree in clock-leaf order.
- ECO stage on the routed database, on parasitics extracted as sign-off
  extracts, with a planted-miss demonstration (`make eco-planted`). The
  register and clock-gate cells are barred from its slew and setup repair,
  so that no clock net loses its wire.
- Each `scan_out` port has a buffer of its own at its pin.
- The GDS is written without dates, so a rebuild gives equal bytes.
- The flow is a procedure library (`flow/lib`) with the block's setup,
  floorplan, clock and ECO files (`flow/block`).
- Hand-off views (`make handoff`): abstract LEF, Liberty models at SS and
  FF, netlist, constraints by mode, the idle-power and slice-placement
  reports, the compressed GDS and its checksum; committed in `handoff/` and
  compared with every rebuild by sign-off's `rebuilt` check.
- Own checks: tie-net fanout, cell count by kind, hand-off pins against the
  netlist and the DEF, each with a self-test.

## 0.x

Specification, reference model, RTL, benches, the flow to GDS and the first
sign-off runs (runs/first-pass.rst).

# Changelog

## 1.0

Tagged `v1.0` at commit 2cf326a. The block at full size (NLRP 3), routed to
GDS and signed off in `func` and `shift` with the hand-off views: from a
clean clone of the tag, `make signoff` and `signoff run --release` both end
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

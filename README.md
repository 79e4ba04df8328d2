# ocmulgee-sdfec

ocmulgee-sdfec is one soft-decision iteration stage of an oblique turbo-product
FEC decoder for a 400G-class coherent DSP, hardened on ASAP7 at 1.0 GHz. It
takes 16 value pairs a cycle, runs a Chase-Pyndiah row half-iteration and a
diagonal half-iteration over extended BCH(256,239) component codes, and sends
the stream on after a fixed 1,093 cycles. Four 256x128 banks hold eight blocks,
and each of the two engines keeps its codewords in two 64x64 register files.

The design is **not signed off**. This is the trial netlist: the full design,
specified, modelled, tested and placed at 1.0 GHz on a designed floorplan. The
clock tree, routing, GDS and the full sign-off run are open.

![Placed layout, trial run](runs/trial/4_place.png)

## Targets and results

Figures come from run `trial` (`make test` from a clean checkout of commit
ee384a2, NLRP 3), unless the row names another run. Placement timing is
at the slow corner (SS, 0.63 V, 100 C) with 5% derates, 30 ps uncertainty and
ideal clocks, since no clock tree exists yet.

| target | requirement | result | state |
|---|---|---|---|
| setup, `func`, SS | slack >= 0 | +119.3 ps after placement (+96.1 ps at global route), ideal clocks | open: no tree, no parasitics |
| hold at SS and FF | slack >= 0 | not run | open |
| clock and port budgets, uncertainty, derates | as locked | `signoff --early` PARTIAL, sdc, constrained and exceptions pass | met at placement |
| starting utilization | 54% | 53.8% | met |
| outline | about 1.4:1 | 198.72 x 142.56 um die, aspect 1.40 | met |
| signals on M1 to M7, power on M8 and M9 | | flow settings and pins checked | met at placement |
| static IR drop | 2% a rail | not run | open |
| SLVT share | at most 25% of cells | 0% | met at placement |
| idle standard-cell power | at most 15% of full load | not run | open |
| latency | fixed, at most 1,152 cycles | 1,093 (`FIGURE latency_cycles`) | met in RTL simulation |
| throughput | at least 15.04 Gb/s | 16 bits a cycle at 1.0 GHz, 16 Gb/s | met in RTL simulation |
| slice registers | within two rows of their sites | 768 registers, largest distance 0 um | met after detailed placement |
| size | about 50,000 placed cells | 59,481 placed before the tree (61,643 at synthesis) | open: over the estimate |

## What is here

| folder | contents |
|---|---|
| `spec/` | the specification: value format, code geometry, arithmetic, bank schedule, latency and gaps, streams, status, reset, ring, clock gating, scan, test plan |
| `doc/` | interface, floorplan, clocking, verification, design review table |
| `model/` | Python reference model, bit-exact to the specification, its tests, the schedule check and the vector generators |
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the project's models of the two macros |
| `tb/` | top-level testbench (11 runs) and the unit benches of the engine and its front units |
| `tests/cases/` | vectors written by the model's generators, committed with them |
| `flow/` | Tcl flow driven by make, constraints by mode, the floorplan check |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | table of runs, run records, layout pictures and report excerpts |

## Building and testing

The project needs the installed tools: the machine's `signoff` command (the
project's sign-off), OpenROAD, Yosys with `read_slang`, Verilator, Python 3
with numpy, and pytest (which `.ci/run` installs with pip). The ASAP7 kit and
its platform files are read from `$FLOW_HOME/platforms/asap7` at run time.

The test command is `make test`, which `.ci/run` calls. It runs:

- the model's tests (`python3 -m pytest -q model/tests`), including the
  schedule check and its failure on bad schedules;
- the vector check (`python3 model/gen_vectors.py --check`);
- the unit benches of the reliability and test-pattern units and of the
  engine at NLRP 3, 4 and 5;
- `signoff run signoff/ocmulgee_sdfec.toml --only lock,design,bench,mutants`;
- the flow through global placement with the placement check (`make
  place-check`), detailed placement, `signoff run --early` on the placed
  database, and the floorplan check.

Other targets: `make place` (the flow to `build/flow/4_place.odb`), `make
heatmaps` (density and congestion pictures), `make model` (the three-stage
bit-error figure, about 2 minutes). A stage reruns when the content of its
inputs changes.

## Function

The model's three chained stages, NLRP 3, alpha 8/16, beta 3, over 6,180,480
information bits at each level (`python3 model/ber.py`, seed 2024,
`runs/model_ber.txt` from commit 0088ab7):

| Eb/N0 | channel | stage 1 | stage 2 | stage 3 |
|---|---|---|---|---|
| 4.5 dB | 1.34e-2 | 9.19e-3 | 5.34e-3 | 3.04e-3 |
| 5.0 dB | 9.55e-3 | 3.09e-3 | 4.83e-4 | 2.58e-4 |

At 5.0 dB the figure levels off because of beta 3 at positions with no
competitor; alpha and beta are set over the ring.

Bench and sign-off figures from run `trial`: all 11 bench runs pass on the
RTL (`bench` 15 of 15 items, 1.7 s of simulation); mutants catch 27 of 30
(90%) in the first draw and 20 of 20 in the control-logic draw. Coverage is
100% of lines and 99.0% of branches (run `so_cov3`, RTL of commit 0088ab7,
before the decode case was added). The three survivors are equivalent at the ports
(design review P4).

## Size

NLRP was set from the first synthesis count (`runs/nlrp_first_synthesis.txt`):
61,649 cells at NLRP 3, 78,343 at NLRP 4 and 116,905 at NLRP 5. NLRP 3 comes
nearest the planned 50,000 placed cells. Cells by unit at synthesis and after
placement are in `runs/trial/`.

## Closed and open

Closed in this version:

- specification, interface, verification plan and review table (R1 to R8,
  A1 to A4, P1 to P5);
- model, schedule check, vectors, bench and unit benches;
- full RTL at NLRP 3, bench passing, coverage and mutants at the bar;
- constraints for `func` and `shift`, flow through detailed placement, slice
  placement and its report, floorplan check, `signoff --early` with no failure.

Open:

- scan stitching, clock tree, hold repair, routing, GDS and the full sign-off
  run in both modes;
- gate-level simulation, equivalence, the four-state reset simulation, the
  scan flush test;
- IR drop, idle power, clock skew reports;
- the cell count (design review P3);
- coverage is not yet part of CI; it joins at RTL freeze.

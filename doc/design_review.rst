Design review
=============

The plan was reviewed twice by reading, each time by working concrete cases
through it: first the architecture's first cut (findings R1 to R8), then the
revised plan (cases A1 to A4). Later findings of the project's own runs are
listed as P and C rows. The plan of release 1.1, the status bit
``parked_input`` added by an ECO on the 1.0 database, was reviewed once by
reading (rows E1 to E5). The power plan of release 1.2 was reviewed once by
reading (rows L1 to L5), and the findings of its development builds (rows L6 to L9).
Row D1 is a fault of releases 1.0 to 1.2 found with the model's three-stage
chain; its fix, release 1.3, has not been reviewed by reading. Each row gives the failing case, its severity, the fix or the
reason for none, and the test or run that covers it. The state column says
whether that test or run has been done on the design as it stands; the README
names the commit and run of every figure.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 16 8

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - R1
     - With the oldest diagonal pair in rows d and d+1 over eight blocks, diagonal (n, 7) read row 0 of block n-7 after block n+8 had reused it, so no latency was both legal and fixed.
     - high
     - Diagonals span seven blocks, n-6 to n, oldest pair in rows d-1 and d, fixed start offsets; the eighth slot is the output's slack.
     - model schedule check; bench constant-latency assertion in every run
     - done
   * - R2
     - At 15.04 Gb/s eight block periods hold 68 gap cycles in 4-cycle steps; a tolerance of 64 ended the stream in normal traffic.
     - high
     - Tolerance from the latency window: 142 cycles over any six consecutive gaps.
     - bench ``gaps`` (8- and 12-cycle gaps, 94% duty); bench ``stream_end``
     - done
   * - R3
     - A new stream read power-up or previous-stream contents as data in diagonals (n, 6) and (n, 7) of its first blocks.
     - high
     - Strong zeros by block count since the stream's start; no write-back into them.
     - bench ``restart``
     - done
   * - R4
     - With the gate enables low through reset, the gated registers missed their synchronous reset and stale write enables wrote junk.
     - high
     - Gate-enable flops reset to 1; minimum reset length stated.
     - gate-level simulation from random and all-ones starts; bench check that outputs are 0 and known after reset
     - done: sign-off ``gatesim`` passed 22 of 22 in runs first-pass-3 and closure-3 (synthesized and final netlists, three random starts and all ones)
   * - R5
     - The new extrinsic value was the a-posteriori value: R = +5, M_D = 0, M_c = 6, alpha 8/16 gave +3 instead of +1.
     - high
     - Extrinsic form; since replaced by the own-term form of A1, which agrees on this case.
     - model unit case; bench bit-exact comparison
     - done
   * - R6
     - At NLRP 5 a four-wide chunk sorter passed four of five tied least values, and half the patterns flipped a wrong position.
     - high
     - Sorter and merge keep NLRP + 1 entries.
     - unit bench of the reliability unit at NLRP 3, 4 and 5 with ties and clusters
     - done
   * - R7
     - A decoded position outside the LRP list needed its reliability at any of 256 positions, with no read port free.
     - medium
     - Such a position counts the (NLRP+1)-th least reliability; an exact store (about 8,200 cells) is rejected on area.
     - model unit cases; bench bit-exact comparison; model three-stage figure
     - done
   * - R8
     - Hold, scan, repair and clock-tree cells add about 7,000 cells after synthesis, so NLRP set from the synthesis count alone overshoots.
     - medium
     - NLRP set from the synthesis count plus the growth measured at placement.
     - cells by unit at synthesis and after placement
     - done: NLRP 3
   * - A1
     - A correct hard word (M_D = 0) with four LRPs of reliability 1 and r_next = 2 has a competitor that also differs at x and y, where the reliability is 14. The plan's form gives ext = 8/16 (8 - 14) = -3 d_x, pushing a strong, correct bit towards error.
     - high
     - Leave position q's own metric term out of both metrics and drop the R_q term (specification, New extrinsic value); with exact metrics the two forms agree.
     - model unit case; bench bit-exact comparison
     - done
   * - A2
     - A new stream after a long gap restarted slot numbering at 0 and overwrote old block 8, still waiting for output, about 470 cycles before its output read.
     - high
     - The slot counter runs on across streams; known zeros come from the block count since the stream's start.
     - bench ``restart`` (new stream while old blocks drain); model schedule check
     - done
   * - A3
     - After a 6-cycle gap, old output reads and new write-backs used the same single-port bank in the same cycles for about 1,070 cycles, with no rule for which gives way.
     - high
     - An in_sob at a new phase with blocks pending aborts the old stream; its words due from t + 6 are never sent (specification, Malformed input and abort).
     - bench ``malformed``; model schedule check on a bad gap
     - done
   * - A4
     - At a stream's end, chunks whose diagonals close in blocks that never arrive went out as (ch, ext_row), and the next stage added the row engine's own extrinsic value to the same row again.
     - medium
     - Such chunks are sent with ext = 0 and the status bit late_chunk is set (specification, Late chunks).
     - bench ``stream_end``
     - done
   * - D1
     - Every abort cancelled every pending block and cut the block being sent, and the next stage took the cut as ``in_valid`` low inside a block and gave up the blocks it held whole. With 30 blocks back to back and ``in_valid`` low at block 20, word 57, stages 1, 2 and 3 sent 20, 12 and 9 whole blocks.
     - high
     - An abort that keeps the bank phase drops only the block being received, whose slot the next block takes; only a phase change cancels every pending block (specification, Malformed input and abort). Release 1.3.
     - bench ``keep_whole`` and ``malformed`` of the 1.3 vectors, which the 1.2 RTL fails; model three-stage chain tests
     - done: the 1.3 RTL passes both cases and the model's tests; the 1.3 layout is signed off (run ``r13-dev-1``)
   * - P1
     - The kit's shipped Verilog model of fakeregfile_64x64 has single-port pins, while its LEF and Liberty have two ports with a write mask.
     - medium
     - The project's own model with the LEF's pins.
     - engine unit bench; sign-off macros check
     - done: engine unit bench; sign-off ``macros`` passed in runs first-pass-3 and closure-3
   * - P2
     - The plan's W (about 50), D (about 53) and L (about 1,073) did not follow from a pipeline; with E = 64 the stage needs W = 67, D = 70, Lb = 1,022 and L = 1,093, and the tolerance is 142 cycles, not about 150.
     - low
     - The specification derives the figures from the pipeline (Bank array and schedule).
     - model schedule check; bench latency figure
     - done
   * - P3
     - The first synthesis gives 61,643 cells at NLRP 3, against about 43,000 in the plan; the two selection units are 25,500 of them. The placed count before the clock tree is 59,456, above the planned 50,000.
     - medium
     - NLRP 3, the smallest accepted value, comes nearest; no function is cut to reach the figure. The specification's size estimate is corrected from the first synthesis count: about 61,000 synthesized cells at NLRP 3, the two selection units about 26,000 (README, Size).
     - cells by unit at synthesis and after placement; own cell-count report by kind
     - corrected estimate stated; the planned 50,000 is not reached
   * - P4
     - Three mutants of the first draw survive every bench run: the eighth-ranked candidate's position decode, one ordering compare of the candidate list (list positions 1 to 7), and the row store's write enable stuck at 1. At NLRP 3 at most seven of the eight patterns can be valid (two valid patterns one flip apart decode to one codeword, since the code distance is 6), so the eighth rank is always empty; the ordering compare cannot move a competitor's metric; the store's extra writes land in slots that are rewritten before they are read.
     - low
     - None needed in the design; the bench's decode case reaches the other survivors of the draw (27 of 30 caught). The draw follows the source text, so the RTL's rewrite for Icarus drew again: 28 of 30 and 19 of 20 caught, the new survivor being the ring's update condition with ``!ring_shift`` stuck at 1. The ring host now holds ``ring_upd`` high through every frame's shifts, which the specification allows and which that mutant cannot pass: 28 of 30 and 20 of 20. The two survivors left are the position decode and the store's write enable above.
     - sign-off mutants
     - done
   * - P5
     - In the shift SDC, test_mode and scan_en hold the root clock gates' test enable at 1, and OpenSTA then passes no clock edge through the ICG cells, so the flow's placement check reads about 8,900 endpoints behind the gates as unconstrained.
     - low
     - The flow's placement check runs in func only; sign-off times the gated registers itself.
     - signoff --early in both modes
     - done
   * - C1
     - Run first-pass-3: one TIELOx1 cell drove 92 inputs in ``u_diag/u_rel/u_sort`` (65 pins over the 0.32 ns slew limit, worst 0.48 ns); synthesis left 14 tie nets with more than 8 loads, constants that module boundaries kept from folding.
     - high
     - Synthesis pushes constants across module boundaries (``opt_hier``) and maps one tie cell to each constant input; tie cells on unread ports and cells that drive nothing are removed, and the first database stops on an undriven net.
     - ``make tie-check`` (at most 4 loads a tie net) in CI, failing on first-pass-3's netlist (21 tie nets over 4 loads, ``runs/closure/tie_check_first_pass_3.txt``); sign-off ``electrical`` in run closure-1
     - done
   * - C2
     - Run first-pass-3's clock tree: 173 ps of skew at SS within ``clk``, 7 to 12 buffer stages, 367 ps mean insertion, and 4,421 hold buffers with the chains stitched before the tree.
     - medium
     - Clock plan in the clock document (Clock tree): root gates at the ``clk`` pin, SLVT tree, macro clocks one level ahead, leaf balancing, chains stitched by clock leaf after the tree, 5 ps hold margin before the ECO stage.
     - own clock skew report and hold-buffer count in runs closure-1 and closure-3
     - done: run closure-3 measures 51.7 ps of skew among the ``clk`` registers at SS (50.6 ps at FF), 285.9 ps mean insertion at SS and 757 hold buffers
   * - C3
     - Run first-pass-3's static drop read 1.99% on VDD and 1.33% on VSS against 2%, since a VDD bump landed on one M9 strap and a VSS bump on two.
     - medium
     - Bump columns midway between a VDD and a VSS strap, rows 35 um apart: each pad lands on two straps of its rail, 10 bumps a rail. The feed model is stated in the floorplan document as an assumption that the chip must meet.
     - sign-off ``ir`` on first-pass-3's layout with the new feed (1.43% and 1.53%) and in run closure-3 (1.50% VDD, 1.57% VSS)
     - done
   * - C4
     - No scripted ECO stage; a hand ECO on first-pass-3's routed database stopped in detailed routing on the clock net (DRT-0206), whose pin sat off the M5 track grid (DRT-0422).
     - medium
     - ECO stage in ``make`` between detailed route and final, on parasitics extracted as sign-off extracts; the ``clk`` pin's centre on a track.
     - ECO and slice reports of runs closure-1 and closure-3; ``make eco-planted`` (run record Closure, ECO stage on planted misses)
     - done: in closure-3 the stage took hold from -5.2 ps to +5.8 ps at FF with 72 cells and no marker; closure-2 showed that a resized register cost its clock net's wire, and the register cells are now barred from slew and setup repair
   * - C5
     - The flow mixed procedures, stage scripts and block figures in one folder, where the requirements ask for a library with the block's setup, floorplan, clock and ECO files.
     - low
     - ``flow/lib`` holds procedures and stage scripts without block data; ``flow/block`` holds the four files, each figure with its source. At placement the split repeats first-pass-3 exactly.
     - comparison of every report through global route and the final stage against first-pass-3 (identical); floorplan check in CI
     - done
   * - C6
     - The outline followed each synthesis, so any netlist change moved the die.
     - low
     - The outline is held fixed at the frozen netlist's 54% outline (die 197.964 x 142.020 um, 28,115 um2, the specification's goal); the floorplan reports the starting utilization and stops outside 52% to 56%.
     - sign-off ``goals`` (``die_area_um2``) and the floorplan check in run closure-3
     - done
   * - E1
     - Release 1.1 (status bit ``parked_input``): one set of vectors served both releases, and the ``park`` replies carry bit 31 in 1.1, so the 1.0 vectors fail on the 1.1 RTL and the 1.0 sign-off could not stay as it is.
     - high
     - The model takes the bit behind a version switch; with it off the generator writes the 1.0 vectors byte for byte and its check says so. The 1.1 vectors, write replies included, are in ``tests/cases/v1_1``, and the 1.1 bench reads them.
     - ``make vectors-check`` (1.0 files equal) and the model tests (1.1 files equal); the 1.1 bench on the 1.1 RTL passes and on the 1.0 RTL fails on bit 31; the 1.0 sign-off in CI
     - done
   * - E2
     - The released final database has no free site, and the ECO stage's repair takes fillers as start cells, so an ECO on it has nowhere to place a cell.
     - high
     - The 1.1 ECO starts from the routed database before fill (``7_3_eco.odb``) and runs the flow's repair, fill and final steps after its edit.
     - sign-off ``frozen`` against 1.0's final database and the cell counts of the 1.1 run record
     - done: run release-1.1, ``frozen`` 5 of 5, 30 cells added, 2 removed, 0 moved
   * - E3
     - New sinks go on existing clock leaves; a rerouted clock net lost its wire twice in this flow (closure-2, eco-planted-1), and skew has 8.3 ps of headroom.
     - medium
     - Each new flop joins the free-running leaf of its nearest register sink. The detailed router does not route a new pin on a net that keeps its wire, and holding the other clock nets as fixed shapes stopped it (DRT-1231), so each leaf that takes a flop is routed again whole; a clock-wire check then lists every other clock wire that changed.
     - the clock-wire check in the ECO report and its self-test; the clock skew and leaf arrival reports of run release-1.1
     - partly: stubs only was not reached; leaves 58 and 48 were routed again and 28 clock nets changed at pin access (0.5 um at most); skew 51.7 ps and mean insertion 286.0 ps at SS, leaf means up by 0.8 and 0.5 ps
   * - E4
     - An odd number of new flops in a chain flips its output polarity, and the flush test reads the 1.0 chain list.
     - medium
     - Both new flops go into one ``clk`` chain, one after the other (each SDFH inverts, so two keep the polarity); the ECO writes the 1.1 chain list from the chains traced on its database.
     - the flush test on the 1.1 netlist with the 1.1 chain list, and its failure on a broken chain
     - done: run release-1.1, chain 3 from 1,138 to 1,140 flops, flush test passes on 8,029 flops
   * - E5
     - The 1.1 sign-off configuration must name committed 1.1 sources, not make's copies alone.
     - medium
     - The patches in ``eco/patches`` and the 1.1 design file are committed; ``make eco1-sources`` writes the patched copies that the design file names.
     - CI runs ``make eco1-sources`` and ``signoff run signoff/ocmulgee_sdfec_eco1.toml --only lock,design,bench`` from a clean checkout
     - done
   * - L1
     - The two power measures compare unlike loads: sign-off's workload run is half idle, so a 10% cut at full load (33.96 to 30.56 mW, idle unchanged) reads 16.07 mW there, over a goal of 15.92 mW.
     - high
     - The 1.2 configuration sets its ``[power]`` window to the streaming part of the workload run (1,197 to 2,152 ns, 955 cycles in and out), and 1.1 is measured under it first: 34.24 mW.
     - the 1.2 configuration's ``power`` check on the release-1.1 final database, then on 1.2
     - done: 1.1 reads 34.24 mW under the window, 1.2 (lp-dev-7) 28.50 mW, goal passed; the window also sets the power at which ``ir`` judges the drop (row L9)
   * - L2
     - The levers' low ends add up to about 8%, and an ECO of sizing and hold buffers reaches 2 to 6%.
     - high
     - A fresh implementation; the clock lever sized from a breakdown of 1.1's power by function, clock part and level before the first run (power plan, Breakdown of release 1.1).
     - the breakdown (``flow/power/power_breakdown.py``), then the idle-power report of the first routed 1.2 layout
     - done: breakdown of 1.1 (power plan); lp-dev-5 draws 28.20 mW at full load, -17.0%
   * - L3
     - Root clock gates placed by their sinks repeat run first-pass-3 (gates 70 to 110 um from the ``clk`` pin, mean arrival 362 to 404 ps, skew 173 ps), and the trunk ahead of them switches while they are closed.
     - high
     - The root gates stay at the pin (release 1.0's placement of them); the tree changes below them: leaf buffers sized by arrival, balancing by sink group.
     - the clock skew report after the tree repair and on the routed 1.2 layout; the idle row's clock column at most 1.553 mW
     - done: root gates at the pin; lp-dev-5 read 65.2 ps of register skew at SS on the routed layout; with the clock trim (row L7) lp-dev-7 reads 50.2 ps at SS and 52.1 ps at FF, mean insertion 278.7 ps; idle clock column in the README, Release 1.2
   * - L4
     - Moving the macros' clock to the registers' arrival undoes the hold fix of the register-to-macro paths; the worst FF hold of 1.1, +6.0 ps into ``u_bank2/u_macro``, would read about -11 ps.
     - medium
     - The macros' clock twins keep release 1.0's BUFx16f SLVT master one level above the leaf; the hold lever is left out, since the 759 hold cells of 1.1 draw 0.12 mW at full load.
     - FF hold at least +5 ps in both modes at sign-off; hold cells by function in the cell-count reports of 1.1 and 1.2
     - done: macros 243.8 ps mean arrival at SS (1.1 247.6 ps); hold cells 759 to 724; the worst FF hold at sign-off is +6.8 ps in both modes (lp-dev-7; lp-dev-5 read +2.5 ps on input-port paths, row L8)
   * - L5
     - A goal on a figure that sign-off does not produce (the own report's 30.56 mW) stops the ``goals`` check, and the configuration could never pass.
     - medium
     - The only power goal is ``power_mw - macro_power_mw`` over the window, written as a formula goal (``value``) with the name ``standard_cell_power_mw``; the 30.56 mW bound sits in the idle-power report, whose self-test fails 0.01 mW above its figure.
     - ``--only power,goals`` on the draft configuration with the 1.1 database (the goal read and failed at 34.24 mW against 30.81 mW; the goal written as a bare formula in ``figure`` was refused as an unknown figure); the idle-power self-test
     - done
   * - L6
     - Found by sign-off on lp-dev-5: the tree builder clusters sinks by distance alone, and ``clknet_leaf_51_bank_clk`` held 9 registers west of ``u_bank3``'s macro and 7 east of it; its wire ran round the macro's south end (about 100 um on M2 and M3, since leaf nets are routed on the signal layers) and the 7 read 116.3 ps of clock slew at TT against 60 ps. Leaf sizing at placement estimates a tree on M5 and cannot see the detour.
     - high
     - The ECO stage splits a leaf whose sinks read over 60 ps at SS: those sinks go to a new buffer beside them, the master of the nearest leaf of the same clock gate, fed from that leaf's input net (``flow/lib/clock_leaf_split.tcl``; the ECO's ``eco_clock_leaves`` hook). The final stage connects the supplies of dont_touch cells, which ``global_connect`` skips.
     - sign-off ``clocks`` on the 1.2 layout; the final stage's check of supply pins on no net
     - done: lp-dev-7, worst clock slew 38.8 ps at TT, ``clocks`` passes; sign-off's ``ir`` stopped on the unconnected buffer before the fix, and the check's code, run after ``global_connect`` alone on lp-dev-7's ECO database, found its 2 supply pins
   * - L7
     - Found on lp-dev-5: register skew 65.2 ps at SS against the plan's 60 ps; the row engine's west leaves came at 255 ps and the free-running and bank leaves in the north-east at 320 ps, on extracted parasitics (44.5 ps at placement).
     - medium
     - The flavour stage trims the clock after its swap: leaves more than 30 ps over the registers' mean arrival at SS take the next faster flavour, those more than 22 ps under it the next slower one (``flow/lib/clock_trim.tcl``; on lp-dev-5 a BUFx4f leaf came 11 ps earlier from LVT to SLVT and 9 ps later to RVT). The trim's setup and hold changes are the ECO stage's to mend.
     - the own clock skew report on the final layout; setup and hold at sign-off
     - done: lp-dev-7, 20 leaves to SLVT and 2 to RVT, skew 50.2 ps at SS; setup +31.2 ps at SS, hold +6.8 ps at FF
   * - L8
     - Found on lp-dev-5: the port budgets count from the register nearest the mean arrival at every loaded corner; the flow loads SS and FF, sign-off one corner a session over SS, TT and FF, and they chose registers 6.2 ps apart at FF. The stream inputs' hold read +6.3 ps in the ECO stage and +2.5 ps at sign-off. After the leaf split, its rerouted feed net moved a shift path to +1.0 ps (lp-dev-6).
     - medium
     - The flavour and ECO stages time the ``in_*`` ports' hold with the minimum input delay at -10 ps (``ocmulgee_sdfec_eco_lp.sdc``), and a second ECO round repairs hold again after the split, with the same margin on the scan inputs of ``clk`` (``ocmulgee_sdfec_eco2_lp.sdc``).
     - FF hold at sign-off in both modes
     - done: lp-dev-7, +6.8 ps at FF in both modes (worst path a scan shift path in ``u_row/u_sel``)
   * - L9
     - Found by sign-off on lp-dev-5 and lp-dev-7: over the full-load window the drop read 2.805% on VSS and 2.683% on VDD (1.1's layout 2.82% and 2.69%), at the row engine's register files. ``ir`` took the macros at their Liberty views' power, 44.62 mW over the window, while the requirements take each 256x128 macro at 2.0 mW and each 64x64 macro at 0.8 mW for the drop (11.2 mW).
     - high
     - The 1.2 configuration gives the macros the requirements' power: ``power.macro_mw`` of 2.0 and 0.8 mW, which sign-off adds to a view's own power, and views that are the kit's without internal power (``flow/power/macro_power_views.py``, ``make lp-macro-views``; their timing is the kit's). The grid and feed points stay 1.1's.
     - sign-off ``power`` and ``ir`` on the 1.2 layout; the generator stops on a view without internal power
     - done: lp-dev-7, 1.381% on VSS and 1.349% on VDD at 40.82 mW (macros 12.31 mW: the requirements' 11.2 mW, the views' leakage of 1.03 mW and the switching of the nets that the macros drive); standard-cell power unchanged at 28.503 mW; the generator, run on its own output, stopped with "has no internal_power group"

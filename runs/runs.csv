run,commit,NLRP,stage,cells,setup_wns_ps,tns_ps,hold,overflow,drc,core_area_um2,utilization_pct,note
flow_n3,0088ab7+,3,4_place,59456,56.4,0,not run,0,not run,27597.0,53.11,exploratory; flow scripts taken while they were still being written
trial_n4,6ef911d,4,4_place,75399,91.5,0,not run,0,not run,31445.1,52.95,make test from a clean clone; the top Makefile's NLRP 4 default overrode the flow's NLRP 3
trial,ee384a2,3,4_place,59481,119.3,0,not run,0,not run,27597.0,53.12,make test from a clean clone
first-pass-1,2649caf,3,final,66451,49.0,0,3.4,0,pass,27597.0,56.44,flow to GDS and whole sign-off: FAIL rtl crossings ir clocks electrical sdc; setup and hold from sign-off's timing
first-pass-2,e45451d+,3,final,67148,73.4,0,5.2,0,fail M9.W.5,27597.0,56.65,RTL of b0b5639 and the fixes of e45451d with the port-skew change of c50e8b9; sign-off FAIL rtl drc record; drop 1.69%
first-pass-3,462a629,3,final,65869,33.8,0,5.7,0,pass,27385.1,56.50,sign-off FAIL electrical only (pending); drop 1.99% VDD and 1.33% VSS; recorded in runs/signoff.csv
closure-1,0884898+d524e75,3,final,60766,51.4,0,5.7,0,pass,27385.1,54.54,sign-off FAIL electrical (scan_out port buffers) and rebuilt (no views in that tree); drop 1.50% VDD 1.57% VSS; skew 54.0 ps SS
closure-2,6dabb9d,3,7_route,not reached,not reached,not reached,not reached,0,not reached,27385.1,not reached,clean clone; the ECO stage's guard stopped the run (a resized register's clock net lost its wire)
closure-3,6dabb9d/50be98f/a6b8e60,3,final,60796,64.7,0,5.8,0,pass,27385.1,54.55,sign-off PASS (28 checks; pending empty); drop 1.50% VDD 1.57% VSS; skew 51.7 ps SS; 757 hold buffers; recorded in runs/signoff.csv
release-1.0,2cf326a,3,final,60796,64.7,0,5.8,0,pass,27385.1,54.55,clean clone; make signoff SIGNOFF PASS (30 checks; rebuilt 7 of 7; record 18 of 18) then signoff run --release SIGNOFF PASS; figures equal to closure-3
release-1.0.1,de50d3f,3,final,60796,64.7,0,5.8,0,pass,27385.1,54.55,clean clone; make signoff SIGNOFF PASS (30 checks; rebuilt 7 of 7; record 18 of 18) then signoff run --release SIGNOFF PASS; make restarted once after the route stage (runs/release-1.0.1.rst); figures equal to release-1.0
eco1-1,23912ec,3,final,60824,64.8,0,6.0,0,pass,27385.1,54.56,first 1.1 ECO run (clone over a copy of release-1.0 build); signoff trial FAIL: port_buffers (new NAND on the in_valid port net) and an unmatched frozen exception; fixed in 37de147 and f36e8b2
release-1.1,37de147 / 85ef705,3,final,60824,64.9,0,6.0,0,pass,27385.1,54.56,1.1 ECO on release-1.0.1 clean clone; signoff eco1 --record SIGNOFF PASS (30 checks); frozen 30 added 2 removed 0 moved 118 nets rerouted
lp-dev-5,e344882,3,final,60553,30.6,0,2.5,0,pass,27385.1,54.04,release 1.2 development build in build/lp; signoff SIGNOFF FAIL (27 passed; clocks: clock slew 116.3 ps at TT; ir 2.80% over the full-load window at the macros' Liberty power); full-load standard-cell power 28.196 mW
lp-dev-6,bb81389,3,7_3_eco,60623,30.8,0,1.0,0,not run,27385.1,,release 1.2 development build from the ECO stage: clock trim and leaf split; signoff --only slack clocks: clock slew 38.8 ps at TT; hold +1.0 ps at FF on a shift path; setup and hold of the flow's ECO report; cells: lp-dev-7's less the 21 of the second ECO round
lp-dev-7,bb81389 / b010f5c,3,final,60644,31.2,0,6.8,0,pass,27385.1,54.07,release 1.2 development build: second ECO round and final; signoff --record SIGNOFF PASS (30 checks) and --release SIGNOFF PASS with the macros at the requirements' power (b010f5c); full-load standard-cell power 28.236 mW; ir 1.381%
release-1.2-a,22c895f,3,final,60796,64.7,0,5.8,0,pass,27385.1,54.55,1.0 in a clean clone of 22c895f with an empty build folder: make signoff SIGNOFF PASS (30 checks; record 18 of 18); GDS equal to release-1.0.1's (handoff-gds-check)
release-1.2-b,22c895f,3,final,60824,64.9,0,6.0,0,pass,27385.1,54.56,1.1 in the release clone of 22c895f after release-1.2-a's 1.0 (empty folder): make eco1 eco1-checks eco1-reports eco1-handoff eco1-pictures; GDS equal to release-1.1's (handoff-gds-check); signoff eco1 SIGNOFF PASS (31 checks; record 18 of 18)
release-1.2-1.0,794294d,3,final,60796,64.7,0,5.8,0,pass,27385.1,54.55,release run of 1.2: 1.0 in a clean clone of 794294d with an empty build folder: make signoff SIGNOFF PASS (30 checks; record 18 of 18); GDS equal to release-1.0.1's (handoff-gds-check)
release-1.2-1.1,794294d,3,final,60824,64.9,0,6.0,0,pass,27385.1,54.56,release run of 1.2: 1.1 in the same clone and folder after 1.0: make eco1 eco1-checks eco1-reports eco1-handoff eco1-pictures; GDS equal to release-1.1's (handoff-gds-check); signoff eco1 SIGNOFF PASS (31 checks; record 18 of 18)
release-1.2,794294d,3,final,60644,31.2,0,6.8,0,pass,27385.1,54.07,release run of 1.2 in the same clone and folder: make lp-cts lp-route lp then checks reports handoff; databases and GDS equal to lp-dev-7's; make lp-signoff SIGNOFF PASS (31 checks; record 19 of 19); --release SIGNOFF PASS (31 checks); --record SIGNOFF PASS (30 checks) and runs/signoff.csv unchanged
r13-dev-1-1.0,bec7dc3,3,final,60792,61.9,0,5.8,0,not run,27385.1,54.55,1.0 rebuilt in run r13-dev-1 from an empty build folder on a new machine: make final; flow's ECO figures (setup at SS; hold at FF); GDS differs from release-1.0.1's (5d36515a...); make eco1 then stopped in its edit (in_valid drives a hold buffer)
r13-dev-1,bec7dc3 / b846d76,3,final,60496,30.5,0,7.7,0,pass,27385.1,54.03,release 1.3 development build from an empty build folder: make r13-cts r13-global-route r13-route r13 then checks reports handoff; signoff --record SIGNOFF PASS (30 checks); --release and plain SIGNOFF PASS (31 checks; record 19 of 19); full-load standard-cell power 27.942 mW; ir 1.356%
release-1.3-1.0,7f98017,3,final,60799,61.5,0,5.8,0,not run,27385.1,54.55,release run of 1.3: 1.0 in a clean clone of 7f98017 with an empty build folder: make global-route route final; flow's ECO figures (setup at SS; hold at FF); GDS 0ce8fc16... equals neither release 1.0's nor r13-dev-1's 1.0 (5d36515a...)
release-1.3,7f98017,3,final,60496,30.5,0,7.7,0,pass,27385.1,54.03,release run of 1.3 in the same clone and folder: make r13-cts r13-route r13 then checks; make r13-signoff-release stopped for want of 1.0's idle power; make idle-power then make r13-signoff-release: routed database and GDS equal r13-dev-1's; --release SIGNOFF PASS (30 checks; record 19 of 19; lock N/A in the clone)
det-try,7f98017,3,final,60799,61.5,0,5.8,0,not run,27385.1,54.55,repeat of the release run's 1.0 from its tree database at 8 threads in a third clone: make cts global-route (2026-12-26) then route eco final (2026-12-27); repaired tree; global and detailed route; ECO database and GDS 0ce8fc16... byte-equal to release-1.3-1.0's; flow's ECO figures
r13-one-call,49fc286,3,final,60496,30.5,0,7.7,0,pass,27385.1,54.03,one call of make r13-signoff-release in a clean clone beside a copy of the release run's build folder without 1.0's idle power: no layout stage rerun; 1.0 and 1.3 idle power and hand-off views built; --release SIGNOFF PASS (30 checks; record 19 of 19; lock N/A in the clone); figures are release-1.3's
eco1-here,49fc286,3,final,60831,61.5,0,6.0,0,pass,27385.1,54.56,release 1.1 on this machine's 1.0 (the release run's): make eco1 then eco1-checks eco1-reports; signoff run signoff/ocmulgee_sdfec_eco1.toml (plain): 30 passed; rebuilt failed (no hand-off views: make eco1-handoff's GDS check compares with release 1.1's GDS; not run); record 18 of 18; GDS 15707139... differs from release 1.1's

run,commit,NLRP,stage,cells,setup_wns_ps,tns_ps,hold,overflow,drc,core_area_um2,utilization_pct,note
flow_n3,0088ab7+,3,4_place,59456,56.4,0,not run,0,not run,27597.0,53.11,exploratory; flow scripts taken while they were still being written
trial_n4,6ef911d,4,4_place,75399,91.5,0,not run,0,not run,31445.1,52.95,make test from a clean clone; the top Makefile's NLRP 4 default overrode the flow's NLRP 3
trial,ee384a2,3,4_place,59481,119.3,0,not run,0,not run,27597.0,53.12,make test from a clean clone

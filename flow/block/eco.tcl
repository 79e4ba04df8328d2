# ECO stage of ocmulgee_sdfec: extraction, repair margins, freed cells and
# routing layers of the stage that mends the routed database's last misses
# (flow README, ECO stage).

# Sign-off's extraction: the kit's rule file, and the resistance of one cut
# of each via layer in ohms, as the sign-off command sets them before
# extract_parasitics (its parasitics step; the cuts match the kit's
# setRC.tcl, 1.72e-2 kohm on V1 to V3 and so on; V0 and V9 carry no signal)
set eco_rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set eco_cut_ohms {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

# Corners of the set-up: setup is judged at SS (slow), hold at FF (fast)
set eco_corners {slow fast}
set eco_setup_corner slow
set eco_hold_corner fast

# Repair margins: 20% on slew and capacitance as in the clock stage, and
# 6 ps of hold on the extracted parasitics, which sign-off reads alike, for
# the clock document's target of at least +5 ps at FF; repair down to every
# violating endpoint
set eco_slew_margin 20
set eco_cap_margin 20
set eco_hold_margin 6
set eco_repair_tns 100

# The kit's delay cells, barred by the set-up, are free for hold
# repair alone, as in the clock and global-route stages
set eco_hold_cells {HB*_ASAP7_75t_L HB*_ASAP7_75t_R}

# The kit's registers, scan registers, clock gates and latches: barred from
# slew and setup repair, so that no cell on a clock net is resized (the
# global router would route its clock net again)
set eco_register_cells {DFF* SDF* ICG* DHL* DLL*}

# Detailed routing keeps the set-up's layers (signal_layers, clock_layers)
set eco_router_iterations 64

# ECO stage of ocmulgee_sdfec release 1.2: release 1.0's settings, and a
# clock leaf split ahead of the repairs (power plan, Clock network)
source [file join [file dirname [info script]] .. block eco.tcl]
source $::env(FLOW_LIB_DIR)/clock_balance.tcl
source $::env(FLOW_LIB_DIR)/clock_leaf_split.tcl

# Leaf buffers are sized at placement, where a leaf's wire is estimated as
# a tree on M5 over its sinks. Run lp-dev-5 routed clknet_leaf_51_bank_clk
# from its buffer west of u_bank3's macro round the macro's south end to
# seven of its registers east of it (about 100 um on M2 and M3): 116 ps of
# clock slew at TT against the specification's 60 ps, 124 ps at SS. Sinks
# over 60 ps at SS, where the slew is larger than at TT, go to a new leaf
# buffer fed like the nearest leaf of the same clock gate within 20 um.
set eco_clock_leaf_max_slew 60
set eco_clock_leaf_radius 20

proc eco_clock_leaves {block} {
  return [clock_leaf::split $block $::eco_clock_leaf_max_slew $::eco_clock_leaf_radius]
}

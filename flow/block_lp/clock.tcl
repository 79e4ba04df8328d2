# Clock tree of ocmulgee_sdfec release 1.2: release 1.0's clock settings
# (root clock gates at the clk pin, tree cells, long nets, macro clock pins,
# port registers, hold margins), with the changes of the power plan
# (power plan, Clock network).
source [file join [file dirname [info script]] .. block clock.tcl]

# Leaf buffers (power plan, Clock network): the tree is built as in
# release 1.0, with BUFx16f SLVT leaves, and the tree repair then gives each
# leaf buffer the smallest of these masters that keeps its registers' mean
# arrival under the built tree's latest and its slew at SS within 40 ps. At
# full load the 538 BUFx16f SLVT leaves of release 1.1 drew 8.3 mW, 5.2 mW
# of it inside the cells. With BUFx4f LVT as the builder's own leaf buffer,
# the tree on the first 1.2 placement came out with its latest leaf at
# 353 ps and a mean of 318 ps after balancing (trial lp-cts-1), against
# 330 and 299 ps with release 1.0's leaves on the same placement (trial
# lp-tree-v6): the builder's topology follows its leaf buffer. A slow leaf
# raises its registers' clock-pin energy little: the kit's SDFHx1 draws 2%
# more an edge at 40 ps of slew than at 20 ps.
set tree_leaf_sizes {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_SL}
set tree_leaf_max_slew 40
set tree_leaf_size_rounds 5

# Macro clock twins keep release 1.0's master, so that the macros stay
# clocked one stage ahead of their registers: that early clock is the hold
# fix of the register-to-macro paths (power plan, Hold)
set macro_clock_twin_master BUFx16f_ASAP7_75t_SL


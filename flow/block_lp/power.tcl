# Flavours of ocmulgee_sdfec release 1.2 (power plan, Flavours)
# LVT cells take their RVT twins where the slack allows: an RVT SDFHx1
# draws 6 to 7% less energy a clock edge than the LVT one (the kit's TT
# tables), and the 8,033 registers drew 11.5 mW inside the cells at full
# load in release 1.1. At SS its clock-to-output is 23 ps longer and its
# setup 11 ps longer; at FF its clock-to-output is 7 ps longer, which helps
# hold. Clock-network cells keep their flavour, so the tree's arrivals stay.
set flavour_from L
set flavour_to R
set flavour_functions {register logic repair port}
# Rounds from the most setup slack down, in ps at SS
set flavour_thresholds {300 220 170 140 115 95 80 68 58 50}
# Targets after the swap, on the ECO's extracted parasitics: 10 ps over the
# specification's +20 ps setup margin at SS for the difference to sign-off's
# timing, and the ECO's own hold margin at FF
set flavour_setup_target 30
set flavour_hold_target 6

# Setup first, ahead of the swap: cells on the worst setup path go a flavour
# faster, RVT to LVT to SLVT, a pass at a time, until setup at SS meets the
# target. The first routed 1.2 layout read +18.9 ps at SS before its ECO
# (run lp-dev-1): a configuration register of the ring core into the row
# engine's lanes over a 78-load net, launched late on a balanced leaf and
# captured early.
set flavour_speed_order {R L SL}
set flavour_speed_passes 30

# After the ECO stage the setup step runs again alone: its slew repair of
# the slower cells took the first complete 1.2 layout from +30.1 to
# +13.4 ps at SS (run lp-dev-4). There a cell with under 15 ps of hold slack
# at FF keeps its flavour, since hold repair is over by then.
set flavour_speed_hold_guard 15

# Clock trim after the swap, ahead of the ECO stage (clock_trim.tcl): the
# registers of clk spread from 254.9 to 320.1 ps at SS in run lp-dev-5
# (skew 65.2 ps against the specification's 60 ps; mean 279.3 ps), with the
# early leaves under the row engine's gate and the late ones in u_ctrl and
# the banks. On that layout a BUFx4f leaf came 11 ps earlier from LVT to
# SLVT and 9 ps later from LVT to RVT at SS. Leaves more than 30 ps over the
# mean go a flavour faster, more than 22 ps under it a flavour slower, for
# a spread of about 52 ps before the ECO stage's hold buffers. Sinks over
# the ECO stage's clock slew limit (60 ps at SS, flow/block_lp/eco.tcl) are
# not counted: the ECO stage gives them a leaf of their own.
set flavour_clock_trim {clk {R L SL} 22 30 3 60}

# ocmulgee_sdfec release 1.2: the flow's constraints in the flavour and ECO
# stages, with the stream inputs' hold budget 10 ps tighter.
# The input delays count from the register nearest the clock's mean arrival
# at every loaded corner. The flow's stages load the slow and fast corners,
# sign-off one corner a session over SS, TT and FF, so the two can pick
# different registers: in run lp-dev-5 the flow's reference (u_diag/
# chunk_data[100]_reg) was clocked 6.2 ps later at FF than sign-off's
# (u_diag/u_tpu/cand_e0[3]_reg), and the stream inputs' hold, +6.3 ps or more
# in the ECO stage, read +2.5 ps at sign-off against the specification's
# margin of +5 ps. The flow's own reference stays; the minimum input delay
# is set again from it, 10 ps earlier, so that hold repair leaves the
# inputs that much more slack.
source [file join [file dirname [info script]] ocmulgee_sdfec_flow.sdc]
set_input_delay {*}[at_mean_arrival clk] -min -10 [get_ports in_*]

# ocmulgee_sdfec release 1.2: the constraints of the second ECO round, those
# of the flavour and ECO stages with the same 10 ps of hold margin on the
# scan inputs that take the clk budget.
# In run lp-dev-6 sign-off read +4.96 ps of hold at FF from scan_in[1] into
# u_row/u_tpu/g_decoder[0].u_decoder/inverse_s3[4]_reg/SI, against the
# specification's +5 ps: the scan inputs count from the same reference
# register as the stream inputs (ocmulgee_sdfec_eco_lp.sdc says why the
# flow's and sign-off's can differ).
source [file join [file dirname [info script]] ocmulgee_sdfec_eco_lp.sdc]
foreach port [get_ports scan_in*] {
    if {![reaches_ring [get_fanout -from $port -endpoints_only -flat]]} {
        set_input_delay {*}[at_mean_arrival clk] -min -10 $port
    }
}

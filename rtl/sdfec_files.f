rtl/sdfec_gf_pkg.sv
rtl/sdfec_selection_pkg.sv
rtl/sdfec_regfile.sv
rtl/sdfec_inflight.sv
rtl/sdfec_lrp_sort.sv
rtl/sdfec_lrp_merge.sv
rtl/sdfec_lrp_select.sv
rtl/sdfec_syndrome.sv
rtl/sdfec_reliability.sv
rtl/sdfec_hard_decoder.sv
rtl/sdfec_test_pattern.sv
rtl/sdfec_candidate_list.sv
rtl/sdfec_membership.sv
rtl/sdfec_position_decode.sv
rtl/sdfec_first_competitor.sv
rtl/sdfec_extrinsic_lane.sv
rtl/sdfec_selection.sv
rtl/sdfec_engine.sv
rtl/sdfec_rotator.sv
rtl/sdfec_sync.sv
rtl/sdfec_reset_sync.sv
rtl/sdfec_clock_gate.sv
rtl/sdfec_input.sv
rtl/sdfec_sequencer.sv
rtl/sdfec_stream_ctrl.sv
rtl/sdfec_bank.sv
rtl/sdfec_diag_read.sv
rtl/sdfec_diag_write.sv
rtl/sdfec_output.sv
rtl/sdfec_ring.sv
rtl/sdfec_ring_core.sv
rtl/ocmulgee_sdfec.sv

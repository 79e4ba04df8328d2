{
  "top": "ocmulgee_sdfec",
  "files": [
    "rtl/sdfec_gf_pkg.sv",
    "rtl/sdfec_selection_pkg.sv",
    "rtl/sdfec_regfile.sv",
    "rtl/sdfec_inflight.sv",
    "rtl/sdfec_lrp_sort.sv",
    "rtl/sdfec_lrp_merge.sv",
    "rtl/sdfec_lrp_select.sv",
    "rtl/sdfec_syndrome.sv",
    "rtl/sdfec_reliability.sv",
    "rtl/sdfec_hard_decoder.sv",
    "rtl/sdfec_test_pattern.sv",
    "rtl/sdfec_candidate_list.sv",
    "rtl/sdfec_membership.sv",
    "rtl/sdfec_position_decode.sv",
    "rtl/sdfec_first_competitor.sv",
    "rtl/sdfec_extrinsic_lane.sv",
    "rtl/sdfec_selection.sv",
    "rtl/sdfec_engine.sv",
    "rtl/sdfec_rotator.sv",
    "rtl/sdfec_sync.sv",
    "rtl/sdfec_reset_sync.sv",
    "rtl/sdfec_clock_gate.sv",
    "rtl/sdfec_input.sv",
    "rtl/sdfec_sequencer.sv",
    "rtl/sdfec_stream_ctrl.sv",
    "rtl/sdfec_bank.sv",
    "rtl/sdfec_diag_read.sv",
    "rtl/sdfec_diag_write.sv",
    "rtl/sdfec_output.sv",
    "rtl/sdfec_ring.sv",
    "rtl/sdfec_ring_core.sv",
    "rtl/ocmulgee_sdfec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ocmulgee_sdfec_tb",
    "files": [
      "tb/sdfec_bench_pkg.sv",
      "tb/sdfec_ring_host.sv",
      "tb/sdfec_output_checker.sv",
      "tb/sdfec_stim_driver.sv",
      "tb/ocmulgee_sdfec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=stream_end",
      "+test=restart",
      "+test=malformed",
      "+test=ring",
      "+test=saturation",
      "+test=park",
      "+test=reset",
      "+test=decode",
      "+test=reset +seed=2"
    ]
  },
  "spec": "spec/ocmulgee_sdfec.rst",
  "model": "model/sdfec/stage.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "flow/constraints/ocmulgee_sdfec_func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

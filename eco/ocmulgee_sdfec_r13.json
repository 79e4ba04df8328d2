{
  "top": "ocmulgee_sdfec",
  "files": [
    "build/r13/src/rtl/sdfec_gf_pkg.sv",
    "build/r13/src/rtl/sdfec_selection_pkg.sv",
    "build/r13/src/rtl/sdfec_regfile.sv",
    "build/r13/src/rtl/sdfec_inflight.sv",
    "build/r13/src/rtl/sdfec_lrp_sort.sv",
    "build/r13/src/rtl/sdfec_lrp_merge.sv",
    "build/r13/src/rtl/sdfec_lrp_select.sv",
    "build/r13/src/rtl/sdfec_syndrome.sv",
    "build/r13/src/rtl/sdfec_reliability.sv",
    "build/r13/src/rtl/sdfec_hard_decoder.sv",
    "build/r13/src/rtl/sdfec_test_pattern.sv",
    "build/r13/src/rtl/sdfec_candidate_list.sv",
    "build/r13/src/rtl/sdfec_membership.sv",
    "build/r13/src/rtl/sdfec_position_decode.sv",
    "build/r13/src/rtl/sdfec_first_competitor.sv",
    "build/r13/src/rtl/sdfec_extrinsic_lane.sv",
    "build/r13/src/rtl/sdfec_selection.sv",
    "build/r13/src/rtl/sdfec_engine.sv",
    "build/r13/src/rtl/sdfec_rotator.sv",
    "build/r13/src/rtl/sdfec_sync.sv",
    "build/r13/src/rtl/sdfec_reset_sync.sv",
    "build/r13/src/rtl/sdfec_clock_gate.sv",
    "build/r13/src/rtl/sdfec_input.sv",
    "build/r13/src/rtl/sdfec_sequencer.sv",
    "build/r13/src/rtl/sdfec_stream_ctrl.sv",
    "build/r13/src/rtl/sdfec_bank.sv",
    "build/r13/src/rtl/sdfec_diag_read.sv",
    "build/r13/src/rtl/sdfec_diag_write.sv",
    "build/r13/src/rtl/sdfec_output.sv",
    "build/r13/src/rtl/sdfec_ring.sv",
    "build/r13/src/rtl/sdfec_ring_core.sv",
    "build/r13/src/rtl/ocmulgee_sdfec.sv"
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
      "build/r13/src/tb/sdfec_bench_pkg.sv",
      "build/r13/src/tb/sdfec_ring_host.sv",
      "build/r13/src/tb/sdfec_output_checker.sv",
      "build/r13/src/tb/sdfec_stim_driver.sv",
      "build/r13/src/tb/ocmulgee_sdfec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/v1_3"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=tests/cases/v1_3",
      "+test=gaps +cases=tests/cases/v1_3",
      "+test=stream_end +cases=tests/cases/v1_3",
      "+test=restart +cases=tests/cases/v1_3",
      "+test=malformed +cases=tests/cases/v1_3",
      "+test=ring +cases=tests/cases/v1_3",
      "+test=saturation +cases=tests/cases/v1_3",
      "+test=park +cases=tests/cases/v1_3",
      "+test=reset +cases=tests/cases/v1_3",
      "+test=decode +cases=tests/cases/v1_3",
      "+test=reset +seed=2 +cases=tests/cases/v1_3",
      "+test=keep_whole +cases=tests/cases/v1_3"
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

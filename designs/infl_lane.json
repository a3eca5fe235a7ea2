{
  "top": "infl_lane",
  "files": [
    "rtl/infl_pkg.sv",
    "rtl/common/infl_clock_gate.sv",
    "rtl/common/infl_sram_2048x64.sv",
    "rtl/common/infl_sram_512x16.sv",
    "rtl/lane/infl_bit_reader.sv",
    "rtl/lane/infl_decode_loop.sv",
    "rtl/lane/infl_decoder.sv",
    "rtl/lane/infl_lane.sv",
    "rtl/lane/infl_lane_capture.sv",
    "rtl/lane/infl_lane_control.sv",
    "rtl/lane/infl_lane_copy.sv",
    "rtl/lane/infl_lane_crc32.sv",
    "rtl/lane/infl_lane_drain.sv",
    "rtl/lane/infl_lane_fifo.sv",
    "rtl/lane/infl_lane_input_reader.sv",
    "rtl/lane/infl_lane_store.sv",
    "rtl/lane/infl_table_build.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 11.76,
      "target_ns": 11.76
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "infl_tb",
    "files": [
      "rtl/common/infl_sync.sv",
      "rtl/top/infl.sv",
      "rtl/top/infl_block_test.sv",
      "rtl/top/infl_crc_combiner.sv",
      "rtl/top/infl_dispatcher.sv",
      "rtl/top/infl_ingress.sv",
      "rtl/top/infl_merger.sv",
      "rtl/top/infl_reg_core.sv",
      "rtl/top/infl_reg_port.sv",
      "rtl/top/infl_reset.sv",
      "rtl/top/infl_resolve_engine.sv",
      "rtl/top/infl_resolver.sv",
      "rtl/top/infl_scanner.sv",
      "tb/infl_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=large,halt_abandon,continuation_confirm",
      "+test=blocks,code_length_stall,trailing_garbage,distance_codes",
      "+test=false_candidates,false_headers_five,confirm_abandon,confirm_abandon_wrap,distance_before_member,resume_first_literal",
      "+test=errors,header_drop,large_error,stream_after_failure,false_header_in_failure,header_at_error,distance_error_header",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+7",
      "+test=registers,status_end,reg_held,stop_after_start",
      "+test=stored_long,keep_partial,stream_end_member,block_end_cut,trailer_candidate,block_start_slow",
      "+test=resolve_short,stop_in_successor,drop_at_cut"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/infl_model.py",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/infl_lane/config.mk",
    "sdc": [
      "constraints/infl_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

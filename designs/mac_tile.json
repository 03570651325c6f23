{
  "top": "mac_tile",
  "files": [
    "rtl/mac_pkg.sv",
    "rtl/mac_clock_gate.sv",
    "rtl/mac_prefix_adder.sv",
    "rtl/mac_pe.sv",
    "rtl/mac_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": null,
  "bench": {
    "top": "mac_engine_tb",
    "files": [
      "rtl/mac_synchronizer.sv",
      "rtl/mac_reset_synchronizer.sv",
      "rtl/mac_apb_bridge.sv",
      "rtl/mac_tie_cell.sv",
      "rtl/mac_register_file.sv",
      "rtl/mac_operand_input.sv",
      "rtl/mac_skew_line.sv",
      "rtl/mac_control_line.sv",
      "rtl/mac_train_injection.sv",
      "rtl/mac_stream_scheduler.sv",
      "rtl/mac_drain_capture.sv",
      "rtl/mac_sram.sv",
      "rtl/mac_result_buffer.sv",
      "rtl/mac_comparator.sv",
      "rtl/mac_check_scheduler.sv",
      "rtl/mac_result_output.sv",
      "rtl/mac_engine.sv",
      "sim/fakeram7_64x256.sv",
      "tb/mac_engine_tb_pkg.sv",
      "tb/mac_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/model_vectors.hex"
    ],
    "seconds": 40,
    "instance": "dut.u_tile_3_3",
    "plusargs": [
      "+test=workload",
      "+test=depths",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=backpressure",
      "+test=retry_fault",
      "+test=inject",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=both_resets",
      "+test=model_vectors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mac_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/mac_tile/setup.tcl",
    "sdc": [
      "constraints/mac_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

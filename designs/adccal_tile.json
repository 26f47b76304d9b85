{
  "top": "adccal_tile",
  "files": [
    "rtl/adccal_pkg.sv",
    "rtl/adccal_clock_gate.sv",
    "rtl/adccal_tile_accumulator.sv",
    "rtl/adccal_tile_slice.sv",
    "rtl/adccal_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    }
  ],
  "reset": null,
  "bench": {
    "top": "adccal_tb",
    "files": [
      "rtl/adccal_pkg.sv",
      "rtl/adccal_sync.sv",
      "rtl/adccal_sram_256x64.sv",
      "rtl/adccal_sram_256x128.sv",
      "rtl/adccal_feeder.sv",
      "rtl/adccal_pass.sv",
      "rtl/adccal_drain.sv",
      "rtl/adccal_result_bank.sv",
      "rtl/adccal_capture.sv",
      "rtl/adccal_code_file.sv",
      "rtl/adccal_lms.sv",
      "rtl/adccal_regs.sv",
      "rtl/adccal_axi.sv",
      "rtl/adccal.sv",
      "model/fakeram_256x64.sv",
      "model/fakeram_256x128.sv",
      "model/adccal_model.sv",
      "tb/adccal_traffic.sv",
      "tb/adccal_pins.sv",
      "tb/adccal_bench.sv",
      "tb/adccal_axi_checker.sv",
      "tb/adccal_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/adc_mismatch.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=enable",
      "+test=config",
      "+test=collide",
      "+test=torn",
      "+test=capture",
      "+test=saturate",
      "+test=close",
      "+test=meet"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/adccal_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/adccal_tile/setup.tcl",
    "sdc": [
      "constraints/adccal_tile.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
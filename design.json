{
  "top": "saentis_adb",
  "files": [
    "rtl/adb_async_fifo.sv",
    "rtl/adb_bilinear_lane.sv",
    "rtl/adb_clock_gate.sv",
    "rtl/adb_coord_gen.sv",
    "rtl/adb_corner_divider.sv",
    "rtl/adb_corner_row.sv",
    "rtl/adb_fetch_arbiter.sv",
    "rtl/adb_fetch_request.sv",
    "rtl/adb_frame_control.sv",
    "rtl/adb_glare_box.sv",
    "rtl/adb_glare_mask.sv",
    "rtl/adb_host_port.sv",
    "rtl/adb_ingress_control.sv",
    "rtl/adb_output_stage.sv",
    "rtl/adb_packet_decoder.sv",
    "rtl/adb_pair_stepper.sv",
    "rtl/adb_pixel_pipe.sv",
    "rtl/adb_read_return.sv",
    "rtl/adb_register_file.sv",
    "rtl/adb_reset_sync.sv",
    "rtl/adb_response_control.sv",
    "rtl/adb_sram_bank.sv",
    "rtl/adb_sync.sv",
    "rtl/adb_tile_setup.sv",
    "rtl/saentis_adb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "fabric_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "adb_tb",
    "files": [
      "model/adb_model_pkg.sv",
      "tb/adb_tb_pkg.sv",
      "tb/adb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=nominal",
      "+test=stress",
      "+test=host_write",
      "+test=core_reset,core_reset_stopped",
      "+test=reset_phases",
      "+test=commit",
      "+test=read_back",
      "+test=errors",
      "+test=fabric_reset",
      "+test=frames",
      "+test=test_mode,stopped_clock_reset"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/adb_model_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_band_pixels_per_clock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

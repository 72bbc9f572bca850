{
  "top": "saentis_adb",
  "files": [
    "build/eco2/rtl/adb_async_fifo.sv",
    "build/eco2/rtl/adb_bilinear_lane.sv",
    "build/eco2/rtl/adb_clock_gate.sv",
    "build/eco2/rtl/adb_coord_gen.sv",
    "build/eco2/rtl/adb_corner_divider.sv",
    "build/eco2/rtl/adb_corner_row.sv",
    "build/eco2/rtl/adb_fetch_arbiter.sv",
    "build/eco2/rtl/adb_fetch_request.sv",
    "build/eco2/rtl/adb_frame_control.sv",
    "build/eco2/rtl/adb_glare_box.sv",
    "build/eco2/rtl/adb_glare_mask.sv",
    "build/eco2/rtl/adb_host_port.sv",
    "build/eco2/rtl/adb_ingress_control.sv",
    "build/eco2/rtl/adb_output_stage.sv",
    "build/eco2/rtl/adb_packet_decoder.sv",
    "build/eco2/rtl/adb_pair_stepper.sv",
    "build/eco2/rtl/adb_pixel_pipe.sv",
    "build/eco2/rtl/adb_read_return.sv",
    "build/eco2/rtl/adb_register_file.sv",
    "build/eco2/rtl/adb_reset_sync.sv",
    "build/eco2/rtl/adb_response_control.sv",
    "build/eco2/rtl/adb_sram_bank.sv",
    "build/eco2/rtl/adb_sync.sv",
    "build/eco2/rtl/adb_tile_setup.sv",
    "build/eco2/rtl/saentis_adb.sv"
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
      "build/eco2/model/adb_model_pkg.sv",
      "build/eco2/tb/adb_tb_pkg.sv",
      "build/eco2/tb/adb_tb.sv"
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
  "model": "build/eco2/model/adb_model_pkg.sv",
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

kind = "block"
kit = "sky130hd"
cells = 37000

[limits]
ir_drop_pct = 2

[timing]
max_delay_ns = 12.5

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "rsp_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "pix_ready"
modes = ["func"]
input_ns = [0.0, 5.6]

[[timing.port]]
name = "frame_sync"
modes = ["func"]
input_ns = [0.0, 5.6]

[[timing.port]]
name = "pix_*"
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0 }

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[[goal]]
figure = "macro_area_um2"
min = 2276000

[[goal]]
figure = "bench_band_pixels_per_clock"
min = 1.6

[[goal]]
figure = "die_area_um2"
min = 6037000
max = 6160000

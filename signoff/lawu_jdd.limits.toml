kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram_256x64 = 2.5, fakeregfile_64x64 = 2.5, fakeram_256x128 = 2.5, fakeram7_64x256 = 2.5 }

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["s_axi_aclk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.060, 0.060]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["s_axi_aclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.060, 0.060]

[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["hd_*", "so_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_bits_per_cycle"
min = 2.0

[[goal]]
figure = "die_area_um2"
max = 55700

[[goal]]
figure = "die_aspect"
value = "die_height_um / die_width_um"
min = 1.595
max = 1.605

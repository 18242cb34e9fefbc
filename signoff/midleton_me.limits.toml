kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 2.5, fakeram_256x64 = 1.5 }
corner = "SS"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.937
uncertainty_ns = [0.008, 0.0282]

[[timing.clock]]
name = "vid_clk"
modes = ["func"]
period_ns = 3.749
uncertainty_ns = [0.008, 0.1125]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = "cur_rd_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "ref_rd_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "vec_in_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "plane_wr_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "vec_out_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "luma_*"
modes = ["func"]
input_ns = [0.0, 1.5]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.1]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_cycles_per_block"
max = 128

[[goal]]
figure = "die_area_um2"
max = 53789

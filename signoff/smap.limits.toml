# Burdock-SMAP top level
kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 1.2
macro_mw.fakeram7_64x256 = 2.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "fec_*"
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.423]

[[timing.port]]
name = "frame_start"
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "sym_*"
modes = ["func"]
output_ns = [0.0, 0.376]

[[timing.port]]
name = ["cfg_req", "cfg_we", "cfg_addr*", "cfg_wdata*", "cfg_ack", "cfg_rdata*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["clk", "cfg_clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[goal]]
figure = "bench_peak_gbaud"
min = 59.5
max = 76.5

[[goal]]
figure = "sustained_fraction"
value = "bench_gbaud / bench_peak_gbaud"
min = 0.99

# Outline fixed at RTL freeze: 635.040 um x 105.840 um (6:1), from the routed tile row at 58% utilization
[[goal]]
figure = "die_area_um2"
max = 67213

kind = "block"
kit = "asap7"
cells = 118000                 # ceiling: twice the corrected own 59,000

[limits]
ir_drop_pct = 2.0              # top share of the 2.5% static drop

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]                        # SRAM power for the drop
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram_256x128 = 3.5

[[timing.clock]]
name = ["core"]
modes = ["func"]
period_ns = 0.914286           # 1.09375 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["lane*"]
modes = ["func"]
period_ns = 1.279872           # 781.25 MHz at +100 ppm
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = ["cfg"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = ["scan*"]                # one scan clock, or one a clock port
modes = ["shift"]
period_ns = 10.0               # shift only
uncertainty_ns = [0.008, 0.1]

[[timing.port]]
name = ["clk_*"]
modes = ["func", "shift"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = ["lane*"]
modes = ["func"]
input_ns = [0.05, 0.512]

[[timing.port]]
name = ["egress_tready"]
modes = ["func"]
input_ns = [0.0, 0.457]

[[timing.port]]
name = ["egress_*"]
modes = ["func"]
output_ns = [0.0, 0.411]

[[timing.port]]
name = ["status*"]
modes = ["func"]
output_ns = [0.0, 0.457]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["fwd_*"]
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 5.0

[[goal]]                       # FIGURE sustained_gbps of the workload run
figure = "bench_sustained_gbps"
min = 400.0

[[goal]]                       # outline 416.88 x 208.44 um, fixed at RTL freeze
figure = "die_area_um2"
max = 86900.0

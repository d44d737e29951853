kind = "block"
kit = "asap7"
cells = 16800                  # ceiling: twice the corrected 8,400 (elastic buffer depth 24)

[limits]
ir_drop_pct = 0.5              # plane share of the 2.5% static drop

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[timing]
max_delay_ns = 0.64            # Gray bus delay under 640 ps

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
name = ["scan*"]                # one scan clock, or one a clock port
modes = ["shift"]
period_ns = 10.0               # shift only
uncertainty_ns = [0.008, 0.1]

[[goal]]                       # outline 57.024 x 82.080 um, fixed at RTL freeze
figure = "die_area_um2"
max = 4685.0

kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "lite_clk"
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[power]
# the SRAM powers at full rate, scaled with the clock from 1.0625 to 1.2 GHz
macro_mw.fakeram7_64x28 = 1.13

# the outline of the 1.0625 GHz grade, so that this grade is a drop-in replacement
[[goal]]
figure = "die_area_um2"
max = 3150

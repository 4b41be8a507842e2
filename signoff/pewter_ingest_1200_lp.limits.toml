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

# power on the workload at TT, fixed SRAM allowance included: release 2.0's 12.45 mW less the goals below
[[goal]]
figure = "power_mw"
max = 7.9

# the two frame-sum SRAMs: release 2.0's 8.99 mW less 90% of the 4.36 mW that their clocks take while deselected
[[goal]]
figure = "macro_power_mw"
max = 5.1

# registers: release 2.0's 2.20 mW less about 40% of the 1.67 mW of free-running groups whose data stands still
[[goal]]
figure = "sequential_power_mw"
max = 1.5

kind = "block"
kit = "asap7"
cells = 40000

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
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[power]
# the SRAM powers at full rate, scaled with the clock from 1.0625 to 1.2 GHz
macro_mw.fakeram7_256x32 = 3.39

# the outline of the 1.0625 GHz grade, so that this grade is a drop-in replacement
[[goal]]
figure = "die_area_um2"
max = 8200

# power on the workload at TT, fixed SRAM allowance included: release 2.0's 19.75 mW less the goals below
[[goal]]
figure = "power_mw"
max = 15.8

# the two band SRAMs: release 2.0's 13.52 mW less 95% of the 3.86 mW that their clocks take while deselected
[[goal]]
figure = "macro_power_mw"
max = 9.9

# registers: release 2.0's 3.02 mW less half of the 0.65 mW of free-running groups whose data stands still
[[goal]]
figure = "sequential_power_mw"
max = 2.7

kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.833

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

[[timing.port]]
name = "ev_*"
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 0.850]
output_ns = [0.0, 0.850]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[power]
# the SRAM powers at full rate, scaled with the clock from 1.0625 to 1.2 GHz
macro_mw.fakeram_256x64 = 5.65

[[goal]]
figure = "bench_frame_cycles"
max = 2200

[[goal]]
figure = "bench_max_frame_cycles"
max = 2200

# the outline of the 1.0625 GHz grade, so that this grade is a drop-in replacement
[[goal]]
figure = "die_area_um2"
max = 65500

# power on the workload at TT, the partitions' own runs and the fixed SRAM allowance included: release 2.0's
# 247.4 mW less 95% of the 33.1 mW that the ring's clocks take while deselected and the partitions' goals
[[goal]]
figure = "power_mw"
max = 196

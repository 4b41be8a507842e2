include = ["signoff/pewter_ttc_1200_lp.limits.toml", "signoff/pewter_ttc.power.toml"]
design = "design_1200_lp.json"

# Release 2.1, the 1.2 GHz grade with its power recovered: release 2.0's RTL with the power patches, laid out
# anew at every level in release 2.0's outlines, pins and floorplans. The bumps are release 1.1's.
[files]
synth = "build/1200_lp/pewter_ttc/1_synth.v"
def = "build/1200_lp/pewter_ttc/final/final.def"
gds = "build/1200_lp/pewter_ttc/final/pewter_ttc.gds"

# the neighbours' virtual clocks, which carry the engine's uncertainty
[[timing.clock]]
name = "neighbour_*"
modes = ["func"]
uncertainty_ns = [0.008, 0.028]

# the tester's virtual clock in shift mode
[[timing.clock]]
name = "tester_*"
modes = ["shift"]
uncertainty_ns = [0.008, 0.028]

[[mode]]
name = "func"
sdc = ["constraints/1200/pewter_ttc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1200/pewter_ttc.shift.sdc"]

# port budgets beside the specification's: the lite clock phase and the idle scan pins in
# functional mode, and every port in shift mode
[[timing.port]]
name = "lite_phase"
modes = ["func"]
input_ns = [0.0, 0.376]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# the phase register sits beside the clock pin and is clocked ahead of the mean arrival, so that
# lite_clk, which it drives, stays within its own insertion limit
[[timing.offset]]
name = ["u_lite_phase.phase_q*"]
reason = "lite_clk source register, placed at the clock pin behind the root delay; lite_phase's budget counts from the chip divider's edge at the neighbours' latency"

# SRAMs, at this level and inside the partitions
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

# hardened partitions
[[macro]]
name = "pewter_lane"
lef = "build/1200_lp/pewter_lane/final/pewter_lane.lef"
gds = "build/1200_lp/pewter_lane/final/pewter_lane.gds"
lib = { slow = "build/1200_lp/pewter_lane/final/pewter_lane_ss.lib", typical = "build/1200_lp/pewter_lane/final/pewter_lane_tt.lib", fast = "build/1200_lp/pewter_lane/final/pewter_lane_ff.lib" }
report = "build/signoff/pewter_lane_1200_lp/report.json"

[[macro]]
name = "pewter_ingest"
lef = "build/1200_lp/pewter_ingest/final/pewter_ingest.lef"
gds = "build/1200_lp/pewter_ingest/final/pewter_ingest.gds"
lib = { slow = "build/1200_lp/pewter_ingest/final/pewter_ingest_ss.lib", typical = "build/1200_lp/pewter_ingest/final/pewter_ingest_tt.lib", fast = "build/1200_lp/pewter_ingest/final/pewter_ingest_ff.lib" }
report = "build/signoff/pewter_ingest_1200_lp/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after the first global placement"

# resets
[[crossing]]
scheme = "other"
from = ["core_rst_n", "lite_rst_n"]
modes = ["shift"]
reason = "scan_mode holds both synchronizers' outputs inactive, so in shift mode the pins reach only the first stages"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "lite_rst_n"]
modes = ["func"]
reason = "asynchronous pins, each synchronized by two flops on its own clock"

# faults of this design that the project's own tests must catch; release 2.1's copy of the sources is made
# again from the faulty RTL, and the ring's latency run reads that copy (GRADE=1200_lp), whichever make the
# sign-off run is started from. The result stage's fault is a grade patch of its own, because the grade's
# result stage patch replaces the output register that release 1.1's fault alters.
[[fault]]
name = "ring_bank_extra_stage_latency"
build = "make power-1200-sources"
patch = "tests/faults/ring_bank_extra_stage.patch"
command = "make GRADE=1200_lp ring-latency"
says = "latency differs between banks"

[[fault]]
name = "ring_bank_extra_stage_bench"
build = "make power-1200-sources"
patch = "tests/faults/ring_bank_extra_stage.patch"
fails = "bench"

[[fault]]
name = "ingest_early_admit"
build = "make power-1200-sources"
patch = "tests/faults/ingest_early_admit.patch"
fails = "bench"

[[fault]]
name = "result_output_unreset"
build = "make power-1200-sources"
patch = "tests/faults/result_output_unreset_1200.patch"
fails = "bench"

# faults of release 2.1's clock gates: the lockstep bench against release 2.0 must see a gated register that
# loads a cycle late, and the wrappers' own check a frame-sum memory selected with its gate closed
[[fault]]
name = "lane_lag_gate_late"
build = "make power-1200-sources"
patch = "tests/faults/lag_gate_late.patch"
command = "make lockstep"
says = "LOCKSTEP MISMATCH"

[[fault]]
name = "sum_gate_without_readout"
build = "make power-1200-sources"
patch = "tests/faults/sum_gate_without_readout.patch"
fails = "bench"

# release 2.1 drops into release 2.0's slot
[frozen]
start = "build/1200/pewter_ttc/final/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

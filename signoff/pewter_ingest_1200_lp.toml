include = "signoff/pewter_ingest_1200_lp.limits.toml"
design = "designs/pewter_ingest_1200_lp.json"

# lite_clk is the core clock halved at the top and rises with a core edge
related_clocks = [["core_clk", "lite_clk"]]

[files]
synth = "build/1200_lp/pewter_ingest/1_synth.v"
def = "build/1200_lp/pewter_ingest/final/final.def"
gds = "build/1200_lp/pewter_ingest/final/pewter_ingest.gds"

# the neighbours' virtual clocks, which carry the engine's uncertainty
[[timing.clock]]
name = "neighbour_*"
modes = ["func"]
uncertainty_ns = [0.008, 0.028]

[[mode]]
name = "func"
sdc = ["constraints/1200/pewter_ingest.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1200/pewter_ingest.shift.sdc"]

# port budgets: the engine's event and register budgets plus the top's port buffer and wire;
# every other port is registered inside the ingest, and the top gets 553 ps of each core cycle
[[timing.port]]
name = "ev_*"
modes = ["func"]
input_ns = [0.0, 0.456]
output_ns = [0.0, 0.456]

[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 0.930]
output_ns = [0.0, 0.930]

[[timing.port]]
name = "lite_rst_n"
modes = ["func"]
input_ns = [0.0, 1.386]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.553]
output_ns = [0.0, 0.553]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

# simulated by the top bench, in which this level stands
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# simulated by the top bench, in which this level stands
[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

# the scan chain crosses from the lite_clk flops to the core_clk flops through a lockup latch
[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "lockup latch between the lite_clk and core_clk parts of the scan chain, so that shift holds across the clock skew"

# registers are 32-bit words, so the byte-address bits below them are not decoded
[[allow]]
what = "unread_input"
names = ["csr_araddr[0]", "csr_araddr[1]", "csr_awaddr[0]", "csr_awaddr[1]"]
reason = "every register is a 32-bit word, so address bits [1:0] select nothing"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chain is stitched by location after the first global placement"

# the job bus between jobs, which the lanes read only on a beat
[[extra_bench]]
top = "ingest_job_tb"
files = ["tests/ingest/ingest_job_tb.sv"]
plusargs = ["+seed=1"]

# release 2.1 drops into release 2.0's slot
[frozen]
start = "build/1200/pewter_ingest/final/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

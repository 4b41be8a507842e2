# core clock
create_clock -name core_clk -period 833 [get_ports core_clk]

# lite clock: lite_phase registered on the core clock, so it has half the frequency and rises with a core edge.
# It is created on the buffer behind the phase register, because the tree builder fails on a clock created on a register output.
create_generated_clock -name lite_clk -source [get_ports core_clk] -divide_by 2 [get_pins u_lite_phase.u_buffer/Y]

set_clock_uncertainty -setup 28 [get_clocks {core_clk lite_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk lite_clk}]

# functional mode: the test multiplexer passes lite_clk, the reset synchronizers are in use,
# and clock gates and scan flops never see the shift enable
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the ring SRAMs have a typical view only, so their delays and their setup and hold
# times carry 10% (a 50 ps hold becomes 55 ps)
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets against the mean clock arrival at the engine's registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set lite [at_mean_arrival lite_clk]

# neighbours' clock
# The detector, the DMA and the AXI4-Lite master are clocked at the insertion-delay cap, after the engine's
# registers. Where one corner is timed, as in sign-off and the flat run, they get virtual clocks of their own
# at the cap; the layout flow's sessions of several corners count from the mean arrival with their lead. Before
# the tree, the mean is the one that the root delay plans for.
source [file join [file dirname [info script]] neighbours.tcl]
set core_leads [neighbour_leads core_clk 0.0 535.0]
set lite_leads [neighbour_leads lite_clk 0.0 535.0]

# events, from the adjacent detector
neighbour_input $core 376 $core_leads [get_ports {ev_tdata* ev_tkeep* ev_tlast ev_tvalid}]
neighbour_output $core 376 $core_leads [get_ports ev_tready]

# results, to the DMA across the die
neighbour_output $core 470 $core_leads [get_ports {res_tdata* res_tlast res_tvalid}]
neighbour_input $core 470 $core_leads [get_ports res_tready]

# registers, from the AXI4-Lite master on the lite clock
set csr_inputs [get_ports {csr_awaddr* csr_awvalid csr_wdata* csr_wstrb* csr_wvalid csr_bready csr_araddr* csr_arvalid csr_rready}]
set csr_outputs [get_ports {csr_awready csr_wready csr_bresp* csr_bvalid csr_arready csr_rdata* csr_rresp* csr_rvalid}]
neighbour_input $lite 850 $lite_leads $csr_inputs
neighbour_output $lite 850 $lite_leads $csr_outputs

# lite clock phase, from the chip's divider, which is clocked like the neighbours. At 833 ps the divider's
# late edge and 376 ps outside leave the phase register too little, so its clock is delayed behind the tree
# (flow/1200/route.tcl).
neighbour_input $core 376 $core_leads [get_ports lite_phase]

# scan chains, idle in functional mode
# the tester holds scan_in and ignores scan_out outside shift, so only a small outside delay is budgeted;
# the chains of the east lanes cross the die to the west edge and are timed at speed in shift mode
set_input_delay {*}$core -max 100 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 100 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# resets are asynchronous at the pins and go straight to their synchronizers' first stage:
# the pin wire is bounded to one core cycle, and hold does not apply
set_max_delay 833 -ignore_clock_latency -from [get_ports {core_rst_n lite_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n lite_rst_n}]

# Without an arrival at the pins the bound above has no start, and the first stages' inputs would stay
# unconstrained, so each reset gets a zero input delay on the clock that synchronizes it.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock lite_clk [get_ports lite_rst_n]

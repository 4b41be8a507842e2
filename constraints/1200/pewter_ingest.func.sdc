# core clock
create_clock -name core_clk -period 833 [get_ports core_clk]

# lite clock, half the core clock and rising with it, so the two are timed as synchronous
create_clock -name lite_clk -period 1666 [get_ports lite_clk]

set_clock_uncertainty -setup 28 [get_clocks {core_clk lite_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk lite_clk}]

# lite_clk reaches the ingest's pin behind the phase register, whose clock the grade delays, later than
# core_clk: by 159.7 ps at SS and 78.8 ps at FF in run grade-7 (TT scaled from SS). The ingest's own repair
# then sees the 137 status and counter bits that pass from core_clk to the lite_clk read registers as the flat
# engine times them.
source [file join [file dirname [info script]] neighbours.tcl]
clock_pin_offset lite_clk {slow 160 typical 116 fast 79}

# functional mode: clock gates and scan flops never see the shift enable
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the region sum SRAMs have a typical view only, so their delays and their setup and hold
# times carry 10% (a 50 ps hold becomes 55 ps)
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x28]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x28]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram7_64x28]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_64x28]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets against the mean clock arrival at the ingest's registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set lite [at_mean_arrival lite_clk]

# neighbours' lead
# The events and registers come from the engine's west pins beside the ingest, whose neighbours are clocked
# at the insertion-delay cap. The lead is that latency less the top's planned clock arrival at this level's
# pins (380 ps at SS) and less the mean arrival at its registers, measured in every session and corner.
set core_leads [neighbour_leads core_clk 380.0 154.0]
set lite_leads [neighbour_leads lite_clk 380.0 154.0]

# events, at the engine's budget of 376 ps plus 80 ps for the top's port buffer and wire
neighbour_input $core 456 $core_leads [get_ports {ev_tdata* ev_tkeep* ev_tlast ev_tvalid}]
neighbour_output $core 456 $core_leads [get_ports ev_tready]

# registers, at the engine's budget of 850 ps plus 80 ps
set csr_inputs [get_ports {csr_awaddr* csr_awvalid csr_wdata* csr_wstrb* csr_wvalid csr_bready csr_araddr* csr_arvalid csr_rready}]
set csr_outputs [get_ports {csr_awready csr_wready csr_bresp* csr_bvalid csr_arready csr_rdata* csr_rresp* csr_rvalid}]
neighbour_input $lite 930 $lite_leads $csr_inputs
neighbour_output $lite 930 $lite_leads $csr_outputs

# every other port meets a top register or another partition; it is registered inside
# the ingest, which keeps 280 ps for the pin wire, setup or clock-to-output and uncertainty
set outside 553

# results, to the top's result stage
set_output_delay {*}$core -max $outside [get_ports {res_tdata* res_tlast res_tvalid}]
set_output_delay {*}$core -min 0 [get_ports {res_tdata* res_tlast res_tvalid}]
set_input_delay {*}$core -max $outside [get_ports res_tready]
set_input_delay {*}$core -min 0 [get_ports res_tready]

# ring write port
set_output_delay {*}$core -max $outside [get_ports {ring_wr_valid ring_wr_addr* ring_wr_data*}]
set_output_delay {*}$core -min 0 [get_ports {ring_wr_valid ring_wr_addr* ring_wr_data*}]

# jobs
set_output_delay {*}$core -max $outside [get_ports {job_valid job_lag* job_base* job_count* job_present}]
set_output_delay {*}$core -min 0 [get_ports {job_valid job_lag* job_base* job_count* job_present}]
set_input_delay {*}$core -max $outside [get_ports job_busy*]
set_input_delay {*}$core -min 0 [get_ports job_busy*]

# band readout
set_output_delay {*}$core -max $outside [get_ports {band_rd_valid band_rd_index*}]
set_output_delay {*}$core -min 0 [get_ports {band_rd_valid band_rd_index*}]
set_input_delay {*}$core -max $outside [get_ports {band_valid band_data* band_saturated*}]
set_input_delay {*}$core -min 0 [get_ports {band_valid band_data* band_saturated*}]

# resets, from the top's reset stages
set_input_delay {*}$core -max $outside [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$lite -max 1386 [get_ports lite_rst_n]
set_input_delay {*}$lite -min 0 [get_ports lite_rst_n]

# scan chain
set_input_delay {*}$core -max $outside [get_ports scan_in]
set_input_delay {*}$core -min 0 [get_ports scan_in]
set_output_delay {*}$core -max $outside [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]

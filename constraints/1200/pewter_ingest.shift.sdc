# scan shift at 100 MHz: the top's test multiplexer puts the core clock on the lite_clk pin too,
# so one clock stands on both pins
create_clock -name core_clk -period 10000 [get_ports {core_clk lite_clk}]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# test mode: scan_en is left free, so that the capture cycles between shifts are timed
# for setup and hold as well as the shift paths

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

# ports against the mean clock arrival; the tester drives and samples every port,
# and 4 ns each way leaves the ingest and the top 6 ns at the shift clock
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set outside 4000

# scan chain
set_input_delay {*}$core -max $outside [get_ports scan_in]
set_input_delay {*}$core -min 0 [get_ports scan_in]
set_input_delay {*}$core -max $outside [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_output_delay {*}$core -max $outside [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]

# functional ports, which still reach flops before the scan muxes are inserted
set functional_inputs [get_ports {rst_n lite_rst_n ev_tdata* ev_tkeep* ev_tlast ev_tvalid res_tready csr_awaddr* csr_awvalid csr_wdata* csr_wstrb* csr_wvalid csr_bready csr_araddr* csr_arvalid csr_rready job_busy* band_valid band_data* band_saturated*}]
set functional_outputs [get_ports {ev_tready res_tdata* res_tlast res_tvalid csr_awready csr_wready csr_bresp* csr_bvalid csr_arready csr_rdata* csr_rresp* csr_rvalid ring_wr_* job_valid job_lag* job_base* job_count* job_present band_rd_valid band_rd_index*}]
set_input_delay {*}$core -max $outside $functional_inputs
set_input_delay {*}$core -min 0 $functional_inputs
set_output_delay {*}$core -max $outside $functional_outputs
set_output_delay {*}$core -min 0 $functional_outputs

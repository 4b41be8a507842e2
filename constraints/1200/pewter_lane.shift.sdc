# core clock, scan shift at 100 MHz
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# test mode: scan_en is left free, so that the capture cycles between shifts are timed
# for setup and hold as well as the shift paths

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the band SRAMs have a typical view only, so their delays and their setup and hold
# times carry 10% (a 50 ps hold becomes 55 ps)
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram7_256x32]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_256x32]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ports against the mean clock arrival; the tester drives and samples every port,
# and 4 ns each way leaves the lane and the top 6 ns at the shift clock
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
set functional_inputs [get_ports {rst_n lane_index* ring_cur_rsp_* ring_lag_rsp_* job_valid job_lag* job_base* job_count* job_present band_rd_valid band_rd_index*}]
set functional_outputs [get_ports {ring_cur_req_* ring_lag_req_* job_busy band_valid band_data* band_saturated}]
set_input_delay {*}$core -max $outside $functional_inputs
set_input_delay {*}$core -min 0 $functional_inputs
set_output_delay {*}$core -max $outside $functional_outputs
set_output_delay {*}$core -min 0 $functional_outputs

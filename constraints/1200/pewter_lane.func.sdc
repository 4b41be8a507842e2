# core clock
create_clock -name core_clk -period 833 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# functional mode: clock gates and scan flops never see the shift enable
set_case_analysis 0 [get_ports scan_en]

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

# port budgets against the mean clock arrival at the lane's registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# every port is registered inside the lane, which keeps 280 ps for the pin wire, setup or
# clock-to-output and uncertainty, so the top has 553 ps from register to register across the edge
set outside 553

# ring streams
set_output_delay {*}$core -max $outside [get_ports {ring_cur_req_valid ring_cur_req_addr* ring_lag_req_valid ring_lag_req_addr*}]
set_output_delay {*}$core -min 0 [get_ports {ring_cur_req_valid ring_cur_req_addr* ring_lag_req_valid ring_lag_req_addr*}]
set_input_delay {*}$core -max $outside [get_ports {ring_cur_rsp_valid ring_cur_rsp_data* ring_lag_rsp_valid ring_lag_rsp_data*}]
set_input_delay {*}$core -min 0 [get_ports {ring_cur_rsp_valid ring_cur_rsp_data* ring_lag_rsp_valid ring_lag_rsp_data*}]

# jobs
set_input_delay {*}$core -max $outside [get_ports {job_valid job_lag* job_base* job_count* job_present}]
set_input_delay {*}$core -min 0 [get_ports {job_valid job_lag* job_base* job_count* job_present}]
set_output_delay {*}$core -max $outside [get_ports job_busy]
set_output_delay {*}$core -min 0 [get_ports job_busy]

# band readout
set_input_delay {*}$core -max $outside [get_ports {band_rd_valid band_rd_index*}]
set_input_delay {*}$core -min 0 [get_ports {band_rd_valid band_rd_index*}]
set_output_delay {*}$core -max $outside [get_ports {band_valid band_data* band_saturated}]
set_output_delay {*}$core -min 0 [get_ports {band_valid band_data* band_saturated}]

# reset from the top's reset stage, lane number tied at the top
set_input_delay {*}$core -max $outside [get_ports {rst_n lane_index*}]
set_input_delay {*}$core -min 0 [get_ports {rst_n lane_index*}]

# scan chain
set_input_delay {*}$core -max $outside [get_ports scan_in]
set_input_delay {*}$core -min 0 [get_ports scan_in]
set_output_delay {*}$core -max $outside [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]

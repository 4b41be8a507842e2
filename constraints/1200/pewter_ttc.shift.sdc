# core clock, scan shift at 100 MHz; the test multiplexer clocks the lite domain from it, so lite_clk is not created
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# test mode: the test multiplexer passes core_clk and the reset synchronizers are bypassed;
# scan_en is left free, so that the capture cycles between shifts, in which the lite domain runs
# on core_clk without the phase register, are timed for setup and hold as well as the shift paths
set_case_analysis 1 [get_ports scan_mode]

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

# ports against the mean clock arrival, on the tester's own clock; the tester drives and samples every
# port, and 4 ns each way leaves 6 ns inside at the shift clock
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] neighbours.tcl]
set core [tester_clock core_clk]
set outside 4000

# scan chains
set_input_delay {*}$core -max $outside [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_input_delay {*}$core -max $outside [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_output_delay {*}$core -max $outside [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# functional ports, which still reach flops before the scan muxes are inserted
set functional_inputs [get_ports {lite_phase ev_tdata* ev_tkeep* ev_tlast ev_tvalid res_tready csr_awaddr* csr_awvalid csr_wdata* csr_wstrb* csr_wvalid csr_bready csr_araddr* csr_arvalid csr_rready}]
set functional_outputs [get_ports {ev_tready res_tdata* res_tlast res_tvalid csr_awready csr_wready csr_bresp* csr_bvalid csr_arready csr_rdata* csr_rresp* csr_rvalid}]
set_input_delay {*}$core -max $outside $functional_inputs
set_input_delay {*}$core -min 0 $functional_inputs
set_output_delay {*}$core -max $outside $functional_outputs
set_output_delay {*}$core -min 0 $functional_outputs

# resets are asynchronous at the pins and reach only their synchronizers' first stage, whose outputs
# the test mode overrides: the pin wire is bounded to one functional core cycle, and hold does not apply
set_max_delay 833 -ignore_clock_latency -from [get_ports {core_rst_n lite_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n lite_rst_n}]

# Without an arrival at the pins the bound above has no start, and the first stages' inputs would stay
# unconstrained, so both resets get a zero input delay on the shift clock.
set_input_delay 0 -clock core_clk [get_ports {core_rst_n lite_rst_n}]

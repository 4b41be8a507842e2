# libraries
set vt_flavours {R L SL}
set sram_masters {fakeram_256x64}
set partition_masters {pewter_lane pewter_ingest}
# The platform's bar on thin cells is kept, except for the delay cells (HB*xp67). With them hold repair put in
# 5,700 cells where it had put 8,100 buffers.
set dont_use_cells {*x1p*_ASAP7* A*xp*_ASAP7* HAxp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7*
  O*xp*_ASAP7* X*xp*_ASAP7* DFFHQx4_* DFFL* SDFL* DHL* DLL* *DC_ASAP7*}
set clock_wire_layer M5

# floorplan
# The top's own cells and SRAMs (14,338 um2) at 52% take 27,573 um2 beside the partitions (35,036 um2). The
# height holds two lanes, the ingest and two 8 um channels in the west column: 736 rows. The width then gives
# the area: 5,842 sites, about 1.59:1.
set core_width 315.468
set core_height 198.72
set core_margin 1.08
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set port_strip 3.24
set channel_max 12.0
set channel_min 5.4
set bank_channel 13.0
set ring_middle_gap 16.0
set ring_shift 0.432
set sram_halo 1.0
set partition_halo 1.0
set tap_distance 25
set pin_layer_horizontal {M4 M6}
set pin_layer_vertical {M5 M7}

# power grid
set grid_pitch 5.4
set strap_pitch_m7 10.8
set strap_pitch_m8 21.6
set strap_pitch_m9 21.6

# scan
# The top's own chain uses bit 0 of the scan ports, and the partitions' chains the other bits. In shift mode
# the test multiplexer passes its A1 input, core_clk, so the top's few lite_clk flops join the core_clk chain.
# The lite_clk phase register and the synchronizers' first stages stay plain flops.
set scan_in_port {scan_in[0]}
set scan_out_port {scan_out[0]}
set scan_clocks {core_clk}
set scan_clock_pins {CLK A A1}
set scan_exclude {u_lite_phase.phase_q* u_core_reset_sync.first_n* u_lite_reset_sync.first_n*}
set scan_band_height 3.0

# placement
set place_density 0.60
set signal_layers M2-M7
set clock_layers M4-M7

# clock tree
set cts_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set cts_root_buffer BUFx12f_ASAP7_75t_R
set sram_clock_buffer BUFx12f_ASAP7_75t_R
set bank_clock_lead 40
# A bank whose nearest tap leads its target by more than the tolerance gets BUFx2 stages in front of its buffer.
# In the first run at RETURN_DEPTH 20, banks 0, 4 and 6 were tapped 19 to 24 ps ahead and set the flat skew.
set bank_clock_tolerance 5
set late_register_margin 35
set bank_clock_delay_cell BUFx2_ASAP7_75t_R
set bank_feed_distance 15
set cts_max_skew 30
set cts_max_slew 45
# With partitions over a quarter of the core the tree builder widens every level, the nets into the partitions
# too, and the net to u_lane0's clock pin then overflowed between the lane's pins. The upper half keeps the rule.
set cts_options {-apply_ndr half}
# The tree is delayed at its root until the mean arrival of its registers at the slow corner, by the placement
# estimate, would pass root_clock_mean. In run top-31 the flat mean came 10 ps above that estimate and the
# latest pin 35 ps above the flat mean, so 525 ps keeps the latest pin about 25 ps under the 595 ps cap.
set root_clock_cell BUFx12f_ASAP7_75t_R
set root_clock_mean 525

# repair
set setup_margin 10
# At 12 ps the route stage's hold repair left global routing one track over at five edges beside the ingest's
# south-east corner. The ECO stage repairs hold again on extracted wires.
set hold_margin 8
set sram_power 0.005
set supply_layer_rc {M8 8.4e-3 M9 8.9e-3}

# routing
# Global routing left one track over on four to six edges of M4 and M6, at bank 5's pin edge, in the middle gap
# above it and at the ingest's south-east corner, each with free tracks under the adjustment. The trial routes
# of the same floorplan cleared those spots with no marker, so M4 and M6 keep less in reserve.
set route_adjustments {M2 0.25 M3 0.2 M4 0.15 M5 0.15 M6 0.1 M7 0.15}
set route_start_slack 30

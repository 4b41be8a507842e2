# libraries
set vt_flavours {R L SL}
set sram_masters {fakeram7_64x28}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* SDFL* DHL* DLL* *DC_ASAP7*}
set clock_wire_layer M5

# floorplan
# The core holds the synthesized cells and SRAMs (1,582 um2) at 54%: 99.36 um by 109 rows, 4.5 um narrower
# than the lanes beside it, which leaves the top's event and register pins room in front of it.
set core_width 99.36
set core_height 29.43
set core_margin 0.54
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set sram_halo 1.0
set sram_gap 2.16
set sram_column 0.35
set tap_distance 25
set pin_layer_horizontal {M4 M6}
set pin_layer_vertical M5
# A region-sum SRAM is only 6 um tall, so at a 5.4 um pitch one M6 pair crosses it and its current runs along
# M5 to reach it. At 2.7 um two or three pairs cross every SRAM.
set grid_pitch 2.7
set grid_pitch_m5 2.7

# scan
set scan_clocks {lite_clk core_clk}
set scan_exclude {}
set scan_band_height 3.0

# placement
set place_density 0.66
set signal_layers M2-M6
set clock_layers M4-M6

# clock tree
set cts_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set cts_root_buffer BUFx12f_ASAP7_75t_R
set sram_clock_buffer BUFx12f_ASAP7_75t_R
# Each SRAM pin is brought within 10 ps of its registers' mean arrival on estimated wires, which leaves
# 5 ps for routing against the 15 ps that a partition's SRAM pins may stray.
set sram_clock_delay_cell BUFx2_ASAP7_75t_R
set sram_clock_tolerance 10
set cts_max_skew 30
set cts_max_slew 45
# The 34 directory entries each have a clock gate, and a leaf that gathers them all gives 90 ps of slew at the
# slow corner, so leaf clusters are kept small.
set cts_options {-sink_clustering_size 30 -sink_clustering_max_diameter 14}

# power
set sram_power 0.001

# repair
set setup_margin 10
set hold_margin 12

# routing
set route_adjustments {M2 0.25 M3 0.2 M4 0.2 M5 0.15 M6 0.15}
set route_start_slack 30

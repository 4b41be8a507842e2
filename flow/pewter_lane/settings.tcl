# libraries
set vt_flavours {R L SL}
set sram_masters {fakeram7_256x32}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* SDFL* DHL* DLL* *DC_ASAP7*}
set clock_wire_layer M5

# floorplan
# The core holds the synthesized cells and SRAMs (4,210 um2) at 54%: 103.896 um by 278 rows. The lane grows
# in width, not height, because two lanes and the ingest stack in the top's west column.
set core_width 103.896
set core_height 75.06
set core_margin 0.54
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set sram_halo 1.0
set sram_channel 8.0
set tap_distance 25
set pin_layer_horizontal M4
set pin_layer_vertical M5
set grid_pitch 5.4
# M5 straps stand twice as dense as M6, which took the lane's estimated drop from 0.51% to 0.38% against
# the partition's 0.5% share.
set grid_pitch_m5 2.7

# scan
set scan_clocks {core_clk}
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
set cts_options {}

# power
set sram_power 0.003

# repair
set setup_margin 10
set hold_margin 12

# routing
set route_adjustments {M2 0.25 M3 0.2 M4 0.2 M5 0.15 M6 0.15}
set route_start_slack 30

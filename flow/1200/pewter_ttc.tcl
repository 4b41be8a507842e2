# spare cells
set spare_share 0.01

# lite_clk phase register, delayed behind the tree at the slow corner
set phase_clock_delay 40
set phase_input_cell BUFx4_ASAP7_75t_SL
set phase_clock_cell BUFx2_ASAP7_75t_R

# routing
# At 833 ps with the spare cells, global routing after repair left one gcell one track over (30 of 29,
# vertical) beside the ingest's north-east corner, so M3 keeps less in reserve as well.
set route_adjustments {M2 0.25 M3 0.15 M4 0.15 M5 0.15 M6 0.1 M7 0.15}

# spare cells
set spare_share 0.01
set spare_clearance 5.0

# lite_clk phase register, delayed behind the tree at the slow corner
set phase_clock_delay 40
set phase_input_cell BUFx4_ASAP7_75t_SL
set phase_clock_cell BUFx2_ASAP7_75t_R


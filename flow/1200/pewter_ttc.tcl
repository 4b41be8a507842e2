# spare cells
set spare_share 0.01

# lite_clk phase register, delayed behind the tree at the slow corner
set phase_clock_delay 60
set phase_clock_cell BUFx2_ASAP7_75t_R

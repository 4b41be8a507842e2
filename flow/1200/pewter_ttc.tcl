# spare cells
set spare_share 0.01
set spare_clearance 5.0

# clock pins delayed behind the tree at the slow corner, in ps: the lite_clk phase register, and the result
# stage's entry gates
set clock_pin_delays {{u_lite_phase.phase_q* 40} {u_result.g_output*.u_gate.u_gate 40}}
set clock_delay_cell BUFx2_ASAP7_75t_R
set phase_input_cell BUFx4_ASAP7_75t_SL



# placement
# Beside the ingest's south-east corner, where its ring write port meets the crossbar, about 490 cells stood
# in 16 by 10 um, and global routing overflowed there by one track in three of five runs at 833 ps. A screen
# holds the cell density there to 60%.
set place_screens {{105.5 78.0 114.0 92.0 60}}

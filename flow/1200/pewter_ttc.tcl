# spare cells
set spare_share 0.01
set spare_clearance 5.0

# clock pins delayed behind the tree at the slow corner, in ps: the lite_clk phase register, and the result
# stage's entry gates by one stage, since sign-off holds the port registers within 5% of the period of the
# mean arrival (two stages put the entries 59.3 ps from it, against 41.7 ps)
set clock_pin_delays {{u_lite_phase.phase_q* 40} {u_result.g_output*.u_gate.u_gate 20}}
set clock_delay_cell BUFx2_ASAP7_75t_R
set phase_input_cell BUFx4_ASAP7_75t_SL



# placement
# Beside the ingest's south-east corner, where its ring write port meets the crossbar, about 490 cells stood
# in 16 by 10 um, and global routing overflowed there by one track in three of five runs at 833 ps. A screen
# holds the cell density there to 60%, down to the top of lane 1, below which run grade-12 overflowed next.
set place_screens {{105.5 72.0 114.0 92.0 60}}

# repair
# Sign-off took the mean arrival of the top's registers 14 ps earlier than the layout's session of one corner
# did in run grade-13, and the result outputs count their setup from it: res_tlast read +13.8 ps there and
# -5.0 ps at sign-off, and after a round to 20 ps res_tdata[33] read +20.5 ps there and -0.7 ps at sign-off.
# The round at SS alone therefore repairs setup to 30 ps.
set eco_setup_margin 30

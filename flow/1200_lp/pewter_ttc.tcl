# ingest clock pins delayed behind the tree at the slow corner, in ps
# The gated ingest's own tree is longer than release 2.0's, and the top's tree clocks its pins about 40 ps
# earlier for it, so its packer registers set the flat skew at 104.6 ps against 100, and the event inputs into
# it lose as much setup. One delay stage (about 28 ps) moves both pins together, so the ingest's clocks keep
# their relation; two stages (56 ps) put its latest register at 598.0 ps, past the 595 ps cap.
set partition_clock_delays {{u_ingest core_clk core_clk 20} {u_ingest lite_clk lite_clk 20}}

# ingest clock pins delayed behind the tree at the slow corner, in ps
# The gated ingest's own tree is about 26 ps longer than release 2.0's, and the top's tree clocks its pins about
# 40 ps earlier for it, so its packer registers set the flat skew at 104.6 ps against 100 (run power-01), and
# the event inputs into it lose as much setup. Both pins move together, so the ingest's clocks keep their
# relation.
set partition_clock_delays {{u_ingest core_clk core_clk 35} {u_ingest lite_clk lite_clk 35}}

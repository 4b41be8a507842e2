# spare cells
set spare_share 0.01
set spare_clearance 5.0

# routing
# At 833 ps with the spare cells, global routing left one gcell at full vertical capacity (22 of 22) in the
# middle of the lane, and the stage stops on any such cell. M3 and M4 keep less in reserve, as at the top.
set route_adjustments {M2 0.25 M3 0.15 M4 0.15 M5 0.15 M6 0.15}

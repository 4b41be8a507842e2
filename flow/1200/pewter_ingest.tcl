# spare cells
set spare_share 0.01
set spare_clearance 5.0

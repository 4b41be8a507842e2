# spare cells
set spare_share 0.01

set grade_dir [file dirname [info script]]
uplevel #0 [list source [file join $grade_dir $::level.tcl]]

# Rounds with a mode a corner (flow/eco_scenes.tcl). The flat run counts the outputs' setup from the mean
# arrival of all the engine's registers, which lies about 16 ps before that of the top's own registers, from
# which the top's sessions count (483.6 against 499.5 ps at SS on run grade-15), so the top repairs setup to
# 25 ps. Hold is timed against the neighbours' own clocks at each corner, as sign-off times it.
set ::scene_setup_margin 25
set ::scene_hold_margin 5
set ::scene_rounds 3
# The result outputs' and ev_tready's earlier hold buffers, which the flow's two-corner sessions put after
# the output multiplexer and after the ingest's pin (run grade-15), are taken out before the first round.
set ::scene_unpad_ports {res_tdata* res_tlast res_tvalid ev_tready}

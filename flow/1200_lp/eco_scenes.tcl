source [file join [file dirname [info script]] .. 1200 eco_scenes.tcl]

# Release 2.1's rounds (flow/eco_scenes.tcl). Hold repair, timed at TT and FF in modes of their own, padded the
# result outputs after their multiplexer, on the select paths that are the slow corner's longest: run power-02
# ended its first round at +2.4 ps on res_tdata[37], with two hold cells on that path, and flat timing, which
# counts from a mean arrival about 17 ps earlier, read -14.2 ps. On these ports the hold cells on setup paths
# under the margin come off and hold is repaired on the other branches, and the rounds go on until the ports'
# worst setup reaches 22 ps, so that the flat run keeps about 5 ps.
set ::scene_slow_path_ports {res_tdata* res_tlast res_tvalid}
set ::scene_setup_floor 22

# The fourth ECO round's route: every signal net from its guides, with the clock nets' wires kept, then fill

source flow/common.tcl
set ::clock_tree_built 1
load_stage 6_4_eco.odb

# The route's markers, if any, are left for the mend stage (flow/eco_last_mend.tcl).
set markers [eco_detailed_route $eco_last_route_split 1]
puts "the route stage ends with $markers markers"
save_stage 6_4_route

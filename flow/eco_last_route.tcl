# The fourth ECO round's route, a trial outside `make final`: every signal net from its guides, with the clock nets'
# wires kept, then fill and the round's views

source flow/common.tcl
set ::clock_tree_built 1
load_stage 6_4_eco.odb

eco_detailed_route $eco_last_route_split

mend_names
save_stage 6_4_route
write_def $run/6_4_route.def
write_verilog $run/6_4_route.v

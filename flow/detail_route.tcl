# Detailed route of the whole block

source flow/common.tcl
set ::clock_tree_built 1
load_stage 5_1_grt.odb

# Nets that the global route led more than this far beyond their pins' box, with their pins all in the band, and clock
# nets led far beyond their pins, take their pins' box as guides.
straighten_band_nets $straighten_distance

detailed_route -output_drc $run/reports/detail_route_drc.rpt -verbose 1
save_stage 5_2_route_wires

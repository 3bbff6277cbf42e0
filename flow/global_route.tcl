# Global route and timing repair on its wires

source flow/common.tcl
set ::clock_tree_built 1
load_stage 4_cts.odb
set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1

# layer adjustments
dict for {layer adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# A few gcells of overflow left after the congestion iterations are kept, said in the log, and left to the detailed
# route.
utl::teeStringBegin
global_route -congestion_iterations 50 -congestion_report_file $run/reports/global_route_congestion.rpt -verbose \
    -allow_congestion
if {[regexp {\[(WARNING|ERROR) GRT-\d+\][^\n]*congestion[^\n]*} [utl::teeStringEnd] found]} {
    puts "first global route overflows: $found"
}

# timing repair
# The repair's buffers and the cells that legalisation moves for them left about 90 tracks of overflow beside the
# west edge's pins, and the incremental routes stopped on it. They keep it and say so, and the detailed route clears it.
estimate_parasitics -global_routing
set existing [placed_masters]
global_route -start_incremental -allow_congestion
repair_design_all $global_route_design_margin
repair_timing -setup -setup_margin $global_route_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
legalize_outside_channels $existing
utl::teeStringBegin
global_route -end_incremental -allow_congestion -congestion_report_file $run/reports/global_route_congestion_repair.rpt
if {[regexp {\[(WARNING|ERROR) GRT-\d+\][^\n]*congestion[^\n]*} [utl::teeStringEnd] found]} {
    puts "global route after the repair overflows: $found"
}

# antennas
# Jumpers and diodes go in on the global route's wires with a margin, so that the detailed route lays them with the
# rest. Repaired only on the detailed wires, 491 nets took 1,688 diodes there, and the route that followed started
# again from 44,019 markers. The repair routes its nets again within an incremental route that keeps the overflow
# left by the timing repair. On its own, the repair's last route met one such gcell and left the block without a
# global route.
global_route -start_incremental -allow_congestion
repair_antennas ${cell_prefix}diode_2 -iterations 3 -ratio_margin $global_route_antenna_margin
global_route -end_incremental -allow_congestion

# setup again
# The antenna repair's diodes and routes took bank 2's read data path from +0.136 ns to -0.354 ns on this estimate, so
# setup is repaired once more on its routes.
estimate_parasitics -global_routing
set existing [placed_masters]
global_route -start_incremental -allow_congestion
repair_timing -setup -setup_margin $global_route_setup_margin
legalize_outside_channels $existing
global_route -end_incremental -allow_congestion
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_clock_tree global_route
report_stage global_route $global_route_setup_margin
save_stage 5_1_grt

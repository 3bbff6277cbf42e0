# Global route, timing repair on its wires, and antenna repair

source flow/common.tcl
set ::clock_tree_built 1
load_stage 4_cts.odb
set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1

# layer adjustments
dict for {layer adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $run/reports/global_route_congestion.rpt -verbose

# antennas
# The SRAM views carry an antenna gate area on each input, so long nets into the macros are repaired here too.
# Diodes go in ahead of timing repair, because the nets that they reroute came out up to 0.65 pF heavier.
# The third round of diodes stopped on overflow beside the west edge's pins (GRT-0232) in a route that had ended
# without overflow, so the rounds keep it, and the detailed route clears it. The clock nets sit the repair out as
# special nets: rerouted for their diodes and jumpers through the band's overflow, they were led around the macro
# rows, and the tree went from 4.416 ns and 0.855 ns to 7.191 ns and 2.988 ns on the estimate. The ECO stage repairs
# their antennas on the detailed wires. Every placed cell keeps its place, and the diodes take free sites, in the
# channels too: legalizing for them had moved logic into the corner of the west channel, and with the channels
# blocked 66 diodes of macro pins found no site.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
set clock_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} {
        $net setSpecial
        lappend clock_nets $net
    }
}
repair_antennas ${cell_prefix}diode_2 -iterations 5 -ratio_margin 30 -allow_congestion
foreach net $clock_nets {
    $net clearSpecial
}
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# timing repair
# The repair's buffers and the cells that legalisation moves for them left about 90 tracks of overflow beside the
# west edge's pins, and the incremental routes stopped on it. They keep it and say so, and the detailed route clears it.
estimate_parasitics -global_routing
set existing [placed_masters]
global_route -start_incremental -allow_congestion
repair_design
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

# Antenna repair again here, on the nets that the repair split or moved, kept rerouting the band's overflow for over
# a quarter of an hour. The ECO stage repairs what is left on the detailed wires.
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_clock_tree global_route
report_stage global_route $global_route_setup_margin
save_stage 5_1_grt

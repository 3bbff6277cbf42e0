# Antenna repair on the detailed wires, and fill

source flow/common.tcl
set ::clock_tree_built 1
load_stage 5_2_route_wires.odb

# What the detailed wires still break, after the global route stage's repair, is repaired here in up to this many
# rounds with this ratio margin (per cent).
set antenna_rounds 3
set antenna_margin 10

# antennas
# The ratios are read on the detailed wires. Diodes take free sites beside the gate pins with every placed cell held,
# and only the nets that take one are routed again.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
for {set round 1} {$round <= $antenna_rounds} {incr round} {
    set violations [check_antennas]
    puts "antenna round $round: $violations nets over the ratio"
    if {!$violations} {
        break
    }
    repair_antennas ${cell_prefix}diode_2 -iterations 1 -ratio_margin $antenna_margin
    detailed_route -output_drc $run/reports/detail_route_drc.rpt -verbose 1
}
foreach inst $held {
    $inst setPlacementStatus PLACED
}
puts "after the antenna rounds: [check_antennas] nets over the ratio"

# Fill cells carry only rails and wells, so they go in after routing without touching its wires.
filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage 5_route

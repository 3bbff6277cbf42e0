# Seventh ECO round, on the sixth round's extraction: clock pins moved and clock buffers resized for the clock tree
# check, the last two slew misses, diodes beside the gate pins over the antenna ratio (clock nets too) on nets that
# keep the way of their present route, and the buffers that drive two SRAM data inputs over the ratio moved to the
# macros' edge. Hold is repaired after the clock changes. Only the nets that the round changes are routed, among the
# kept wires of the rest (runs/routing.rst, seventh round).

source flow/common.tcl
set ::clock_tree_built 1
load_stage 6_6_mend.odb

# parasitics
foreach corner [dict keys $corner_liberty] {
    read_spef -corner $corner $run/parasitics/6_6_mend/$corner.spef
}
report_misses "before the seventh round"
set before [net_connections]

# pins over the antenna ratio on the sixth round's wires, clock nets included, read before any wire is taken off
set gate_pins {}
set macro_pins {}
set block [ord::get_db_block]
foreach name [antenna_gate_pins $run/reports/6_6_antenna.rpt 1e9] {
    set inst [$block findInst [string map {\\ {}} [string range $name 0 [expr {[string last / $name] - 1}]]]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
        lappend macro_pins $name
    } else {
        lappend gate_pins $name
    }
}
set wire_diodes [diodes_on_wires $gate_pins]

clear_routed_clock_guides
set masters [eco_begin]
set moved [move_macro_input_drivers $macro_pins]

# clock tree and slew (settings.tcl says why each)
move_clock_pins $eco_seventh_clock_moves
resize_clock_cells $eco_seventh_clock_cells masters
resize_cells $eco_seventh_cells
report_misses "after the clock and slew changes"

# hold after the clock changes
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use $hold_cells
report_misses "after the hold repair on the extraction"

# The round's new nets have no extraction; a design repair reads every net on the placement's estimate.
estimate_parasitics -placement
repair_design

# legalization: the diodes and moved buffers first, beside their pins, then the round's other cells
set placed [concat [lmap item $wire_diodes {lrange $item 0 1}] $moved]
place_diodes $placed
eco_place_and_guide $masters
release_diodes $placed
connect_wire_diodes $wire_diodes $eco_seventh_diode_reach $eco_seventh_guide_margin
report_misses "after the round, before the route (new nets on the placement estimate)"

# route of the changed nets among the kept wires; the mend is a stage of its own
set changed [route_changed_nets $before]
puts "detailed route of the $changed nets that the round changed"
detailed_route -output_drc $run/reports/eco_seventh_route_drc.rpt -droute_end_iter $eco_sixth_route_passes -verbose 1
report_misses "after the route (extraction of the sixth round, new nets on the placement estimate)"
save_stage 6_7_route

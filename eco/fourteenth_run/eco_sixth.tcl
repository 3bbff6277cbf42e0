# Sixth ECO round, on the fifth round's extraction: the descriptor chase paths between the SRAM banks are met by the
# banks' own clock arrivals, the latest stamp clocks are sped up, design and timing repair run once more, and diodes
# go beside the gate pins over the antenna ratio on the fifth round's wires. Only the nets that the round changes are
# routed, among the kept wires of the rest (runs/routing.rst, sixth round).

source flow/common.tcl
set ::clock_tree_built 1
load_stage 6_5_eco.odb

# parasitics
foreach corner [dict keys $corner_liberty] {
    read_spef -corner $corner $run/parasitics/6_5_eco/$corner.spef
}
report_misses "before the sixth round"
# each net's pins and guides, for the route of the changed nets alone
set before [net_connections]
set old_guides [net_guides]
# the gate pins over the antenna ratio on the fifth round's wires, read before any wire is taken off
set antenna_pins [antenna_gate_pins $run/reports/6_5_antenna.rpt $eco_mend_clock_span]

clear_routed_clock_guides
set masters [eco_begin]

# the banks' clock arrivals and the latest stamp clocks (settings.tcl says why each)
foreach name $eco_sixth_clock_bypass {
    bypass_buffer $name
}
resize_clock_cells $eco_sixth_clock_cells masters
report_misses "after the clock changes"

# repair on the extraction
repair_design -slew_margin $eco_sixth_slew_margin -cap_margin $eco_sixth_cap_margin
repair_slew_nets $eco_sixth_slew_limit $eco_sixth_slew_nets_margin $eco_sixth_slew_buffer \
    $eco_fifth_split_min_slack
repair_timing -setup -setup_margin $eco_sixth_setup_margin {*}$eco_sixth_setup_options
delay_capture_clocks $eco_sixth_skew_slack $eco_sixth_skew_out $eco_sixth_skew_buffer $eco_sixth_skew_limit \
    $eco_sixth_skew_arrival
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use $hold_cells
report_misses "after the repair on the extraction"

# The round's new nets have no extraction; a second design repair reads every net on the placement's estimate.
estimate_parasitics -placement
repair_design

# diodes
set diodes {}
if {$eco_sixth_diodes} {
    set diodes [add_antenna_diodes $antenna_pins]
    place_diodes $diodes
}
eco_place_and_guide $masters
release_diodes $diodes
drop_far_diodes $diodes $before $old_guides $eco_sixth_diode_reach $eco_sixth_diode_detour
report_misses "after the round, before the route (new nets on the placement estimate)"

# route of the changed nets among the kept wires; the mend is a stage of its own
set changed [route_changed_nets $before]
puts "detailed route of the $changed nets that the round changed"
detailed_route -output_drc $run/reports/eco_sixth_route_drc.rpt -droute_end_iter $eco_sixth_route_passes -verbose 1
report_misses "after the route (extraction of the fifth round, new nets on the placement estimate)"
save_stage 6_6_route

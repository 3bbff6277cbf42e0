# Fifth ECO round: the misses read on the fourth round's own extraction. The long nets whose loads miss the slew limit take a repeater halfway along their guides, the design
# repair and the setup and hold repair run on the extraction, and only the nets that the round changes are routed,
# among the kept wires of the rest: the whole-block route after each earlier round laid wires that its repair had not
# read (runs/routing.rst, last section).

source flow/common.tcl
set ::clock_tree_built 1
load_stage 6_4_mend.odb

# parasitics
foreach corner [dict keys $corner_liberty] {
    read_spef -corner $corner $run/parasitics/6_4_mend/$corner.spef
}
report_misses "before the fifth round"
# each net's pins, for the route of the changed nets alone
set before [net_connections]

# repair on the extraction
clear_routed_clock_guides
set masters [eco_begin]
split_long_nets $long_net_slew $long_net_length $eco_fifth_split_min_slack
repair_design
repair_timing -setup -setup_margin $eco_fifth_setup_margin {*}$eco_fifth_setup_options
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use $hold_cells
report_misses "after the repair on the extraction"

# The round's new nets have no extraction; a second design repair reads every net on the placement's estimate.
estimate_parasitics -placement
repair_design
eco_place_and_guide $masters
report_misses "after the round, before the route (new nets on the placement estimate)"

# route of the changed nets among the kept wires
set eco_antenna_rounds 0
eco_route_changed $before

mend_names
save_stage 6_5_eco

# Third ECO round: the misses read on the second round's own extraction, then the whole block's route

source flow/common.tcl
set ::clock_tree_built 1
load_stage 6_2_eco.odb

# parasitics
# The second round's block, extracted at each corner in a session of its own. The second round repaired on the wires
# that its whole-block route then replaced; this round's repair reads the wires that stay.
foreach corner [dict keys $corner_liberty] {
    read_spef -corner $corner $run/parasitics/6_2_eco/$corner.spef
}
report_misses "before the last round"
# each net's pins, for the route of the changed nets alone
set before [net_connections]

# repair
set masters [eco_begin]
repair_design
repair_timing -setup -setup_margin $eco_final_setup_margin
split_clock_trunks
upsize_clock_leaves
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use $hold_cells

# The nets that the repair makes have no extraction, so a second design repair reads every net on the placement's
# estimate, as in the second round.
estimate_parasitics -placement
repair_design
eco_place_and_guide $masters
report_misses "after the last round, before the route"

# route
# The route of the changed nets among the kept wires stalled on this block (runs/routing.rst), so the round routes the
# whole block from its guides, as the second round does.
if {$eco_final_route eq "changed"} {
    eco_route_changed $before
} else {
    eco_route
}

mend_names
save_stage 6_3_eco

# Second ECO round: timing and slew with both corners loaded, and the route of the whole block

source flow/common.tcl
set ::clock_tree_built 1
load_stage 6_1_eco.odb

# parasitics
# The routed block's own extraction at each corner, made in a session of its own with the same names. The nets of the
# hold round's buffers keep their extraction from before that round.
foreach corner [dict keys $corner_liberty] {
    read_spef -corner $corner $run/parasitics/5_route/$corner.spef
}
report_misses "before the ECO"

# repair
# With two corners loaded the SDC leaves the crossings between clk and clk_ctrl out of hold, which the hold round at ff
# has taken, so this round repairs hold within each clock.
set masters [eco_begin]
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use $hold_cells

# The repair reads the nets that it makes as bare pins (EST-0027), since the extraction does not hold them, and a run
# without this step kept a clkbuf_1 on a new net of 680 um, at 4.1 ns of slew. On the placement's estimate of every
# net, a second design repair sizes and buffers the new nets; it removes nothing that the first one put in.
estimate_parasitics -placement
repair_design
eco_place_and_guide $masters
report_misses "after the ECO, before the route"

# route
eco_route

# The round's new cells and nets take names of their own, which are mended the same way, so that the extraction of
# this database and the last round read the same names.
mend_names
save_stage 6_2_eco

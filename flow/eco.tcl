# Timing, slew and antenna ECO on the routed block, with both corners loaded

source flow/common.tcl
set ::clock_tree_built 1
load_stage 5_route.odb
mend_names

# parasitics
# The routed block's own extraction at each corner, made in a session of its own with the same names.
foreach corner [dict keys $corner_liberty] {
    read_spef -corner $corner $run/parasitics/5_route/$corner.spef
}
report_misses "before the ECO"

# repair
# With two corners loaded the SDC leaves the crossings between clk and clk_ctrl out of hold, so this round repairs
# hold within each clock, and the hold ECO at ff takes the crossings.
set masters [eco_begin]
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use $hold_cells
# The repaired nets alone were routed among the kept wires of the rest, and 545 of them still had 266 markers after
# eleven passes, so this round routes the whole block again.
eco_finish $masters 1

# Nets that the ECO changed carry the global route's estimate until the next extraction.
report_misses "after the ECO"
save_stage 6_1_eco

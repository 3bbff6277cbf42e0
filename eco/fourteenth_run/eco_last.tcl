# Fourth ECO round: the misses read on the third round's own extraction, the detoured buffer chains of the global
# route stage taken out, the SRAM outputs buffered, diodes beside the gate pins over the antenna ratio (if
# eco_last_antenna_diodes is set), the long nets split and the clock pins balanced, then the preparation of the whole
# block's route. The route (flow/eco_last_route.tcl) and the mend that routes the nets at its last markers again
# (flow/eco_last_mend.tcl) are stages of their own (runs/routing.rst, section on the fourth round in make final).

source flow/common.tcl
set ::clock_tree_built 1
load_stage 6_3_eco.odb

# parasitics
foreach corner [dict keys $corner_liberty] {
    read_spef -corner $corner $run/parasitics/6_3_eco/$corner.spef
}
report_misses "before the last round"
# the gate pins over the antenna ratio on the third round's wires, before any wire is taken off
set antenna_pins [antenna_gate_pins $run/reports/eco_last_antenna.rpt]

# Buffer chains between cells in the band that run through a die-edge or macro channel, far beyond their ends' box,
# lose their buffers, ahead of the incremental global route (runs/routing.rst): the worst setup path of the third round
# ran 3 mm through five such buffers between two cells 870 um apart.
set unwound [unwind_detoured_chains $eco_last_unwind_excess]
report_misses "after the detoured chains are taken out"

# repair on the extraction
clear_routed_clock_guides
set masters [eco_begin]
renew_nets $unwound
buffer_macro_outputs $macro_output_cap
if {$eco_last_antenna_diodes} {
    add_antenna_diodes $antenna_pins
}
# Nets that the global route led round the macro rows read slew misses on the extraction that the design repair, by
# their Steiner trees, does not see; each takes a repeater halfway along its guides.
split_long_nets $long_net_slew $long_net_length

# clock balance
# The clock tree check read 3.564 ns of insertion and 0.789 ns of skew on the third round: late leaves under the clk
# taps and the age stamps' gates, early ones under the credit counters' gates of clk_ctrl.
split_late_clock_taps $clock_window_high $clock_split_fanout
delay_early_clock_leaves $clock_window_low $clock_window_high 3
report_clock_pins "after the clock balance"
repair_design -slew_margin $eco_last_slew_margin -cap_margin $eco_last_cap_margin
repair_timing -setup -setup_margin $eco_final_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use $hold_cells
report_misses "after the repair on the extraction"

# The chains' nets and the round's new nets have no extraction and read as bare pins (EST-0027). On the placement's
# estimate of every net, a second repair buffers them, and setup and hold are repaired again on them.
estimate_parasitics -placement
repair_design -slew_margin $eco_last_slew_margin -cap_margin $eco_last_cap_margin
repair_timing -setup -setup_margin $eco_final_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use $hold_cells
eco_place_and_guide $masters
report_net_guides $unwound
report_misses "after the last round, before the route"

# route preparation: antennas on the global router's routes, guides; the route is a stage of its own
# (flow/eco_last_route.tcl), so that it can start again from this database
eco_route $eco_last_antenna_margin $eco_last_antenna_iterations 0
save_stage 6_4_eco

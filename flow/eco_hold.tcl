# First ECO round: hold at ff alone, on the crossings between the two clocks too

source flow/common.tcl
source flow/eco_common.tcl
set ::clock_tree_built 1

# With ff alone loaded, the SDC times hold between clk and clk_ctrl with each clock's own latency at ff, as
# sign-off does. The round runs first, on the routed block's own extraction, so that it reads every net as routed.
set corner_liberty [dict filter $corner_liberty key ff]
load_stage 5_route.odb
mend_names

# parasitics
# The routed block's own extraction at ff, made in a session of its own with the same names.
read_spef -corner ff $run/parasitics/5_route/ff.spef

proc report_crossings {label} {
    set slacks {}
    foreach {from to} {clk_ctrl clk clk clk_ctrl} {
        foreach path [find_timing_paths -path_delay min -from [get_clocks $from] -to [get_clocks $to]] {
            lappend slacks [get_property $path slack]
        }
    }
    puts [format "%s: hold %.3f ns on the crossings between clk and clk_ctrl" $label [tcl::mathfunc::min {*}$slacks]]
}

report_misses "before the hold ECO at ff"
report_crossings "before the hold ECO at ff"

# repair
# The second round and its route cost the crossings up to 0.095 ns of hold at ff, which that round's session, with
# both corners loaded, cannot see: on the first run of ccc6781, u_axi_ctrl.tick_div[9] to u_age_monitor.tick_count[9]
# left this round at +0.052 ns and read -0.043 ns at sign-off. The crossings are repaired here with
# eco_crossing_hold_margin more, as clock uncertainty between the two clocks.
foreach {from to} {clk_ctrl clk clk clk_ctrl} {
    set_clock_uncertainty -hold [expr {$eco_crossing_uncertainty + $eco_crossing_hold_margin}] \
        -from [get_clocks $from] -to [get_clocks $to]
}
set masters [eco_begin]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use $hold_cells
eco_place_and_guide $masters
report_misses "after the hold ECO at ff"
report_crossings "after the hold ECO at ff"
save_stage 6_1_eco

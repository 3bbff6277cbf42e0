# Hold ECO on the crossings between the two clocks at ff alone, and the final views

source flow/common.tcl
set ::clock_tree_built 1

# With ff alone loaded, the SDC times hold between clk and clk_ctrl with each clock's own latency at ff, as
# sign-off does.
set corner_liberty [dict filter $corner_liberty key ff]
load_stage 6_1_eco.odb
read_spef -corner ff $run/parasitics/6_1_eco/ff.spef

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
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $eco_hold_margin} {
    set masters [eco_begin]
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $eco_hold_margin
    set_dont_use $hold_cells
    eco_finish $masters
}

report_misses "after the hold ECO at ff"
report_crossings "after the hold ECO at ff"

# final views
# The hold round's new cells and nets take names of their own, which are mended the same way.
mend_names
save_stage 6_final
write_def $run/6_final.def
write_verilog $run/6_final.v

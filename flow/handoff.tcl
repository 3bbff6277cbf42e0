# Hand-off views of the final block at one corner

source flow/common.tcl
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS)
file mkdir $views

# One corner a session, since with several loaded a timing model takes the slow corner's clock-to-output.
define_corners $corner
read_liberty -corner $corner [dict get $corner_liberty $corner]
foreach master $sram_masters {
    read_liberty -corner $corner $tech/${master}_TT_1p8V_25C.lib
}
read_db $run/6_final.odb
set ::clock_tree_built 1
set ::scan_enable_free 0
read_sdc $func_sdc
source $tech/layer_rc_$corner.tcl
read_spef [lindex [glob $::env(SIGNOFF_OUT)/parasitics/${corner}_*.spef] 0]

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner eq $setup_corner} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    write_sdc -no_timestamp $views/$design.sdc
    write_verilog $views/$design.v
}

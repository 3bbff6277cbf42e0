# Placement repair and detailed placement

source flow/common.tcl
load_stage 3_1_global_place.odb
set block [ord::get_db_block]

set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1

estimate_parasitics -placement

# port buffers
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# buffer_ports skips inputs under case analysis, so each input that still drives more than its buffer gets one here.
set dbu [$block getDbUnitsPerMicron]
foreach port [all_inputs -no_clocks] {
    set name [get_name $port]
    set masters [lmap term [[$block findNet $name] getITerms] {[[$term getInst] getMaster] getName}]
    if {$masters eq [list $port_buffer] || $masters eq {}} {
        continue
    }
    set box [[$block findBTerm $name] getBBox]
    insert_buffer -buffer_cell $port_buffer -net $name -buffer_name input_$name -net_name ${name}_buffered \
        -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
}

# electrical repair
foreach port [lrange $tie_cell 1 2] {
    repair_tie_fanout -separation 5 [lindex [get_lib_pins */[lindex $tie_cell 0]/$port] 0]
}
repair_design_all
detailed_placement

# timing repair
estimate_parasitics -placement
repair_timing -setup -setup_margin $placement_setup_margin
detailed_placement
check_placement -verbose

global_connect
check_power_grid -net $power_net
check_power_grid -net $ground_net
estimate_parasitics -placement
report_stage place $placement_setup_margin
save_stage 3_place
write_def $run/3_place.def
write_verilog $run/3_place.v

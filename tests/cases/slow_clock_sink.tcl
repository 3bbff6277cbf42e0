# A clock tree database in which one flop's clock passes a chain of small buffers, which check_clock must reject

source flow/settings.tcl
define_corners ss
read_liberty [dict get $corner_liberty ss]
foreach master $sram_masters {
    read_liberty $::env(TECH)/${master}_TT_1p8V_25C.lib
}
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]
source $::env(TECH)/layer_rc_ss.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# the first flop by name
set sink {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[regexp {__s?e?dfxtp_} [[$inst getMaster] getName]]} {
        set sink $inst
        break
    }
}
if {$sink eq {}} {
    utl::error FLW 40 "no flop in $::env(CLOCK_DB)"
}
set pin [sta::find_pin [$sink getName]/CLK]

# Buffers go in until the flop's clock arrives 1 ns after the latest register's, so that it alone sets the
# insertion delay that the check reports.
set latest 0.0
foreach clock_pin [all_registers -clock_pins] {
    set latest [expr {max($latest, [get_property $clock_pin arrival_max_rise])}]
}
set dbu [$block getDbUnitsPerMicron]
lassign [$sink getLocation] x y
set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
set count 0
while {[get_property $pin arrival_max_rise] < $latest + 1.0 && $count < 200} {
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_1 -load_pins $pin -location $location \
        -buffer_name slow_clock_$count -net_name slow_clock_net_$count
    incr count
}
puts [format "%s: clock through %d clkbuf_1, arrival %.3f ns against %.3f ns" [get_full_name $pin] $count \
    [get_property $pin arrival_max_rise] $latest]
write_db $::env(SLOW_CLOCK_DB)

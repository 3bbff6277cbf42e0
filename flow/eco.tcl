# ECO on the routed block's extraction: setup, slew and hold with both corners, and the route of the changed nets

source flow/common.tcl
source flow/eco_common.tcl
set ::clock_tree_built 1
load_stage 6_1_eco.odb

# parasitics
# The routed block's own extraction at each corner. The nets of the hold round's buffers keep their extraction from
# before that round.
foreach corner [dict keys $corner_liberty] {
    read_spef -corner $corner $run/parasitics/5_route/$corner.spef
}
report_misses "before the ECO"
set before [net_connections]

# repair
# With two corners loaded the SDC leaves the crossings between clk and clk_ctrl out of hold, which the hold round at ff
# has taken, so this round repairs hold within each clock. Routed clock nets lose their guides, so that the router
# keeps their wires.
clear_routed_clock_guides
set masters [eco_begin]

# SRAM outputs
# The design repair leaves macro outputs alone, and the wire from a bank's read data pin to its first load can reach
# 0.15 pF against the SRAMs' limit of 0.0276 pF. Each such pin takes a buffer 3 um outside the macro edge that it sits on.
set macro_output_cap 0.025
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {![$term isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
                || [$net getITermCount] + [$net getBTermCount] < 2} {
            continue
        }
        set pin [get_pins [$inst getName]/[[$term getMTerm] getName]]
        utl::teeStringBegin
        report_net -corner ss -digits 5 [get_full_name [get_nets -of_objects $pin]]
        if {![regexp {Total capacitance: ([0-9.]+)(-([0-9.]+))?} [utl::teeStringEnd] found low range high]} {
            utl::error FLW 21 "no capacitance for [$net getName]"
        }
        set total [expr {$high ne "" ? $high : $low}]
        if {$total <= $macro_output_cap} {
            continue
        }
        set location [macro_pin_location $inst $term]
        insert_buffer -buffer_cell ${cell_prefix}buf_4 -net [get_nets -of_objects $pin] -location $location \
            -buffer_name macro_output -net_name macro_output_net
        puts [format "macro output %s: %.1f fF, buffered at (%.1f, %.1f)" [get_full_name $pin] [expr {$total * 1000}] \
            {*}$location]
    }
}

# SRAM inputs
# The set-up gives each SRAM input pin a gate area of 0.06 um2, and long met4 wires into such pins reached side area
# ratios of 11,425 to 15,097 on the detailed wires, where the kit allows at most 11,600 with 22.5 um2 of diodes. Each
# SRAM input pin whose net breaks the rule there takes a buffer 3 um outside the macro edge that it sits on, so that the
# long wire ends on the buffer's gate, which diodes can protect.
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {![$term isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
                || [$net getITermCount] + [$net getBTermCount] < 2 || ![check_antennas -net [$net getName]]} {
            continue
        }
        set pin [get_pins [$inst getName]/[[$term getMTerm] getName]]
        set location [macro_pin_location $inst $term]
        insert_buffer -buffer_cell ${cell_prefix}buf_4 -net [get_nets -of_objects $pin] -load_pins $pin \
            -location $location -buffer_name macro_input -net_name macro_input_net
        puts [format "macro input %s: over the antenna ratio, buffered at (%.1f, %.1f)" [get_full_name $pin] \
            {*}$location]
    }
}

# The design repair on the extraction keeps a margin (per cent) on slew and capacitance, since the antenna round after
# the route can add a diode to a net that it leaves just under the limit: on the first frame-count record run such a
# diode took the input of place13459 to 0.766 ns at sign-off, against 0.75 ns.
set eco_design_margin 10
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $eco_design_margin -cap_margin $eco_design_margin
set_case_analysis 0 [get_ports test_mode]

# long nets
# The repair leaves a long net whose far pin reads more than the margin above on the extraction, where resizing its
# driver cannot help (place9787 to stat_data[6]: 788 um of wire behind a buf_8, 0.727 ns, which the route of the
# changed nets then took to 0.757 ns at sign-off). Each such pin takes a buffer halfway between its driver and its
# cell's origin. SRAM inputs are included, since the repair leaves them too (bank 2's addr1[0], about 1.2 mm of wire
# behind a buf_12, read 0.80 ns), and for them that point is halfway to the macro's corner, from which the
# legalizer moves the buffer out to the nearest row.
set_max_transition [expr {0.75 * (100 - $eco_design_margin) / 100}] [current_design]
utl::teeStringBegin
report_check_types -max_slew -violators
set report [utl::teeStringEnd]
set_max_transition 0.75 [current_design]
set long_nets 0
set seen [dict create]
foreach line [split $report "\n"] {
    if {![regexp {^\s*(\S+)\s+[\d.]+\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)} $line -> name slew] || [dict exists $seen $name]} {
        continue
    }
    dict set seen $name 1
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
        continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst eq "NULL"} {
        continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
        continue
    }
    set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    lassign [$inst getLocation] x1 y1
    lassign [$driver_inst getLocation] x2 y2
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set location [list [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {($y1 + $y2) / 2.0 / $dbu}]]
    insert_buffer -buffer_cell ${cell_prefix}buf_8 -net [get_nets -of_objects $pin] -load_pins $pin \
        -location $location -buffer_name long_net -net_name long_net_net
    puts [format "long net to %s: %.3f ns, buffered at (%.1f, %.1f)" $name $slew {*}$location]
    incr long_nets
}
puts "$long_nets long nets buffered"

# clock leaf drivers
# Sign-off holds every register's clock pin to 150 ps of slew at tt. On the extraction of the first run of set-up 1.1,
# the pins of one leaf net (clknet_2_3__leaf_clock_tap_8, seven registers behind a clkbuf_8) read 150.8 ps at tt and
# 253.8 ps at ss, and those of a tap's gate net behind a clkbuf_16 146.5 ps and 226.6 ps. Each clock net with a
# register clock pin over eco_clock_pin_slew at ss has its driver sized up one step among the tree's buffers; the route
# of the changed nets then takes the driver's new pins.
set clock_resized 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
        continue
    }
    set worst 0.0
    set driver NULL
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
            continue
        }
        if {[[$term getMTerm] getSigType] ne "CLOCK" || [[[$term getInst] getMaster] isBlock]} {
            continue
        }
        set pin [get_pins -quiet [[$term getInst] getName]/[[$term getMTerm] getName]]
        if {$pin ne ""} {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    if {$worst <= $eco_clock_pin_slew || $driver eq "NULL"} {
        continue
    }
    set step [lsearch -exact $clock_tree_buffers [[$driver getMaster] getName]]
    if {$step < 0 || $step == [llength $clock_tree_buffers] - 1} {
        puts [format "clock net %s: %.3f ns at ss behind %s, which has no larger size among the tree's buffers" \
            [$net getName] $worst [[$driver getMaster] getName]]
        continue
    }
    set larger [lindex $clock_tree_buffers [expr {$step + 1}]]
    replace_cell [get_cells [$driver getName]] $larger
    puts [format "clock net %s: %.3f ns at ss, driver %s sized up to %s" [$net getName] $worst [$driver getName] $larger]
    incr clock_resized
}
puts "$clock_resized clock drivers sized up"

# clock balance
# check-clock holds the skew over every register and SRAM clock pin to 0.6 ns at ss. On the extraction of the first
# run of set-up 1.1 it read 0.748 ns: the latest pins were those of the leaf net above (3.394 ns), and the earliest a
# single control register hung on a control tap's own net (u_axi_ctrl.stat_queue[4], 2.646 ns), 0.19 ns before the
# next. The pins of each clock net that arrive more than eco_clock_skew before the latest clock pin, on the extraction
# at ss with the constraints' derates, take a delay buffer in front of them, beside them.
set arrivals {}
foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        continue
    }
    set arrival [expr {[get_property $pin arrival_max_rise] - [sta::time_sta_ui [[lindex $clocks 0] time rise]]}]
    lappend arrivals [list $arrival $pin]
}
set latest [tcl::mathfunc::max {*}[lmap row $arrivals {lindex $row 0}]]
set early [dict create]
foreach row $arrivals {
    lassign $row arrival pin
    if {$arrival < $latest - $eco_clock_skew} {
        dict lappend early [get_full_name [get_nets -of_objects $pin]] [list $pin $arrival]
    }
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
dict for {name members} $early {
    set pins [lmap member $members {lindex $member 0}]
    set x 0.0
    set y 0.0
    foreach pin $pins {
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] px py
        set x [expr {$x + $px / double($dbu) / [llength $pins]}]
        set y [expr {$y + $py / double($dbu) / [llength $pins]}]
    }
    insert_buffer -buffer_cell $clock_delay_buffer -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
        -location [list $x $y] \
        -buffer_name clock_balance -net_name clock_balance_net
    [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects [lindex $pins 0]]]] setSigType CLOCK
    puts [format "clock net %s: %d pins from %.3f ns, %.3f ns before the latest, take a delay buffer at (%.1f, %.1f)" \
        $name [llength $pins] [tcl::mathfunc::min {*}[lmap member $members {lindex $member 1}]] \
        [expr {$latest - [tcl::mathfunc::min {*}[lmap member $members {lindex $member 1}]]}] $x $y]
}
puts "[dict size $early] clock nets take a delay buffer, against the latest clock pin at [format %.3f $latest] ns"

repair_timing -setup -setup_margin $eco_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use $hold_cells
report_misses "after the repair on the extraction"

# The repair reads the nets that it makes as bare pins (EST-0027), since the extraction does not hold them. On the
# placement's estimate of every net, a second design repair sizes and buffers the new nets, aiming below the limits by
# eco_estimate_design_margin: on the first run of set-up 1.1 a buffer that the ECO inserted (wire14504, a buf_6) drove
# 715 um to four loads that read 0.768 ns at sign-off, against 0.75 ns, where this estimate had them under the limit.
estimate_parasitics -placement
repair_design_all $eco_estimate_design_margin
# That repair put a clkbuf_1 on the release's read data path from bank 2 (slew 0.52 ns, 0.60 ns of delay), which took
# the path from +0.085 ns to -0.069 ns on this estimate and to -0.360 ns once routed, so setup is repaired again here.
repair_timing -setup -setup_margin $eco_estimate_setup_margin
eco_place_and_guide $masters
report_misses "after the ECO, before the route (new nets on the placement estimate)"

# route of the changed nets among the kept wires, then antennas on the detailed wires
eco_route_changed $before

mend_names
save_stage 6_final
write_def $run/6_final.def
write_verilog $run/6_final.v

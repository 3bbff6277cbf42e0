# Timing ECO on the routed block, and the final views

source flow/common.tcl
set ::clock_tree_built 1
load_stage 5_route.odb
set block [ord::get_db_block]

# parasitics
# The routed block's own extraction at each corner, made in a session of its own.
foreach corner [dict keys $corner_liberty] {
    read_spef -corner $corner $run/parasitics/$corner.spef
}

# misses
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slew_misses [sta::max_slew_violation_count]
set capacitance_misses [sta::max_capacitance_violation_count]
set antenna_misses [check_antennas]
puts [format "before the ECO: setup %.3f ns, hold %.3f ns, %d slew, %d capacitance and %d antenna misses" \
    $setup_slack $hold_slack $slew_misses $capacitance_misses $antenna_misses]

if {$setup_slack < 0 || $hold_slack < 0 || $slew_misses || $capacitance_misses || $antenna_misses} {
    set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1
    remove_fillers

    # Only new and resized cells may move, so that the rest of the routing stands.
    set masters [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            dict set masters [$inst getName] [[$inst getMaster] getName]
        }
    }

    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin 0.05
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin 0.05
    set_dont_use $hold_cells
    set locked {}
    dict for {name master} $masters {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # The router keeps wires whose pins stayed put, so the wires of each new or resized cell go.
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock] || ([dict exists $masters [$inst getName]]
                && [dict get $masters [$inst getName]] eq [[$inst getMaster] getName])} {
            continue
        }
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $run/reports/eco_route_drc.rpt -verbose 1

    # Global route's antenna repair cannot see the detailed wires, so diodes go in where they break the rules.
    for {set round 0} {$round < 2 && [check_antennas] > 0} {incr round} {
        repair_antennas ${cell_prefix}diode_2 -iterations 1 -ratio_margin 10
        detailed_route -output_drc $run/reports/eco_route_drc.rpt -verbose 1
    }
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
}

# names
# Verilog and SPEF cannot tell a net from an instance of the same name, nor read brackets inside a name that has no
# escapes. The clock tree names each buffer's net after the buffer, and port buffers carry the port's bit in their
# names.
set used [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^[^\\]*\[[^]]*\].} [$inst getName]]} {
        $inst rename [regsub -all {[][]} [$inst getName] _]
    }
    dict set used [$inst getName] 1
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[regexp {^[^\\]*\[[^]]*\].} $name]} {
        set name [regsub -all {[][]} $name _]
    }
    if {[dict exists $used $name]} {
        set name ${name}_net
    }
    if {$name ne [$net getName]} {
        $net rename $name
    }
}

# final views
save_stage 6_final
write_def $run/6_final.def
write_verilog $run/6_final.v

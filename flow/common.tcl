# Procedures shared by the OpenROAD stages

source flow/settings.tcl
set run $::env(RUN)
set tech $::env(TECH)
source $tech/cells.tcl
source $tech/site.tcl
set_thread_count $::env(NUM_THREADS)
file mkdir $run/reports

proc read_physical {} {
    global technology_lef cell_lefs sram_masters tech
    read_lef $technology_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    foreach master $sram_masters {
        read_lef $tech/$master.lef
    }
}

# Both corners take the SRAMs' typical view, which the SDC derates.
proc read_libraries {} {
    global corner_liberty sram_masters tech
    define_corners {*}[dict keys $corner_liberty]
    dict for {corner liberty} $corner_liberty {
        read_liberty -corner $corner $liberty
        foreach master $sram_masters {
            read_liberty -corner $corner $tech/${master}_TT_1p8V_25C.lib
        }
    }
}

# A constraint that matches nothing stops the run. The flow leaves scan enable free, so that the shift paths
# between neighbouring flops are timed and get hold repair in the same runs as the functional ones.
proc read_constraints {} {
    global func_sdc tech dont_use_cells corner_liberty
    set ::scan_enable_free 1
    set ::flow_corners [dict size $corner_liberty]
    utl::teeStringBegin
    read_sdc $func_sdc
    set messages [utl::teeStringEnd]
    if {[regexp {\[(WARNING|ERROR) STA-\d+\][^\n]*} $messages found]} {
        utl::error FLW 1 "$func_sdc: $found"
    }
    foreach corner [dict keys $corner_liberty] {
        source $tech/layer_rc_$corner.tcl
    }
    set_dont_use $dont_use_cells
}

proc load_stage {database} {
    global run signal_layers clock_layers
    read_libraries
    read_db $run/$database
    read_constraints
    set layers [lindex $signal_layers 0]-[lindex $signal_layers end]
    set_routing_layers -signal $layers -clock [lindex $clock_layers 0]-[lindex $clock_layers end]
}

proc save_stage {name} {
    global run
    write_db $run/$name.odb
}

# Utilization as the floorplan counts it: cells and taps over the core outside the macros and their channels.
proc band_utilization {} {
    global macro_channel
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set margin [expr {round($macro_channel * $dbu)}]
    set free [expr {double([$core dx]) * [$core dy]}]
    set cells 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set box [$inst getBBox]
            set width [expr {min([$core xMax], [$box xMax] + $margin) - max([$core xMin], [$box xMin] - $margin)}]
            set height [expr {min([$core yMax], [$box yMax] + $margin) - max([$core yMin], [$box yMin] - $margin)}]
            set free [expr {$free - double($width) * $height}]
        } else {
            set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    return [expr {$cells / $free}]
}

# Late clock arrival at the slow corner on a pin, or nothing where no propagated clock reaches it.
proc pin_clock_arrival {pin} {
    global setup_corner
    sta::worst_slack_cmd max
    set latency ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner clock] && $corner eq $setup_corner} {
            set arrival [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
            if {$latency eq "" || $arrival > $latency} {
                set latency $arrival
            }
        }
    }
    $paths finish
    return $latency
}

# The same on each register and macro clock pin, clock gates left out.
proc clock_arrivals {{pattern *}} {
    sta::worst_slack_cmd max
    set pins [sta::all_registers -clock_pins]
    foreach inst [get_cells -quiet u_core.*.u_sram] {
        lappend pins {*}[get_pins -quiet [get_full_name $inst]/clk*]
    }
    set arrivals {}
    foreach pin [lsort -unique $pins] {
        if {![string match $pattern [get_full_name $pin]]
            || [string match *clkp* [get_name [get_lib_cells -of_objects [$pin instance]]]]} {
            continue
        }
        set latency [pin_clock_arrival $pin]
        if {$latency ne ""} {
            dict set arrivals [get_full_name $pin] $latency
        }
    }
    return $arrivals
}

proc mean {values} {
    return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

# Insertion delay and skew of the tree at the slow corner.
proc report_clock_tree {stage} {
    global run
    set arrivals [clock_arrivals]
    set latencies [lsort -real [dict values $arrivals]]
    set macro_latencies [lmap {pin latency} $arrivals {expr {[string match *u_sram/* $pin] ? $latency : [continue]}}]
    set summary [format "%s clock tree: insertion %.3f ns, skew %.3f ns over %d sinks, macros %.3f to %.3f ns" $stage \
        [lindex $latencies end] [expr {[lindex $latencies end] - [lindex $latencies 0]}] [llength $latencies] \
        [tcl::mathfunc::min {*}$macro_latencies] [tcl::mathfunc::max {*}$macro_latencies]]
    set channel [open $run/reports/${stage}_clock.txt w]
    puts $channel $summary
    dict for {pin latency} $arrivals {
        puts $channel [format "%8.3f %s" $latency $pin]
    }
    close $channel
    puts $summary
}

# Worst paths at the slow corner, and the worst slack less the stage's margin.
proc report_stage {stage margin} {
    global run setup_corner
    set report $run/reports/$stage.txt
    report_checks -path_delay max -scenes $setup_corner -group_path_count 5 -fields {slew cap fanout} \
        -digits 3 > $report
    report_design_area >> $report
    set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set summary [format "%s: worst slack %.3f ns, total negative slack %.3f ns, margin %.2f ns, worst less margin %.3f ns" \
        $stage $worst $total $margin [expr {$worst - $margin}]]
    if {[[[ord::get_db_block] getCoreArea] dx] > 0} {
        append summary [format ", utilization %.1f%%" [expr {100 * [band_utilization]}]]
    }
    set channel [open $run/reports/$stage.summary w]
    puts $channel $summary
    close $channel
    puts $summary
}

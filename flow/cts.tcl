# Clock tree, then timing repair at both corners

source flow/common.tcl
load_stage 3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1

proc add_clock_buffer {name master x y input} {
    set block [ord::get_db_block]
    set cell [[ord::get_db] findMaster $master]
    set buffer [odb::dbInst_create $block $cell $name]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $net
    $buffer setLocation [expr {round($x - [$cell getWidth] / 2)}] [expr {round($y - [$cell getHeight] / 2)}]
    $buffer setPlacementStatus PLACED
    return $net
}

# floorplan geometry
set core [$block getCoreArea]
set south_edge [$core yMin]
set north_edge [$core yMax]
set west_macro [$core xMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMin] + [$box yMax] < [$core yMin] + [$core yMax]} {
        set south_edge [expr {max($south_edge, [$box yMax])}]
    } else {
        set north_edge [expr {min($north_edge, [$box yMin])}]
    }
    set west_macro [expr {min($west_macro, [$box xMin])}]
}
set band_middle [expr {($south_edge + $north_edge) / 2}]
set band_height [expr {$north_edge - $south_edge}]
set west_channel [expr {([$core xMin] + $west_macro) / 2}]
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set band_width [$core dx]
puts [format "band %.1f to %.1f um, west channel at %.1f um" [expr {double($south_edge) / $dbu}] \
    [expr {double($north_edge) / $dbu}] [expr {double($west_channel) / $dbu}]]

# clock sinks
# Every register, clock gate and SRAM clock pin leaves the port net. The SRAM pins get branches of their own
# once the tree is built.
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set sinks {}
set macro_clocks {}
foreach term [$port_net getITerms] {
    if {[[[$term getInst] getMaster] isBlock]} {
        lappend macro_clocks $term
    } else {
        lappend sinks $term
    }
    $term disconnect
}

# trunk
# The root buffer sits at the clock pin and drives a corner buffer at the top of the west channel, on the middle of
# the band, which drives the spine. A single net from the pin to the spine's buffers gave the global router a
# Steiner tree across the south macro row, and it led the trunk through the die-edge channel and a gap between the
# macros at 1.6 times its length (0.98 pF, 1.45 ns of slew at ss on the control trunk). Each net of the trunk now
# has its pins within the band or the west channel.
set pin_box [$clock_port getBBox]
set pin_x [expr {max([$core xMin], ([$pin_box xMin] + [$pin_box xMax]) / 2)}]
set net [add_clock_buffer clock_root $clock_root_buffer $pin_x [$core yMin] $port_net]
set trunk [add_clock_buffer clock_corner $clock_trunk_buffer $west_channel \
    [expr {$band_middle - round(2 * $row_height * $dbu)}] $net]

# branches along the band
# At the centre, one buffer drives the west half of the spine and one the east half. Each half feeds a branch
# buffer in the middle of each of its quarters of the band, and each branch feeds four taps in an H, two
# columns by two rows, so that every tap sees the same wire and load. The control domain gets a spine of its own
# without the halves, since its gate takes their place and the two domains then have the same depth.
set column [expr {$band_width / 8}]
set row [expr {$band_height / 4}]
proc build_spine {prefix trunk with_halves} {
    global core band_width band_middle centre column row clock_trunk_buffer clock_branch_buffer clock_tap_buffer
    set halves [list $trunk $trunk]
    if {$with_halves} {
        set halves [list [add_clock_buffer ${prefix}_west $clock_trunk_buffer $centre $band_middle $trunk] \
            [add_clock_buffer ${prefix}_east $clock_trunk_buffer $centre $band_middle $trunk]]
    }
    set taps {}
    for {set quarter 0} {$quarter < 4} {incr quarter} {
        set branch_x [expr {[$core xMin] + (2 * $quarter + 1) * $band_width / 8}]
        set half [lindex $halves [expr {$quarter / 2}]]
        set branch [add_clock_buffer ${prefix}_branch_$quarter $clock_branch_buffer $branch_x $band_middle $half]
        foreach offset [list [expr {-$column / 2}] [expr {$column / 2}]] {
            foreach side {-1 1} {
                set x [expr {$branch_x + $offset}]
                set y [expr {$band_middle + $side * $row}]
                set name ${prefix}_tap_[expr {[llength $taps] / 4}]
                lappend taps $x $y [add_clock_buffer $name $clock_tap_buffer $x $y $branch] $branch
            }
        }
    }
    return $taps
}
set taps [build_spine clock $trunk 1]

proc nearest_tap {location {taps {}}} {
    if {![llength $taps]} {
        set taps $::taps
    }
    lassign $location sink_x sink_y
    set nearest {}
    foreach {x y net branch} $taps {
        set distance [expr {abs($x - $sink_x) + abs($y - $sink_y)}]
        if {$nearest eq {} || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $x $y $net $branch]
        }
    }
    return [lrange $nearest 1 end]
}

# sinks to taps
# Each register moves to its nearest tap. The clock gates, which add a level of their own, are taken from the
# taps and fed by a twin of the tap, placed among them. The twin hangs one level higher than its tap, on the
# input of the tap's branch buffer, since below it the gates and their leaf buffers take two more levels.
proc connect_sinks {terms taps {gates_spine {}}} {
    set gate_groups {}
    foreach term $terms {
        set inst [$term getInst]
        lassign [nearest_tap [$inst getLocation] $taps] x y net branch
        if {[$inst findITerm GCLK] ne "NULL"} {
            dict lappend gate_groups [$net getName] $term
        } else {
            $term connect $net
        }
    }
    dict for {tap_name gates} $gate_groups {
        set block [ord::get_db_block]
        set x 0
        set y 0
        foreach term $gates {
            lassign [[$term getInst] getLocation] gate_x gate_y
            incr x $gate_x
            incr y $gate_y
        }
        set branch [[[$block findInst $tap_name] findITerm A] getNet]
        set spine [[[[$branch getFirstOutput] getInst] findITerm A] getNet]
        if {$gates_spine ne {}} {
            set spine $gates_spine
        }
        set net [add_clock_buffer ${tap_name}_gates $::clock_tap_buffer [expr {$x / [llength $gates]}] \
            [expr {$y / [llength $gates]}] $spine]
        foreach term $gates {
            $term connect $net
        }
    }
}
set control_gate [$block findInst $control_clock_gate]
# The core clock's twins hang on a trunk of their own beside the corner buffer, since below the halves the gates and
# their leaf buffers made the gated registers the latest, 0.2 to 0.3 ns behind the taps.
set gates_trunk [add_clock_buffer clock_gates_corner $clock_trunk_buffer $west_channel \
    [expr {$band_middle - round(4 * $row_height * $dbu)}] $net]
connect_sinks [lmap term $sinks {expr {[$term getInst] eq $control_gate ? [continue] : $term}}] $taps $gates_trunk

# control clock gate
# The control gate sits at the clock pin beside the root buffer and drives a buffer of its own at the head of a second
# trunk and spine. Its registers and gates go to that spine's taps as the core clock's do, and the twins of its taps
# hang on a trunk of their own. When the gates moved up the control tree instead, 29 of them ended on one branch buffer
# (0.317 pF, 0.84 ns at ss), which made the control domain the latest. With the twins on the corner net beside the four
# branch buffers (eight loads), that net's routed slew was 0.77 to 0.81 ns at ss in the west-end run.
set control_net [[$control_gate findITerm GCLK] getNet]
set control_sinks [lmap term [$control_net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
foreach term $control_sinks {
    $term disconnect
}
$control_gate setLocation $pin_x [expr {[$core yMin] + round(2 * $row_height * $dbu)}]
[$control_gate findITerm CLK] connect $port_net
set control_root [add_clock_buffer clock_control_root $clock_root_buffer $pin_x \
    [expr {[$core yMin] + round(4 * $row_height * $dbu)}] $control_net]
set control_trunk [add_clock_buffer clock_control_corner $clock_trunk_buffer $west_channel \
    [expr {$band_middle + round(2 * $row_height * $dbu)}] $control_root]
set control_taps [build_spine clock_control $control_trunk 0]
set control_gates_trunk [add_clock_buffer clock_control_gates_corner $clock_trunk_buffer $west_channel \
    [expr {$band_middle + round(4 * $row_height * $dbu)}] $control_root]
connect_sinks $control_sinks $control_taps $control_gates_trunk

# empty control taps
# The control registers and gates sit at the band's west end by the AXI pins, so most control taps get no register
# (13 of 16 in the first run of the frame-count RTL). Such a tap goes, and so does a branch left without taps, since the
# corner net would otherwise carry wires and branch buffers along the whole band for nothing.
set kept_taps {}
foreach {x y net branch} $control_taps {
    if {[llength [$net getITerms]] > 1} {
        lappend kept_taps $x $y $net $branch
        continue
    }
    set tap [[$net getFirstOutput] getInst]
    odb::dbInst_destroy $tap
    odb::dbNet_destroy $net
    if {[llength [$branch getITerms]] == 1} {
        set buffer [[$branch getFirstOutput] getInst]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $branch
    }
}
puts "control taps: [expr {[llength $kept_taps] / 4}] of [expr {[llength $control_taps] / 4}] kept"
set control_taps $kept_taps

# clock gates
# The kit's weakest gate takes over a nanosecond at ss to drive its registers, so every gate gets the strongest.
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
foreach inst [$block getInsts] {
    if {[string match ${cell_prefix}sdlclkp_* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
    }
}

# local trees
# The tree builder works below the taps of both spines only. The age-monitor gates drive their few registers
# directly. The builder's dummy loads are left out, because it
# takes them from any inverter in the library, and only clock cells may sit on a clock net.
set local_nets [lmap {x y net branch} [concat $taps $control_taps] {$net getName}]
clock_tree_synthesis -clk_nets $local_nets -buf_list $clock_tree_buffers -root_buf $clock_local_root_buffer \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -balance_levels -dont_use_dummy_load -apply_ndr none

# root buffers of the local trees
# The tree builder adds a root buffer of its own behind each tap, where the tap alone can drive the first level. Those buffers go, and their loads move up.
foreach name $local_nets {
    set net [$block findNet $name]
    foreach load [$net getITerms] {
        set root [$load getInst]
        if {![$load isInputSignal] || [lsearch -exact $clock_tree_buffers [[$root getMaster] getName]] < 0} {
            continue
        }
        set output [[$root findITerm X] getNet]
        foreach term [$output getITerms] {
            if {[$term isInputSignal]} {
                $term connect $net
            }
        }
        odb::dbInst_destroy $root
        odb::dbNet_destroy $output
    }
}

# Port budgets count from the clock arrival at the registers, so the constraints are read again on the built tree.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# spread gates
# A few control registers sit with the logic that they configure, far from their gate, which then drives a long
# net with too slow a slew. Such a gate gets a strong buffer at its output.
set drives {}
foreach inst [$block getInsts] {
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [get_property [get_pins [$inst getName]/GCLK] slew_max] < $clock_gate_slew} {
        continue
    }
    set loads [lmap term [[$output getNet] getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    lassign [$inst getLocation] x y
    set name clock_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
    set net [add_clock_buffer $name $clock_tap_buffer $x $y [$output getNet]]
    foreach term $loads {
        $term connect $net
    }
    dict set drives $inst $net
    puts "[$inst getName] drives its registers through a buffer"
}
estimate_parasitics -placement

# leaf clusters
# The tree builder works below the taps only, so a gate, its drive buffer or a tap's gate twin drives its loads
# alone. Where those spread over more than a cluster, their clock pins see too slow a slew. The loads of such a
# driver are split on a grid, with at most a cluster's count in each cell, and each group gets a buffer at its middle.
set drive_nets [dict values $drives]
set leaf_drivers {}
foreach inst [$block getInsts] {
    set output [$inst findITerm X]
    if {[$inst findITerm GCLK] ne "NULL" && $inst ne $control_gate} {
        lappend leaf_drivers [$inst findITerm GCLK]
    } elseif {$output ne "NULL" && ([regexp {_gates$} [$inst getName]] || [$output getNet] in $drive_nets)} {
        lappend leaf_drivers $output
    }
}
set pitch [expr {round($clock_leaf_pitch * $dbu)}]
foreach output $leaf_drivers {
    set net [$output getNet]
    set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    set slews [lmap term $loads {get_property [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]] slew_max}]
    if {[llength $slews] != [llength $loads]} {
        utl::error FLW 20 "[$net getName]: a load has no slew"
    }
    if {[tcl::mathfunc::max 0 {*}$slews] < $clock_leaf_slew} {
        continue
    }
    set cells {}
    foreach term $loads {
        lassign [[$term getInst] getLocation] x y
        dict lappend cells "[expr {$x / $pitch}] [expr {$y / $pitch}]" [list $term $x $y]
    }
    set count 0
    dict for {cell members} $cells {
        set members [lsort -integer -index 1 $members]
        for {set first 0} {$first < [llength $members]} {incr first $clock_leaf_size} {
            set group [lrange $members $first [expr {$first + $clock_leaf_size - 1}]]
            set x [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 2}]] / [llength $group]}]
            set name [regsub {^(clock_)?} [regsub -all {[^A-Za-z0-9]+} [$net getName] _] clock_]_leaf_$count
            set leaf [add_clock_buffer $name $clock_leaf_buffer $x $y $net]
            foreach member $group {
                [lindex $member 0] connect $leaf
            }
            incr count
        }
    }
    puts [format "%s drives %d loads through %d leaf buffers, %.3f ns before" [$net getName] [llength $loads] $count \
        [tcl::mathfunc::max {*}$slews]]
}
estimate_parasitics -placement

# The registers below a clock net, through buffers but not through gates.
proc clock_registers {net} {
    set registers {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set output [[$term getInst] findITerm X]
        if {$output ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
            lappend registers {*}[clock_registers [$output getNet]]
        } else {
            lappend registers $term
        }
    }
    return $registers
}

proc clock_driver {term} {
    set driver [[$term getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        return NULL
    }
    return [$driver getInst]
}

# The tap or gate twin above a register, or nothing for the control domain.
proc clock_group {inst} {
    set term [$inst findITerm CLK]
    while {[set driver [clock_driver $term]] ne "NULL"} {
        if {[regexp {^clock_(control_)?tap_\d+(_gates)?$} [$driver getName]]} {
            return [$driver getName]
        }
        if {[$driver findITerm GCLK] ne "NULL"} {
            set term [$driver findITerm CLK]
        } else {
            set term [$driver findITerm A]
        }
    }
    return {}
}

# tap balance
# The tree builder gives a tap one to three levels, by its number of registers. Each tap or gate twin whose
# registers run early by more than the step gets one more buffer ahead of it. The target is a step below the latest
# group, so that balancing lowers the skew without adding to the insertion delay.
proc group_latencies {} {
    set block [ord::get_db_block]
    set groups {}
    dict for {pin latency} [clock_arrivals] {
        regexp {^(.*)/[^/]+$} $pin -> name
        dict lappend groups [clock_group [$block findInst [string map {[ \\[ ] \\]} $name]]] $latency
    }
    return $groups
}
set target [expr {[tcl::mathfunc::max {*}[lmap {name latencies} [group_latencies] {mean $latencies}]] \
    - $clock_balance_step}]
puts [format "balance target %.3f ns" $target]
for {set pass 0} {$pass < $clock_balance_passes} {incr pass} {
    dict for {name latencies} [group_latencies] {
        if {[mean $latencies] > $target - $clock_balance_step} {
            continue
        }
        if {$name eq {}} {
            continue
        }
        set input [[$block findInst $name] findITerm A]
        set branch [$input getNet]
        lassign [[$block findInst $name] getLocation] x y
        $input disconnect
        $input connect [add_clock_buffer clock_[regsub -all {[^A-Za-z0-9]+} $name _]_delay_$pass $clock_delay_buffer \
            $x $y $branch]
        puts [format "%s registers at %.3f ns against %.3f ns, one buffer added" $name [mean $latencies] $target]
    }
    estimate_parasitics -placement
}

# gate balance
# The age-monitor and control gates hang on the twins of the taps. Any gate whose registers run early by more than a
# step gets more buffers ahead of it. A gate whose registers run late by more than a step loses a buffer that an
# earlier pass put ahead of it, or, where it hangs on a leaf buffer of its twin, moves up to the twin's own net, and a
# leaf buffer left without loads goes. The last pass only adds buffers.
set clock_gates {}
foreach inst [$block getInsts] {
    if {[$inst findITerm GCLK] ne "NULL" && $inst ne $control_gate} {
        lappend clock_gates $inst
    }
}
for {set pass 0} {$pass < $clock_balance_passes} {incr pass} {
    set arrivals [clock_arrivals]
    foreach inst $clock_gates {
        set latencies {}
        foreach term [clock_registers [[$inst findITerm GCLK] getNet]] {
            set pin [get_full_name [get_pins -quiet [[$term getInst] getName]/[[$term getMTerm] getName]]]
            if {[dict exists $arrivals $pin]} {
                lappend latencies [dict get $arrivals $pin]
            }
        }
        if {![llength $latencies]} {
            continue
        }
        set clock [$inst findITerm CLK]
        set driver [clock_driver $clock]
        set late [expr {[mean $latencies] > $target + $clock_balance_step && $pass < $clock_balance_passes - 1}]
        if {$late && $driver ne "NULL" && [regexp {_delay_\d+_\d+$} [$driver getName]]} {
            set delay_net [$clock getNet]
            $clock disconnect
            $clock connect [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $delay_net
            puts [format "%s registers at %.3f ns against %.3f ns, one buffer removed" [$inst getName] \
                [mean $latencies] $target]
            continue
        }
        if {$late && $driver ne "NULL" && [regexp {_gates_leaf_\d+$} [$driver getName]]} {
            set leaf_net [$clock getNet]
            $clock disconnect
            $clock connect [[$driver findITerm A] getNet]
            puts [format "%s registers at %.3f ns against %.3f ns, moved up to its twin" [$inst getName] \
                [mean $latencies] $target]
            if {[llength [$leaf_net getITerms]] == 1} {
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $leaf_net
            }
            continue
        }
        if {[mean $latencies] >= $target - $clock_balance_step} {
            continue
        }
        lassign [$inst getLocation] x y
        set count [expr {max(1, round(($target - [mean $latencies]) / $clock_delay_buffer_ns))}]
        set input [$clock getNet]
        $clock disconnect
        for {set i 0} {$i < $count} {incr i} {
            set input [add_clock_buffer clock_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]_delay_${pass}_$i \
                $clock_delay_buffer $x $y $input]
        }
        $clock connect $input
        puts [format "%s registers at %.3f ns against %.3f ns, %d buffers added" [$inst getName] [mean $latencies] \
            $target $count]
    }
    estimate_parasitics -placement
}

# SRAM clock branches
# Each SRAM clock pin gets a buffer at the band's edge and one beside the pin. A pin on the die-edge side or the
# side of its macro is reached through the channel beside the macro. The edge buffers hang on a macro tap of
# their own on the nearest branch, so that the long wires to the macros load no register tap.
set channel [expr {round($macro_channel * $dbu)}]
set macro_groups {}
foreach term $macro_clocks {
    set macro [[$term getInst] getBBox]
    set pin [$term getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set distances [list [expr {$pin_x - [$macro xMin]}] [expr {[$macro xMax] - $pin_x}] \
        [expr {$pin_y - [$macro yMin]}] [expr {[$macro yMax] - $pin_y}]]
    set side [lsearch $distances [tcl::mathfunc::min {*}$distances]]
    set buffer_x [lindex [list [expr {[$macro xMin] - $channel / 2}] [expr {[$macro xMax] + $channel / 2}] $pin_x $pin_x] $side]
    set buffer_y [lindex [list $pin_y $pin_y [expr {[$macro yMin] - $channel / 2}] [expr {[$macro yMax] + $channel / 2}]] $side]
    set north [expr {[$macro yMin] >= $band_middle}]
    set mouth_y [expr {$north ? $north_edge - $channel / 2 : $south_edge + $channel / 2}]
    if {$side == ($north ? 2 : 3)} {
        set mouth_x $pin_x
    } elseif {$side == 0 || $side > 1 && [lindex $distances 0] < [lindex $distances 1]} {
        set mouth_x [expr {[$macro xMin] - $channel / 2}]
    } else {
        set mouth_x [expr {[$macro xMax] + $channel / 2}]
    }
    set branch [lindex [nearest_tap [list $mouth_x $mouth_y]] 3]
    dict lappend macro_groups [$branch getName] [list $term $mouth_x $mouth_y $buffer_x $buffer_y]
}
set branches {}
dict for {branch_name group} $macro_groups {
    set x 0
    set y 0
    foreach pin $group {
        incr x [lindex $pin 1]
        incr y [lindex $pin 2]
    }
    set macro_tap [add_clock_buffer ${branch_name}_macros $clock_tap_buffer [expr {$x / [llength $group]}] \
        [expr {$y / [llength $group]}] [$block findNet $branch_name]]
    foreach pin $group {
        lassign $pin term mouth_x mouth_y buffer_x buffer_y
        set name clock_[string map {. _} [[$term getInst] getName]]_[[$term getMTerm] getName]
        set mouth [add_clock_buffer ${name}_mouth $macro_clock_buffer $mouth_x $mouth_y $macro_tap]
        $term connect [add_clock_buffer $name $macro_clock_buffer $buffer_x $buffer_y $mouth]
        lappend branches $term $name $mouth_x $mouth_y
    }
}
estimate_parasitics -placement

# SRAM branch balance
# A branch whose pin runs early by more than the step gets one more buffer at the band's edge. The read ports are
# left early: each launches its data on the falling edge for the next rising one, and bank 2's read clock, delayed
# this way, ran 0.17 to 0.23 ns behind the registers and bank address pins that take its data, on the worst paths at
# the global route stage.
for {set pass 0} {$pass < $clock_balance_passes} {incr pass} {
    foreach {term name x y} $branches {
        if {[[$term getMTerm] getName] eq "clk1"} {
            continue
        }
        set arrival [pin_clock_arrival [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]]
        if {$arrival ne "" && $arrival < $target - $clock_balance_step} {
            set input [[$block findInst $name] findITerm A]
            set mouth [$input getNet]
            $input disconnect
            $input connect [add_clock_buffer ${name}_delay_$pass $clock_delay_buffer $x $y $mouth]
            puts [format "%s at %.3f ns against %.3f ns, one buffer added" $name $arrival $target]
        }
    }
    estimate_parasitics -placement
}
global_connect
detailed_placement

estimate_parasitics -placement
report_clock_tree clock_tree_built

# timing repair
repair_timing -setup -setup_margin $clock_tree_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_tree clock_tree
report_stage clock_tree $clock_tree_setup_margin
save_stage 4_cts

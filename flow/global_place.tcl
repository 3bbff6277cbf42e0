# Global placement

source flow/common.tcl
load_stage 2_floorplan.odb
set block [ord::get_db_block]

# conb_1 beside some cells breaks npc.2, so it keeps a site free on each side.
set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1

# far-side SRAM inputs
# Port 0 of each SRAM faces away from the band, so a net into it runs from the band up a side channel, where no logic
# may stand, and along the far channel to the pin. In the west-end run that was about 450 um of met2 and up to 370 um
# of met1, and 43 data inputs read up to 1.05 ns of slew at ss against 0.75 ns. Each port-0 input takes a buffer at the
# band's end of the nearer side channel and one at that channel's far corner, both fixed, so that each channel's wire
# has a driver of its own at its start.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set channel [expr {round($macro_channel * $dbu)}]
set far_master [[ord::get_db] findMaster ${cell_prefix}buf_8]
set far_width [$far_master getWidth]
set far_height [$far_master getHeight]
set far_taken {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        lappend far_taken [$inst getBBox]
    }
}

# Free sites for count cells of the far buffer in a box, row by row from the end nearest to the given y.
proc far_sites {x1 y1 x2 y2 from_y count} {
    global block far_width far_height far_taken
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $y1 && [$box yMax] <= $y2 && [$box xMax] > $x1 && [$box xMin] < $x2} {
            lappend rows [list [expr {abs([$box yMin] - $from_y)}] $row]
        }
    }
    set local {}
    foreach taken $far_taken {
        if {[$taken xMin] < $x2 && [$taken xMax] > $x1 && [$taken yMin] < $y2 && [$taken yMax] > $y1} {
            lappend local $taken
        }
    }
    set sites {}
    foreach entry [lsort -integer -index 0 $rows] {
        set row [lindex $entry 1]
        set box [$row getBBox]
        set pitch [[$row getSite] getWidth]
        lassign [$row getOrigin] row_x row_y
        set x [expr {$row_x + max(0, ($x1 - $row_x + $pitch - 1) / $pitch) * $pitch}]
        while {$x + $far_width <= min($x2, [$box xMax]) && [llength $sites] < $count} {
            set free 1
            foreach taken $local {
                if {$x < [$taken xMax] && $x + $far_width > [$taken xMin] && $row_y < [$taken yMax]
                        && $row_y + $far_height > [$taken yMin]} {
                    set free 0
                    break
                }
            }
            if {$free} {
                lappend sites [list $x $row_y [$row getOrient]]
                set taken_box [odb::Rect]
                $taken_box init $x $row_y [expr {$x + $far_width}] [expr {$row_y + $far_height}]
                lappend far_taken $taken_box
                lappend local $taken_box
                set x [expr {$x + $far_width + $pitch}]
            } else {
                set x [expr {$x + $pitch}]
            }
        }
        if {[llength $sites] >= $count} {
            break
        }
    }
    if {[llength $sites] < $count} {
        utl::error FLW 22 "only [llength $sites] of $count free sites for far-side buffers in ($x1 $y1 $x2 $y2)"
    }
    return $sites
}

# the inputs, by macro and side channel
set far_groups [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set north [expr {[$box yMin] + [$box yMax] > [$core yMin] + [$core yMax]}]
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {![$term isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] eq [lindex $tie_cell 0]} {
            continue
        }
        lassign [$term getAvgXY] found x y
        set edges [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] \
            [expr {[$box yMax] - $y}]]
        if {[lsearch -exact $edges [tcl::mathfunc::min {*}$edges]] != ($north ? 3 : 2)} {
            continue
        }
        set west [expr {[lindex $edges 0] <= [lindex $edges 1]}]
        dict lappend far_groups [list [$inst getName] $west] $term
    }
}

set far_count 0
dict for {key terms} $far_groups {
    lassign $key name west
    set box [[$block findInst $name] getBBox]
    set north [expr {[$box yMin] + [$box yMax] > [$core yMin] + [$core yMax]}]
    set side_x1 [expr {$west ? max([$core xMin], [$box xMin] - $channel) : [$box xMax]}]
    set side_x2 [expr {$west ? [$box xMin] : min([$core xMax], [$box xMax] + $channel)}]
    set corner_x1 [expr {$west ? $side_x1 : $side_x1 - 2 * $channel}]
    set corner_x2 [expr {$west ? $side_x2 + 2 * $channel : $side_x2}]
    if {$north} {
        set mouths [far_sites $side_x1 [$box yMin] $side_x2 [expr {[$box yMin] + 3 * $channel}] [$box yMin] \
            [llength $terms]]
        set corners [far_sites $corner_x1 [$box yMax] $corner_x2 [$core yMax] [$box yMax] [llength $terms]]
    } else {
        set mouths [far_sites $side_x1 [expr {[$box yMax] - 3 * $channel}] $side_x2 [$box yMax] [$box yMax] \
            [llength $terms]]
        set corners [far_sites $corner_x1 [$core yMin] $corner_x2 [$box yMin] [$box yMin] [llength $terms]]
    }
    foreach term $terms mouth $mouths corner $corners {
        set net [$term getNet]
        set wire $net
        foreach {role place} [list mouth $mouth corner $corner] {
            set buffer [odb::dbInst_create $block $far_master far_${role}_$far_count]
            set output [odb::dbNet_create $block far_input_${far_count}_$role]
            [$buffer findITerm A] connect $wire
            [$buffer findITerm X] connect $output
            lassign $place x y orientation
            $buffer setOrient $orientation
            $buffer setLocation $x $y
            $buffer setPlacementStatus FIRM
            set wire $output
        }
        $term disconnect
        $term connect $wire
        incr far_count
    }
}
global_connect
puts "far-side SRAM inputs: $far_count, each with two fixed buffers"

# west end
# The band's west end beside the input pins holds the port buffers, the inputs' hold buffers, the control registers and
# the clock's root buffers. Its first 75 um stood at 78% after the global route stage (102% in places), against 60% in
# the rest of the band's west part, and the routes' last markers stood there. A blockage that allows the placer half of
# that area while it spreads the cells is taken out again before legalization, which would read it as a hard one.
set dbu [$block getDbUnitsPerMicron]
lassign [band_rows] band_low band_high
set core [$block getCoreArea]
set existing_blockages [$block getBlockages]
create_blockage -region [list [expr {[$core xMin] / double($dbu)}] [expr {$band_low / double($dbu)}] \
    [expr {[$core xMin] / double($dbu) + $west_end_width}] [expr {$band_high / double($dbu)}]] \
    -max_density $west_end_density

# The pins are placed with the floorplan. With -skip_io the placer runs neither its timing-driven nor its
# routability phase, and the write buffer's corner of the band then overflowed at global route.
global_placement -timing_driven -routability_driven -density $placement_density \
    -routability_max_density $placement_max_density
foreach blockage [$block getBlockages] {
    if {[lsearch -exact $existing_blockages $blockage] < 0} {
        odb::dbBlockage_destroy $blockage
    }
}

# channel clearing
# Channels hold only taps and the buffers of macro pins, so logic that the placer left in a channel or over a macro
# moves to the nearest spot outside every macro and its channel.
# Each keep-out is widened to whole sites and rows, so that legalization cannot pull a cleared cell back into it.
set margin [expr {round($macro_channel * $dbu)}]
set site [expr {round($site_width * $dbu)}]
set row [expr {round($row_height * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set x1 [expr {[$core xMin] + ([$box xMin] - $margin - [$core xMin]) / $site * $site}]
        set y1 [expr {[$core yMin] + ([$box yMin] - $margin - [$core yMin]) / $row * $row}]
        set x2 [expr {[$core xMin] - (([$core xMin] - [$box xMax] - $margin) / $site) * $site}]
        set y2 [expr {[$core yMin] - (([$core yMin] - [$box yMax] - $margin) / $row) * $row}]
        lappend keepouts [list $x1 $y1 $x2 $y2]
    }
}

proc kept_out {x y} {
    global keepouts
    foreach box $keepouts {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
            return 1
        }
    }
    return 0
}

set moved 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} {
        continue
    }
    lassign [$inst getLocation] x y
    set width [$master getWidth]
    set height [$master getHeight]
    set centre_x [expr {$x + $width / 2}]
    set centre_y [expr {$y + $height / 2}]
    if {![kept_out $centre_x $centre_y]} {
        continue
    }
    set best {}
    foreach box $keepouts {
        lassign $box x1 y1 x2 y2
        if {$centre_x <= $x1 || $centre_x >= $x2 || $centre_y <= $y1 || $centre_y >= $y2} {
            continue
        }
        foreach {to_x to_y} [list [expr {$x1 - $width}] $centre_y [expr {$x2 + $width}] $centre_y \
                $centre_x [expr {$y1 - $height}] $centre_x [expr {$y2 + $height}]] {
            set inside [expr {$to_x > [$core xMin] && $to_x < [$core xMax] && $to_y > [$core yMin] && $to_y < [$core yMax]}]
            if {!$inside || [kept_out $to_x $to_y]} {
                continue
            }
            set distance [expr {abs($to_x - $centre_x) + abs($to_y - $centre_y)}]
            if {$best eq {} || $distance < [lindex $best 0]} {
                set best [list $distance $to_x $to_y]
            }
        }
    }
    if {$best ne {}} {
        $inst setLocation [expr {[lindex $best 1] - $width / 2}] [expr {[lindex $best 2] - $height / 2}]
        incr moved
    }
}
puts "channel clearing moved $moved cells"

source flow/scan_stitch.tcl

# The timing-driven phase adds buffers, whose supply pins join the grid here.
global_connect

estimate_parasitics -placement
report_stage global_place $placement_setup_margin
save_stage 3_1_global_place

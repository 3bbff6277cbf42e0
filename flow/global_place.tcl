# Global placement

source flow/common.tcl
load_stage 2_floorplan.odb
set block [ord::get_db_block]

# conb_1 beside some cells breaks npc.2, so it keeps a site free on each side.
set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1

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

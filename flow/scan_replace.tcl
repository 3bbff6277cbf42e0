# Scan flop replacement, sourced by the floorplan stage before the outline is sized

# Each flop takes its scan twin of the same drive, with SCE on the scan enable. SCD stays open until the chains are
# stitched after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp "^${cell_prefix}(e?)dfxtp_(\\d+)$" $master_name -> enable drive]} {
        continue
    }
    set scan_master [[ord::get_db] findMaster ${cell_prefix}s${enable}dfxtp_$drive]
    if {$scan_master eq "NULL"} {
        utl::error FLW 30 "$master_name has no scan twin"
    }
    set name [$inst getName]
    set connections {}
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL"} {
            lappend connections [[$term getMTerm] getName] [$term getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    incr replaced
}
puts "scan replacement: $replaced flops"

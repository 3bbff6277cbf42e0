# Extraction of a routed database with the kit's rules of one corner, and the routed length of each net

set database $::env(RC_ROUTED_DB)
set corner $::env(RC_CORNER)
set output $::env(RC_OUTPUT)
set_thread_count $::env(NUM_THREADS)
file mkdir $output

read_db $database
set block [ord::get_db_block]

set rules [dict get {ss max ff min tt nom} $corner]
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
write_spef $output/$corner.spef

# routed lengths in um
# dbWire has no length in Tcl, so each path is decoded and its points summed. The total equals the router's.
set dbu [$block getDbUnitsPerMicron]
set decoder [odb::dbWireDecoder]
set channel [open $output/lengths.txt w]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
        continue
    }
    $decoder begin $wire
    set length 0
    set previous {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set previous {}
        } elseif {$opcode == $odb::dbWireDecoder_JUNCTION} {
            set previous [lrange [$decoder getPoint] 0 1]
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            lassign [$decoder getPoint] x y
            if {$previous ne {}} {
                set length [expr {$length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
            }
            set previous [list $x $y]
        }
    }
    puts $channel "[$net getName] [expr {double($length) / $dbu}]"
}
close $channel
puts "extracted [file tail $database] at $corner with the $rules rules"

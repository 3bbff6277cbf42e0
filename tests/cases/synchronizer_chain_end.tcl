# A stitched database whose chain ends on the core reset synchronizer's first stage, which the floorplan check
# must reject

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set first [$block findInst {u_clock_reset.u_core_reset_sync.sync_first$_DFF_P_}]
set first_output [[$first findITerm Q] getNet]

# The second stage and the flops after it leave the chain, and its scan output takes the first stage instead.
set net $first_output
while {1} {
    set next "NULL"
    foreach term [$net getITerms] {
        if {[[$term getMTerm] getName] eq "SCD"} {
            set next $term
        }
    }
    if {$next eq "NULL"} {
        break
    }
    if {$net eq $first_output} {
        $next disconnect
    }
    set net [[[$next getInst] findITerm Q] getNet]
}
foreach term [$net getITerms] {
    set output [[$term getInst] findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    if {[string match scan_out* [lindex [lmap port [[$output getNet] getBTerms] {$port getName}] 0]]} {
        $term disconnect
        $term connect $first_output
        puts "[[$term getInst] getName] now takes [$first getName]"
    }
}
write_db $::env(BROKEN_DB)

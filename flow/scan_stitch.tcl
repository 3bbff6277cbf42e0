# Scan chains, stitched by placement after global placement

# Chains follow a serpentine over columns of the die, so that each link joins near neighbours. The control-domain
# flops come first in chain 0, so that the chains cross between clk and clk_ctrl only once, where the later clock
# launches and hold is safe.
set scan_chains 8
set scan_column 50.0
set reset_ports {rst_n ctrl_rst_n}

set dbu [$block getDbUnitsPerMicron]
# The control domain is every flop behind the control clock gate, and behind the gates that it clocks in turn.
set control_clocks [list [[[$block findInst $control_clock_gate] findITerm GCLK] getNet]]
for {set i 0} {$i < [llength $control_clocks]} {incr i} {
    foreach term [[lindex $control_clocks $i] getITerms] {
        set gated [[$term getInst] findITerm GCLK]
        if {[$term isInputSignal] && $gated ne "NULL" && [$gated getNet] ne "NULL" && [$gated getNet] ni $control_clocks} {
            lappend control_clocks [$gated getNet]
        }
    }
}

set control_flops {}
set core_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    lassign [$inst getLocation] x y
    set column [expr {int($x / ($scan_column * $dbu))}]
    set height [expr {$column % 2 ? -$y : $y}]
    set entry [list $column $height $inst]
    if {[[$inst findITerm CLK] getNet] in $control_clocks} {
        lappend control_flops $entry
    } else {
        lappend core_flops $entry
    }
}
set order [lmap entry [concat \
    [lsort -integer -index 0 [lsort -integer -index 1 $control_flops]] \
    [lsort -integer -index 0 [lsort -integer -index 1 $core_flops]]] {lindex $entry 2}]

# A reset synchronizer's first stage is followed by its second, so that its output reaches no other flop and no
# chain ends on it.
foreach port $reset_ports {
    foreach term [[[$block findBTerm $port] getNet] getITerms] {
        set first [$term getInst]
        if {[$first findITerm SCD] eq "NULL"} {
            continue
        }
        set second {}
        foreach load [[[$first findITerm Q] getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "D" && [[$load getInst] findITerm SCD] ne "NULL"} {
                set second [$load getInst]
            }
        }
        if {$second eq {}} {
            utl::error FLW 31 "[$first getName] drives no second stage"
        }
        set order [lsearch -all -inline -exact -not $order $first]
        set order [linsert $order [lsearch -exact $order $second] $first]
    }
}

# chain lengths within one flop
set flop_count [llength $order]
set lengths {}
for {set i 0} {$i < $scan_chains} {incr i} {
    lappend lengths [expr {$flop_count / $scan_chains + ($i < $flop_count % $scan_chains)}]
}
if {[llength $control_flops] > [lindex $lengths 0]} {
    utl::error FLW 32 "[llength $control_flops] control-domain flops do not fit in chain 0"
}

# A first stage that would close a chain trades places with the flop ahead of it, so that its second stage
# follows it into the chain.
set end -1
foreach length [lrange $lengths 0 end-1] {
    incr end $length
    set last [lindex $order $end]
    set next [lindex $order [expr {$end + 1}]]
    foreach term [[[$last findITerm Q] getNet] getITerms] {
        if {[$term getInst] eq $next && [[$term getMTerm] getName] eq "D"} {
            set order [lreplace $order [expr {$end - 1}] [expr {$end + 1}] $last $next [lindex $order [expr {$end - 1}]]]
            break
        }
    }
}

# stitching
set tie_nets {}
set start 0
for {set i 0} {$i < $scan_chains} {incr i} {
    set chain [lrange $order $start [expr {$start + [lindex $lengths $i] - 1}]]
    incr start [lindex $lengths $i]
    set previous [[$block findBTerm "scan_in\[$i\]"] getNet]
    foreach inst $chain {
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
    }

    # The RTL ties each scan output low through a buffer, which now takes the chain's last flop.
    set output_driver [[[$block findBTerm "scan_out\[$i\]"] getNet] getFirstOutput]
    if {$output_driver eq "NULL" || [[$output_driver getInst] findITerm A] eq "NULL"} {
        utl::error FLW 33 "scan_out\[$i\] has no buffer to take its chain"
    }
    set buffer_input [[$output_driver getInst] findITerm A]
    dict set tie_nets [$buffer_input getNet] 1
    $buffer_input disconnect
    $buffer_input connect $previous
}

# ties left without a load
foreach tie_net [dict keys $tie_nets] {
    if {[llength [$tie_net getITerms]] > 1 || [llength [$tie_net getBTerms]]} {
        continue
    }
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
    set driven 0
    foreach term [$tie getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            set driven 1
        }
    }
    if {!$driven} {
        odb::dbInst_destroy $tie
    }
}
puts "scan chains: lengths $lengths, [llength $control_flops] control-domain flops at the start of chain 0"

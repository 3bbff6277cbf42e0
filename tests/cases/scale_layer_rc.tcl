# A copy of the set-up's layer RC with one layer scaled, which the correlation check must reject

lassign $argv tech layer factor
foreach path [glob $tech/layer_rc_*.tcl] {
    set channel [open $path r]
    set lines [split [read $channel] "\n"]
    close $channel
    set scaled {}
    foreach line $lines {
        if {[regexp "^(set_layer_rc -corner \\S+ -layer $layer) -resistance (\\S+) -capacitance (\\S+)$" $line \
                -> head resistance capacitance]} {
            set line [format "%s -resistance %.6e -capacitance %.6e" $head [expr {$resistance * $factor}] \
                [expr {$capacitance * $factor}]]
        }
        lappend scaled $line
    }
    set channel [open $path w]
    puts -nonewline $channel [join $scaled "\n"]
    close $channel
}
puts "$layer RC times $factor in $tech"

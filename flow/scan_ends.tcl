# Scan chain ends

# Give the chain pin that a net leads to through buffers: a flop's SCD or the scan output's buffer.
proc scan_successor {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD" || [string match scan_out_buffer_* [$inst getName]]} {
                return $iterm
            }
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    return NULL
}

# Give the flops of one chain in shift order.
proc scan_chain {in_port} {
    set chain {}
    set pin [scan_successor [[[ord::get_db_block] findBTerm $in_port] getNet]]
    while {$pin ne "NULL" && [[$pin getMTerm] getName] eq "SCD"} {
        set flop [$pin getInst]
        lappend chain $flop
        set pin [scan_successor [[$flop findITerm Q] getNet]]
    }
    return $chain
}

# Swap two flops of a chain that are not neighbours in it.
proc swap_in_chain {first second} {
    set first_in [[$first findITerm SCD] getNet]
    set second_in [[$second findITerm SCD] getNet]
    set first_next [scan_successor [[$first findITerm Q] getNet]]
    set second_next [scan_successor [[$second findITerm Q] getNet]]
    [$first findITerm SCD] connect $second_in
    [$second findITerm SCD] connect $first_in
    $first_next connect [[$second findITerm Q] getNet]
    $second_next connect [[$first findITerm Q] getNet]
}

# Give a database name as the timer prints it, without the escapes before brackets.
proc timer_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

proc distance {inst bterm} {
    lassign [$inst getLocation] x1 y1
    set box [$bterm getBBox]
    set x2 [expr {([$box xMin] + [$box xMax]) / 2}]
    set y2 [expr {([$box yMin] + [$box yMax]) / 2}]
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Move a chain end whose clock arrives further than the limit from the mean, at any corner, to the flop of the same
# chain nearest the end's scan port that lies within a quarter of it and within reach of the port. An end with no such
# flop stays where it is while it lies within twice the limit. A synchroniser's first stage never becomes the last
# flop.
proc move_scan_ends {limit_ns reach_um} {
    global scan
    lassign [clock_mid_arrivals] mid means
    set off_by {}
    dict for {name times} $mid {
        set worst 0.0
        dict for {corner time} $times {
            set worst [expr {max($worst, abs($time - [dict get $means $corner]))}]
        }
        dict set off_by $name $worst
    }

    set block [ord::get_db_block]
    set first_stages {}
    set nets [lmap port $scan(async_ports) {[$block findBTerm $port] getNet}]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend first_stages [timer_name $inst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }

    set moved 0
    for {set index 0} {$index < $scan(chains)} {incr index} {
        set chain [scan_chain "$scan(in_port)\[$index\]"]
        set count [llength $chain]
        if {$count < 6} { error "move_scan_ends: chain $index has $count flops" }
        foreach position [list 0 [expr {$count - 1}]] port [list $scan(in_port) $scan(out_port)] {
            set pin [$block findBTerm "$port\[$index\]"]
            set end [lindex $chain $position]
            set name [timer_name $end]
            if {![dict exists $off_by $name] || [dict get $off_by $name] <= $limit_ns} continue
            set best {}
            for {set other 2} {$other < $count - 2} {incr other} {
                if {abs($other - $position) < 2} continue
                set flop [lindex $chain $other]
                set candidate [timer_name $flop]
                if {![dict exists $off_by $candidate] || [dict get $off_by $candidate] > $limit_ns / 4} continue
                if {$position > 0 && $candidate in $first_stages} continue
                set gap [distance $flop $pin]
                if {$gap > [ord::microns_to_dbu $reach_um]} continue
                if {![llength $best] || $gap < [lindex $best 0]} { set best [list $gap $other] }
            }
            if {![llength $best] && [dict get $off_by $name] <= 2 * $limit_ns} {
                puts [format "scan ends: chain %d, %s (%.3f ns off) kept, no flop within reach" $index $name \
                    [dict get $off_by $name]]
                continue
            }
            if {![llength $best]} { error "move_scan_ends: no flop of chain $index near its port lies near the mean clock arrival" }
            set other [lindex $best 1]
            set flop [lindex $chain $other]
            puts [format "scan ends: chain %d, %s (%.3f ns off) swapped with %s (%.3f ns off)" $index $name \
                [dict get $off_by $name] [timer_name $flop] [dict get $off_by [timer_name $flop]]]
            swap_in_chain $end $flop
            lset chain $position $flop
            lset chain $other $end
            incr moved
        }
    }
    puts "scan ends: $moved moved"
}

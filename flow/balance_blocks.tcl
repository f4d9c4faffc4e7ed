# Block clock balance

# Give a block's mean flop clock arrival after its clock pin at one corner and pin slew, as its own final layout
# measured it at several slews. Interpolate between them, and extend the nearest segment beyond them.
proc block_insertion {master corner slew} {
    global design
    set handle [open $design(block_dir)/${master}_$corner.clock]
    set points [lmap line [split [string trim [read $handle]] \n] {
        if {[llength $line] != 2 || ![string is double -strict [lindex $line 0]] \
            || ![string is double -strict [lindex $line 1]]} {
            error "block_insertion: unreadable line '$line' in $design(block_dir)/${master}_$corner.clock"
        }
        set line
    }]
    close $handle
    if {[llength $points] < 2} { error "block_insertion: $design(block_dir)/${master}_$corner.clock holds under two slews" }
    set points [lsort -real -index 0 $points]
    set index 0
    while {$index < [llength $points] - 2 && $slew > [lindex $points $index+1 0]} { incr index }
    lassign [lindex $points $index] slew0 insertion0
    lassign [lindex $points $index+1] slew1 insertion1
    return [expr {$insertion0 + ($insertion1 - $insertion0) * ($slew - $slew0) / ($slew1 - $slew0)}]
}

# Give the middle of a pin's early and late clock arrival at one corner, in ns.
proc pin_mid_arrival {pin corner} {
    set times {}
    foreach side {min max} {
        set paths [[lindex [[get_pins $pin] vertices] 0] path_iterator [sta::parse_rise_fall_arg rise] $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp "^\\S+ $corner \\S+ \\S+ \\^ \\(clock prop\\)" [$path tag]]} { lappend times [$path arrival] }
        }
        $paths finish
    }
    if {![llength $times]} { error "pin_mid_arrival: no clock reaches $pin at $corner" }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2e-9}]
}

# Give a pin's rising slew at one corner, in ns. The timer keeps no slew by corner here, so take the largest for the
# slow corner and the smallest for the fast one.
proc pin_slew {pin corner} {
    return [get_property [get_pins $pin] [dict get {slow slew_max_rise fast slew_min_rise} $corner]]
}

# Give each block instance's gap at one corner: the top registers' mean clock arrival less its flops' mean, in ns.
proc block_gaps {corner} {
    global design
    lassign [clock_mid_arrivals] mid means
    set gaps {}
    foreach master $design(blocks) {
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] ne $master} continue
            set name [$inst getName]
            set pin $name/$design(clock_port)
            set insertion [block_insertion $master $corner [pin_slew $pin $corner]]
            dict set gaps $name [expr {[dict get $means $corner] - [pin_mid_arrival $pin $corner] - $insertion}]
        }
    }
    return $gaps
}

# Put one delay buffer in front of a block's clock pin, and give its name.
proc delay_block_clock {name buffer} {
    global design
    set inst [[ord::get_db_block] findInst $name]
    set iterm [$inst findITerm $design(clock_port)]
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [$box yMax]]
    insert_buffer -net [[$iterm getNet] getName] -load_pins [list $name/$design(clock_port)] -buffer_cell $buffer \
        -location [list $x [expr {$y + 2.0}]] -buffer_name ${name}_clock_delay -net_name ${name}_clock_delayed
    foreach term [[$iterm getNet] getITerms] {
        if {[$term isOutputSignal]} { return [[$term getInst] getName] }
    }
    error "delay_block_clock: no driver on the clock pin of $name"
}

# Delay each block's clock pin with buffers until its flops come within the tolerance of the top registers' mean
# arrival at the slow corner, on placement estimates.
proc balance_blocks {buffer tolerance_ns} {
    global design
    foreach master $design(blocks) {
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] ne $master} continue
            set name [$inst getName]
            set added 0
            while {1} {
                estimate_wires
                set gap [dict get [block_gaps slow] $name]
                if {$gap < $tolerance_ns || $added >= 40} break
                delay_block_clock $name $buffer
                incr added
            }
            set fast_gap [dict get [block_gaps fast] $name]
            puts [format "balance: %s delayed by %d buffers; its flops %.3f ns before the top's mean at slow, %.3f ns at fast" \
                $name $added $gap $fast_gap]
        }
    }
}

# Give the block's own delay buffer that drives its clock pin, or nothing when another cell drives it.
proc block_delay_driver {name} {
    global design
    set iterm [[[ord::get_db_block] findInst $name] findITerm $design(clock_port)]
    foreach term [[$iterm getNet] getITerms] {
        if {[$term isOutputSignal] && [string match ${name}_clock_delay* [[$term getInst] getName]]} {
            return [$term getInst]
        }
    }
    return {}
}

# Take off one delay buffer, and give the nets whose routes that cuts, since no cell of theirs moves.
proc remove_block_delay {driver} {
    set nets {}
    foreach term [$driver getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend nets [$net getName] }
    }
    remove_buffers [list [$driver getName]]
    return $nets
}

# Balance again on extracted wires. Add a buffer while a block's flops lie a whole buffer's delay before the top's
# registers, and take off its own delay buffers while they lie after them. Then trim with the size of the delay
# buffer at the pin, from the sizes given slowest first, because one buffer moves the flops by about 0.1 ns. A
# smaller size delays the pin and slows its slew, and both make the flops later. Reload the parasitics after each edit
# with the given command, because an edit drops the extracted parasitics of the nets that it touches. Resize the
# buffer in place: one removed and inserted again at the same spot crashed the router's pin access at the end of
# the incremental global route. Give the nets whose routes a removal cut.
proc balance_routed {buffer sizes tolerance_ns reload} {
    set cut {}
    dict for {name gap} [block_gaps slow] {
        if {abs($gap) <= $tolerance_ns} continue
        set start $gap
        set step 0.1
        set added 0
        set removed 0
        set trimmed 0
        while {$gap > $step && $added < 10} {
            delay_block_clock $name $buffer
            incr added
            eval $reload
            set before $gap
            set gap [dict get [block_gaps slow] $name]
            set step [expr {max($before - $gap, 0.02)}]
        }
        while {$gap < -$tolerance_ns} {
            set driver [block_delay_driver $name]
            if {$driver eq ""} break
            lappend cut {*}[remove_block_delay $driver]
            incr removed
            eval $reload
            set gap [dict get [block_gaps slow] $name]
        }

        # trim the size
        while {abs($gap) > $tolerance_ns} {
            set driver [block_delay_driver $name]
            if {$driver eq ""} break
            set size [lsearch -exact $sizes [[$driver getMaster] getName]]
            set next [expr {$gap > 0 ? $size - 1 : $size + 1}]
            if {$size < 0 || $next < 0 || $next >= [llength $sizes]} break
            replace_cell [get_cells [$driver getName]] [lindex $sizes $next]
            incr trimmed
            eval $reload
            set before $gap
            set gap [dict get [block_gaps slow] $name]
            puts [format "balance: %s with %s at its pin, %.3f ns left" $name [lindex $sizes $next] $gap]
            if {abs($gap) < abs($before)} continue

            # undo a trim that made it worse
            replace_cell [get_cells [$driver getName]] [lindex $sizes $size]
            eval $reload
            set gap [dict get [block_gaps slow] $name]
            break
        }
        puts [format "balance: %s was %.3f ns early, %d buffers added, %d removed, %d trims, %.3f ns left" $name \
            $start $added $removed $trimmed $gap]
    }
    return $cut
}

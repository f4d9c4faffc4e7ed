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

# Split the wire from each block's clock driver to its pin with buffers at most the given length apart, laid up the
# channel from the driver and then along the band channel to the pin. The tree builder leaves a block's pin on a
# branch of over a millimetre, whose delay is then mostly wire; the balance's buffer at the pin takes the last stretch.
proc split_block_clocks {buffer max_um} {
    global design
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $design(blocks)} continue
        set name [$inst getName]
        set iterm [$inst findITerm $design(clock_port)]
        set driver [[$iterm getNet] getFirstOutput]
        lassign [$driver getAvgXY] - x0 y0
        set box [$iterm getBBox]
        set x1 [expr {([$box xMin] + [$box xMax]) / 2}]
        set y1 [expr {[$box yMax] + [ord::microns_to_dbu 2.0]}]
        set across [ord::dbu_to_microns [expr {abs($x1 - $x0)}]]
        set length [expr {$across + [ord::dbu_to_microns [expr {abs($y1 - $y0)}]]}]
        set count [expr {int(ceil($length / $max_um))}]
        set load $name/$design(clock_port)
        for {set index 1} {$index < $count} {incr index} {
            set step [expr {$index * $length / $count}]
            if {$step <= $across} {
                set x [expr {[ord::dbu_to_microns $x1] + ($x0 < $x1 ? -$step : $step)}]
                set y [ord::dbu_to_microns $y1]
            } else {
                set x [ord::dbu_to_microns $x0]
                set y [expr {[ord::dbu_to_microns $y1] + ($y0 < $y1 ? $across - $step : $step - $across)}]
            }
            set net [[[ord::get_db_block] findITerm $load] getNet]
            insert_buffer -net [$net getName] -load_pins [list $load] -buffer_cell $buffer -location [list $x $y] \
                -buffer_name ${name}_clock_split -net_name ${name}_clock_branch
            set split [[[[ord::get_db_block] findITerm $load] getNet] getFirstOutput]
            foreach term [[$split getInst] getITerms] {
                if {[$term isInputSignal]} { set load [[$term getInst] getName]/[[$term getMTerm] getName] }
            }
        }
        puts [format "balance: %s clock branch of %.0f um split by %d buffers" $name $length [expr {$count - 1}]]
    }
}

# Give a block instance's gaps at the slow and fast corners on fresh placement estimates.
proc block_gap_pair {name} {
    estimate_wires
    return [list [dict get [block_gaps slow] $name] [dict get [block_gaps fast] $name]]
}

# Give the worse of the two corners' gaps.
proc worse_gap {gaps} {
    return [expr {max(abs([lindex $gaps 0]), abs([lindex $gaps 1]))}]
}

# Balance each block's clock pin on placement estimates, reading the slow and fast corners. Keep one delay buffer at
# the pin, so that the pin's slew stays within the slews that the block's views were measured at. Add or remove
# whole buffers while the middle of the two gaps lies over half a buffer's delay off, then give the buffer at the pin
# the size, from the sizes given, that leaves the smaller worse gap, trying one buffer fewer where the flops come
# late. The corners differ by up to 0.03 ns, so aim at the worse one rather than at the slow corner alone.
proc balance_blocks {buffer sizes tolerance_ns} {
    global design
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $design(blocks)} { lappend names [$inst getName] }
    }

    # add or remove whole buffers
    foreach name [lsort $names] {
        set added 0
        set removed 0
        if {[block_delay_driver $name] eq ""} {
            delay_block_clock $name $buffer
            incr added
        }
        set gaps [block_gap_pair $name]
        set step 0.1
        while {[tcl::mathop::+ {*}$gaps] / 2 > $step / 2 && $added < 40} {
            delay_block_clock $name $buffer
            incr added
            set before [tcl::mathop::+ {*}$gaps]
            set gaps [block_gap_pair $name]
            set step [expr {max(($before - [tcl::mathop::+ {*}$gaps]) / 2, 0.02)}]
        }
        while {[tcl::mathop::+ {*}$gaps] / 2 < -$step / 2 && [llength [get_cells ${name}_clock_delay*]] > 1} {
            remove_block_delay [block_delay_driver $name]
            incr removed
            set gaps [block_gap_pair $name]
        }
        puts [format "balance: %s %d buffers added, %d removed; its flops %.3f ns before the top's mean at slow,\
            %.3f ns at fast" $name $added $removed {*}$gaps]
    }

    # Legalise before sizing, because buffers stacked at a pin read shorter wires than they get.
    detailed_placement

    # size the buffer at each pin, with one buffer fewer too where the flops come late
    foreach name [lsort $names] {
        set gaps [block_gap_pair $name]
        set best [list [worse_gap $gaps] 0 [[[block_delay_driver $name] getMaster] getName]]
        if {[lindex $best 0] <= $tolerance_ns} continue
        # Estimate again between any two edits, because an edit on a net whose estimate the last edit dropped stops
        # with EST-0104.
        if {[tcl::mathop::+ {*}$gaps] < 0 && [llength [get_cells ${name}_clock_delay*]] > 1} {
            remove_block_delay [block_delay_driver $name]
            estimate_wires
            set driver [block_delay_driver $name]
            set master [[$driver getMaster] getName]
            foreach size $sizes {
                replace_cell [get_cells [$driver getName]] $size
                set worse [worse_gap [block_gap_pair $name]]
                if {$worse < [lindex $best 0]} { set best [list $worse 1 $size] }
            }
            replace_cell [get_cells [$driver getName]] $master
            estimate_wires
            delay_block_clock $name $buffer
            estimate_wires
        }
        set driver [block_delay_driver $name]
        foreach size $sizes {
            replace_cell [get_cells [$driver getName]] $size
            set worse [worse_gap [block_gap_pair $name]]
            if {$worse < [lindex $best 0]} { set best [list $worse 0 $size] }
        }
        if {[lindex $best 1]} {
            remove_block_delay $driver
            estimate_wires
        }
        replace_cell [get_cells [[block_delay_driver $name] getName]] [lindex $best 2]
    }
    foreach name [lsort $names] {
        set gaps [block_gap_pair $name]
        puts [format "balance: %s with %d buffers, %s at its pin; its flops %.3f ns before the top's mean at slow,\
            %.3f ns at fast" $name [llength [get_cells ${name}_clock_delay*]] \
            [[[block_delay_driver $name] getMaster] getName] {*}$gaps]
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
# registers, and take off its own delay buffers, all but the one at the pin, while they lie half a buffer's delay
# after them. Then trim with the size of the delay buffer at the pin, from the sizes given slowest first, because one
# buffer moves the flops by about 0.1 ns. A smaller size delays the pin and slows its slew, and both make the flops
# later. Reload the parasitics after each edit with the given command, because an edit drops the extracted parasitics
# of the nets that it touches. Resize the buffer in place: one removed and inserted again at the same spot crashed the
# router's pin access at the end of the incremental global route. Give the nets whose routes a removal cut.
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
        # Keep the buffer at the pin and take one off only while the flops lie over half a buffer late, because a
        # removal moves them by a whole buffer and leaves the size at the pin to trim the rest.
        while {$gap < -$step / 2 && [llength [get_cells ${name}_clock_delay*]] > 1} {
            set driver [block_delay_driver $name]
            if {$driver eq ""} break
            lappend cut {*}[remove_block_delay $driver]
            incr removed
            eval $reload
            set gap [dict get [block_gaps slow] $name]
        }

        # trim the size
        set extended 0
        set upstream ""
        while {abs($gap) > $tolerance_ns} {
            set driver [block_delay_driver $name]
            if {$upstream ne ""} { set driver $upstream }
            if {$driver eq ""} break
            set size [lsearch -exact $sizes [[$driver getMaster] getName]]
            set next [expr {$gap > 0 ? $size - 1 : $size + 1}]

            # Add one buffer where the flops are early and the pin's buffer is already the slowest size, then trim
            # the one behind it, which now drives only the new buffer, because a buffer moves the flops by about
            # 0.1 ns and a size by less.
            if {$next < 0 && $size == 0 && !$extended} {
                set upstream $driver
                delay_block_clock $name $buffer
                incr added
                set extended 1
                eval $reload
                set gap [dict get [block_gaps slow] $name]
                puts [format "balance: %s with one more %s at its pin, %.3f ns left" $name $buffer $gap]
                continue
            }
            if {$size < 0 || $next < 0 || $next >= [llength $sizes]} break
            replace_cell [get_cells [$driver getName]] [lindex $sizes $next]
            incr trimmed
            eval $reload
            set before $gap
            set gap [dict get [block_gaps slow] $name]
            puts [format "balance: %s with %s as %s, %.3f ns left" $name [lindex $sizes $next] [$driver getName] $gap]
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

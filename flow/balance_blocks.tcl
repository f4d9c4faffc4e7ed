# Block clock balance

# Give a block's mean flop clock arrival after its clock pin at one corner, as its own final layout measured it. The
# middle of its Liberty view's clock tree paths lay 0.11 ns above that mean in run route-5.
proc block_insertion {master corner} {
    global design
    set handle [open $design(block_dir)/${master}_$corner.clock]
    set value [string trim [read $handle]]
    close $handle
    if {![string is double -strict $value]} { error "block_insertion: $design(block_dir)/${master}_$corner.clock holds no number" }
    return $value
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

# Give each block instance's gap at one corner: the top registers' mean clock arrival less its flops' mean, in ns.
proc block_gaps {corner} {
    global design
    lassign [clock_mid_arrivals] mid means
    set gaps {}
    foreach master $design(blocks) {
        set insertion [block_insertion $master $corner]
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] ne $master} continue
            set name [$inst getName]
            dict set gaps $name [expr {[dict get $means $corner] - [pin_mid_arrival $name/$design(clock_port) $corner] - $insertion}]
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

# Balance again on extracted wires: add a buffer while that brings an early block closer, and take off its own delay
# buffers while that brings a late one closer. Reload the parasitics after each edit with the given command, because
# an edit drops the extracted parasitics of the nets that it touches. No buffer is resized here: a replace_cell left
# the estimator with EST-0104 at the next reload. Give the nets whose routes a removal cut, since no cell of theirs
# moves.
proc balance_routed {buffer tolerance_ns reload} {
    global design
    set cut {}
    dict for {name gap} [block_gaps slow] {
        if {abs($gap) <= $tolerance_ns} continue
        set start $gap
        set step 0.1
        set added 0
        set removed 0
        while {$gap > $step / 2 && $added < 10} {
            delay_block_clock $name $buffer
            incr added
            eval $reload
            set before $gap
            set gap [dict get [block_gaps slow] $name]
            set step [expr {max($before - $gap, 0.02)}]
        }
        while {$gap < -$step / 2} {
            set iterm [[[ord::get_db_block] findInst $name] findITerm $design(clock_port)]
            set driver {}
            foreach term [[$iterm getNet] getITerms] {
                if {[$term isOutputSignal]} { set driver [$term getInst] }
            }
            if {$driver eq "" || ![string match ${name}_clock_delay* [$driver getName]]} break
            set nets {}
            foreach term [$driver getITerms] {
                set net [$term getNet]
                if {$net ne "NULL" && ![$net isSpecial]} { lappend nets [$net getName] }
            }
            remove_buffers [list [$driver getName]]
            lappend cut {*}$nets
            incr removed
            eval $reload
            set before $gap
            set gap [dict get [block_gaps slow] $name]
            set step [expr {max($gap - $before, 0.02)}]
        }
        puts [format "balance: %s was %.3f ns early, %d buffers added, %d removed, %.3f ns left" $name $start $added \
            $removed $gap]
    }
    return $cut
}

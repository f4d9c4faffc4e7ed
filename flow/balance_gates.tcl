# Gated clock balance

# Give the timer names of the registers below a clock gate, through the buffers of its subtree.
proc gate_registers {gate} {
    set registers {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential]} {
                if {[$inst findITerm CLK] ne "NULL"} { lappend registers [timer_name $inst] }
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    return $registers
}

# Give the mean of the registers' middle clock arrivals at one corner, in ns, from their timer clock pins.
proc mean_register_arrival {registers pins corner} {
    # bring arrivals up to date after an edit
    sta::worst_slack_cmd max
    set pattern "^\\S+ $corner \\S+ \\S+ \\^ \\(clock prop\\)"
    set sum 0.0
    foreach name $registers {
        set times {}
        foreach side {min max} {
            set paths [[lindex [[dict get $pins $name] vertices] 0] path_iterator [sta::parse_rise_fall_arg rise] $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {[regexp $pattern [$path tag]]} { lappend times [$path arrival] }
            }
            $paths finish
        }
        if {![llength $times]} { error "mean_register_arrival: no clock reaches $name at $corner" }
        set sum [expr {$sum + ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2e-9}]
    }
    return [expr {$sum / [llength $registers]}]
}

# Give the buffer that drives a leaf net.
proc leaf_driver {name} {
    set net [[ord::get_db_block] findNet $name]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {[$inst findITerm A] eq "NULL"} { error "balance_gates: leaf $name is driven by [$inst getName], no buffer" }
            return $inst
        }
    }
    error "balance_gates: leaf $name has no driver"
}

# Delay one group of registers with buffers until their mean clock arrival at the slow corner lies within the
# tolerance of the target, and give the number of buffers. A gate's buffers go after it and drive its whole load,
# so that they toggle only while it is open. A leaf's buffers go in front of its buffer, which keeps driving its
# registers, because a small buffer driving the leaf itself broke the clock slew limit.
proc delay_group {where registers pins target tolerance_ns buffer most_buffers prefix} {
    lassign $where kind inst
    set gap [expr {$target - [mean_register_arrival $registers $pins slow]}]
    set count 0
    while {$gap > $tolerance_ns && $count < $most_buffers} {
        lassign [$inst getLocation] x y
        set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        if {$kind eq "gate"} {
            insert_buffer -net [[[$inst findITerm GCLK] getNet] getName] -buffer_cell $buffer -location $location \
                -buffer_name ${prefix}_delay_$count -net_name ${prefix}_delayed_$count
        } else {
            insert_buffer -net [[[$inst findITerm A] getNet] getName] -load_pins [list [$inst getName]/A] \
                -buffer_cell $buffer -location $location -buffer_name ${prefix}_delay_$count \
                -net_name ${prefix}_delayed_$count
        }
        estimate_wires
        set gap [expr {$target - [mean_register_arrival $registers $pins slow]}]
        incr count
    }
    return [list $count $gap]
}

# Bring the gated registers and the ungated port registers to the late end of the ungated port registers' arrivals
# at the slow corner: each gate's subtree with buffers after the gate, and each early ungated leaf net that holds a
# port register with buffers in front of its registers. The tree builder hangs the gates on the macro tree, which is
# shallower than the register tree, so gated registers come up to 0.3 ns early, and the register tree spreads its
# few remaining sinks, the port registers among them, over 0.5 ns. Other ungated registers keep their place, since
# their paths are timed as they are. Gate buffers toggle only while their gate is open.
proc balance_gates {buffer gate_tolerance_ns leaf_tolerance_ns percentile most_buffers} {
    global kit
    set block [ord::get_db_block]
    set gates {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $kit(clock_gate)} { lappend gates $inst }
    }
    if {![llength $gates]} return

    # find the registers below each gate
    lassign [clock_mid_arrivals] mid means
    set pins {}
    foreach pin [sta::all_registers -clock_pins] {
        dict set pins [get_full_name [$pin instance]] $pin
    }
    set gated {}
    set below {}
    foreach gate $gates {
        set registers [gate_registers $gate]
        foreach name $registers {
            if {![dict exists $pins $name]} { error "balance_gates: the timer has no clock pin for $name" }
            dict set gated $name 1
        }
        dict set below [$gate getName] $registers
    }

    # group the ungated registers by their leaf net
    set leaves {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential]} continue
        set name [timer_name $inst]
        if {[dict exists $gated $name] || ![dict exists $mid $name]} continue
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
        dict lappend leaves [[$clock getNet] getName] $inst
    }

    # take the target at the late end of the ungated port registers
    set on_ports [port_registers $mid]
    set arrivals [lsort -real [lmap name [dict keys $on_ports] {
        if {[dict exists $gated $name]} continue
        dict get $mid $name slow
    }]]
    if {![llength $arrivals]} { error "balance_gates: no ungated register on a port path" }
    set target [lindex $arrivals [expr {int($percentile / 100.0 * ([llength $arrivals] - 1))}]]
    puts [format "balance gates: %d ungated port registers from %.3f to %.3f ns at slow, target %.3f ns; %d gates" \
        [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $target [llength $gates]]

    # delay the gated subtrees after their gates
    set added 0
    foreach gate $gates {
        set name [$gate getName]
        set registers [dict get $below $name]
        if {![llength $registers]} continue
        set before [expr {$target - [mean_register_arrival $registers $pins slow]}]
        lassign [delay_group [list gate $gate] $registers $pins $target \
            $gate_tolerance_ns $buffer $most_buffers [string map {/ _} $name]] count gap
        incr added $count
        puts [format "balance gates: %s, %d registers %.3f ns early at slow, %d buffers, then %.3f ns" \
            $name [llength $registers] $before $count $gap]
    }

    # delay the early ungated leaves that hold a port register, in front of their registers
    set index 0
    dict for {net insts} $leaves {
        set registers [lmap inst $insts {timer_name $inst}]
        if {![llength [lmap name $registers { expr {[dict exists $on_ports $name] ? $name : [continue]} }]]} continue
        set before [expr {$target - [mean_register_arrival $registers $pins slow]}]
        if {$before <= $leaf_tolerance_ns} continue
        lassign [delay_group [list leaf [leaf_driver $net]] $registers $pins \
            $target $leaf_tolerance_ns $buffer $most_buffers leaf_$index] count gap
        incr added $count
        incr index
        puts [format "balance gates: leaf %s, %d registers %.3f ns early at slow, %d buffers, then %.3f ns" \
            $net [llength $registers] $before $count $gap]
    }
    puts "balance gates: $added buffers added"
}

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

# Delay each gate's subtree with buffers after the gate until its registers' mean clock arrival lies within the
# tolerance of the ungated registers' mean at the slow corner. The tree builder hangs the gates on the macro tree and
# the ungated registers on a deeper register tree, so gated registers come early. The buffers toggle only while
# their gate is open.
proc balance_gates {buffer tolerance_ns most_buffers} {
    global kit
    set block [ord::get_db_block]
    set gates [lsearch -all -inline -exact -index 1 [lmap inst [$block getInsts] {
        list $inst [[$inst getMaster] getName]
    }] $kit(clock_gate)]
    set gates [lmap pair $gates {lindex $pair 0}]
    if {![llength $gates]} return

    # find the ungated registers' mean
    lassign [clock_mid_arrivals] mid means
    set pins {}
    foreach pin [sta::all_registers -clock_pins] {
        dict set pins [get_full_name [$pin instance]] $pin
    }
    set gated {}
    set below {}
    foreach gate $gates {
        set registers [gate_registers $gate]
        set unknown [lmap name $registers { expr {[dict exists $pins $name] ? [continue] : $name} }]
        if {[llength $unknown]} { error "balance_gates: the timer has no clock pin for [lindex $unknown 0]" }
        dict set below [$gate getName] $registers
        foreach name $registers { dict set gated $name 1 }
    }
    set ungated {}
    foreach name [dict keys $mid] {
        if {![dict exists $gated $name]} { lappend ungated $name }
    }
    set target {}
    foreach corner {slow fast} {
        set sum 0.0
        foreach name $ungated { set sum [expr {$sum + [dict get $mid $name $corner]}] }
        dict set target $corner [expr {$sum / [llength $ungated]}]
    }
    puts [format "balance gates: %d ungated registers at %.3f ns slow, %.3f ns fast; %d gates" [llength $ungated] \
        [dict get $target slow] [dict get $target fast] [llength $gates]]

    set added 0
    foreach gate $gates {
        set name [$gate getName]
        set registers [dict get $below $name]
        if {![llength $registers]} continue
        set gap [expr {[dict get $target slow] - [mean_register_arrival $registers $pins slow]}]
        set before $gap
        set count 0
        lassign [$gate getLocation] x y
        while {$gap > $tolerance_ns && $count < $most_buffers} {
            set net [[$gate findITerm GCLK] getNet]
            insert_buffer -net [$net getName] -buffer_cell $buffer \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name ${name}_delay_$count -net_name ${name}_delayed_$count
            estimate_wires
            set gap [expr {[dict get $target slow] - [mean_register_arrival $registers $pins slow]}]
            incr count
        }
        incr added $count
        set fast [expr {[dict get $target fast] - [mean_register_arrival $registers $pins fast]}]
        puts [format "balance gates: %s, %d registers %.3f ns early at slow, %d buffers, then %.3f ns slow, %.3f ns fast" \
            $name [llength $registers] $before $count $gap $fast]
    }
    puts "balance gates: $added buffers added"
}

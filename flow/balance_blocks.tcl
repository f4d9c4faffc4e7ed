# Block clock balance

# Give the middle of a block's own clock insertion, from its Liberty view.
proc block_insertion {lib} {
    set handle [open $lib]
    set text [read $handle]
    close $handle
    set values {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set pattern [format {timing_type\s*:\s*%s\s*;[^\{]*\{\s*values\("([^"]+)"\)} $kind]
        if {![regexp $pattern $text -> value]} { error "block_insertion: $lib has no $kind" }
        lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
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

# Delay each block's clock pin with buffers until its flops, by the middle of the view's insertion, come within the
# tolerance of the top registers' mean arrival at the slow corner.
proc balance_blocks {buffer tolerance_ns} {
    global design
    set block [ord::get_db_block]
    foreach master $design(blocks) {
        set insertion [block_insertion $design(block_dir)/${master}_slow.lib]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne $master} continue
            set name [$inst getName]
            set pin $name/$design(clock_port)
            set added 0
            while {1} {
                estimate_wires
                lassign [clock_mid_arrivals] mid means
                set gap [expr {[dict get $means slow] - [pin_mid_arrival $pin slow] - $insertion}]
                if {$gap < $tolerance_ns || $added >= 40} break
                set iterm [$inst findITerm $design(clock_port)]
                set box [$iterm getBBox]
                set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
                set y [ord::dbu_to_microns [$box yMax]]
                insert_buffer -net [[$iterm getNet] getName] -load_pins [list $pin] -buffer_cell $buffer \
                    -location [list $x [expr {$y + 2.0}]] -buffer_name ${name}_clock_delay -net_name ${name}_clock_delayed
                incr added
            }
            set fast_gap [expr {[dict get $means fast] - [pin_mid_arrival $pin fast] \
                - [block_insertion $design(block_dir)/${master}_fast.lib]}]
            puts [format "balance: %s delayed by %d buffers; its flops %.3f ns before the top's mean at slow, %.3f ns at fast" \
                $name $added $gap $fast_gap]
        }
    }
}

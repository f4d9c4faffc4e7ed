# Detours around the SRAM stack

# Buffer each net that joins pins on both sides of the macro stack at the stack's corners beside the column, so that
# repair and the router see the wire that the column carries. The buffers stand in lanes across the column. Nothing
# crosses the stack itself, since the SRAMs block Metal2 to Metal4. With clocks at 1 only the clock tree's nets are
# led round, once the tree is built, because the tree builder refuses a clock net that has buffers already.
proc buffer_around_macros {buffer offset_um lanes lane_pitch_um {clocks 0}} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend boxes [$inst getBBox] }
    }
    if {![llength $boxes]} { return }
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    set offset [ord::microns_to_dbu $offset_um]
    set column [expr {$x1 + $offset}]
    set lane_pitch [ord::microns_to_dbu $lane_pitch_um]
    set corner(south) [expr {$y0 - $offset}]
    set corner(north) [expr {$y1 + $offset}]
    # The macros' own pins lie on their edges.
    set edge [ord::microns_to_dbu 5.0]

    # find nets across the stack
    set crossing {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial] || [$net isDoNotTouch]} continue
        set iterms [$net getITerms]
        if {![llength $iterms]} continue
        set first [lindex $iterms 0]
        set clock [sta::is_clock [sta::find_pin [[$first getInst] getName]/[[$first getMTerm] getName]]]
        if {$clock != $clocks || (!$clocks && [llength [$net getBTerms]])} continue
        set driver ""
        set pins {south {} north {}}
        set west {}
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$bterm getIoType] eq "INPUT"} { set driver [expr {$y < $y0 ? "south" : "north"}] }
        }
        foreach iterm $iterms {
            lassign [$iterm getAvgXY] found x y
            set side [expr {$y < $y0 + $edge ? "south" : $y > $y1 - $edge ? "north" : ""}]
            if {$x < $column && $side ne ""} { dict set west $side 1 }
            if {[$iterm isOutputSignal]} {
                set driver $side
            } elseif {$side ne ""} {
                dict lappend pins $side [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            }
        }
        if {[dict size $west] < 2 || $driver eq ""} continue
        set far [expr {$driver eq "south" ? "north" : "south"}]
        if {![llength [dict get $pins $far]]} continue
        lappend crossing [$net getName] $driver $far
        puts "  [$net getName]: $driver to $far, [llength [dict get $pins $far]] loads across"
    }

    # add buffers at both corners
    set count 0
    foreach {name near far} $crossing {
        set net [$block findNet $name]
        set loads {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {($far eq "north" && $y > $y1 - $edge) || ($far eq "south" && $y < $y0 + $edge)} {
                lappend loads [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
        set x [ord::dbu_to_microns [expr {$column + ($count % $lanes) * $lane_pitch}]]
        set far_buffer [insert_buffer -net [sta::find_net $name] -load_pins $loads -buffer_cell [lindex $buffer 0] \
            -location [list $x [ord::dbu_to_microns $corner($far)]] \
            -buffer_name detour_far -net_name detour_far]
        set near_buffer [insert_buffer -net [sta::find_net $name] \
            -load_pins [sta::find_pin [get_full_name $far_buffer]/[lindex $buffer 1]] -buffer_cell [lindex $buffer 0] \
            -location [list $x [ord::dbu_to_microns $corner($near)]] \
            -buffer_name detour_near -net_name detour_near]
        incr count
    }

    global_connect
    puts "buffer_around_macros: $count nets led round the stack at x [ord::dbu_to_microns $column] um"
}

# Level views, one corner a session
source flow/openroad.tcl
set corner $::env(FLOW_CORNER)

# Load one corner only, because with several loaded every view gets the slow corner's clock-to-output.
load final [list $corner]

# Keep the clock port's driving cell out of the model, which would count it into every arc.
free_clock_port_drive
set ::clock_tree_built 1
read_constraints func

# extract parasitics
extract_parasitics -ext_model_file $kit(rcx_rules)
adjust_rc -res_factor $kit(res_factor,$corner) -cc_factor $kit(cap_factor,$corner) \
    -gndc_factor $kit(cap_factor,$corner)
write_spef $out/final_$corner.spef
read_spef $out/final_$corner.spef
report_wns
report_tns
report_worst_slack -min

# write Liberty
set lib $out/$design(top)_$corner.lib
write_timing_model -library_name $design(top)_$corner -cell_name $design(top) $lib

# write SDC and LEF once
if {$corner eq "slow"} {
    write_sdc -no_timestamp $out/final.sdc
    write_abstract_lef -bloat_occupied_layers $out/$design(top).lef
}

# Give clk_i clock tree paths from one set of sinks, because write_timing_model mixes the partitions' clock pins
# with the top's registers and can put the minimum above the maximum. The sinks are every flip-flop of the level
# and, at the top, every flip-flop inside the partitions, reached at the partition's clock pin plus the partition's
# own insertion at that pin's slew, so min and max are the earliest and latest flip-flop clock arrival.

# Time the tree without the OCV derate, as write_timing_model times every other arc of the model.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set clock [lindex [all_clocks] 0]
set port [get_ports $design(clock_port)]

# Give the clock arrivals at a pin as {edge transition side} ns, counted from the clock's edge at the port.
proc clock_arrivals {pin} {
    global clock
    set found {}
    foreach transition {rise fall} {
        foreach side {min max} {
            set paths [[lindex [$pin vertices] 0] path_iterator $transition $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ \S+ \S+ ([v^]) \(clock prop\)} [$path tag] -> mark]} continue
                set edge [expr {$mark eq "^" ? "rise" : "fall"}]
                dict set found [list $edge $transition $side] [expr {([$path arrival] - [$clock time $edge]) * 1e9}]
            }
            $paths finish
        }
    }
    return $found
}

# Give the earliest and latest arrival of each clock edge over the pins as {edge side} ns.
proc extremes {pins} {
    set found {}
    foreach pin $pins {
        dict for {key time} [clock_arrivals $pin] {
            lassign $key edge transition side
            if {[dict exists $found [list $edge $side]]} {
                set time [tcl::mathfunc::$side $time [dict get $found [list $edge $side]]]
            }
            dict set found [list $edge $side] $time
        }
    }
    foreach key {{rise min} {rise max} {fall min} {fall max}} {
        if {![dict exists $found $key]} { error "views: no [lindex $key 0] clock edge reaches the flip-flops" }
    }
    return $found
}

# Give {edge side} figures as the words "rise MIN MAX fall MIN MAX".
proc figure_words {found} {
    set words {}
    foreach edge {rise fall} {
        lappend words $edge [format %.5f [dict get $found [list $edge min]]] \
            [format %.5f [dict get $found [list $edge max]]]
    }
    return [join $words]
}

# Sort the sinks, and leave the SRAMs out as flat timing does.
set flops {}
set partitions {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {$cell eq $kit(sram)} continue
    if {$cell in $design(blocks)} {
        lappend partitions $pin
    } else {
        lappend flops $pin
    }
}
if {![llength $flops]} { error "views: no flip-flop of $design(top) is clocked" }
set instances {}
foreach block $design(blocks) {
    lappend instances {*}[get_cells -quiet -filter "ref_name == $block"]
}
if {[llength $partitions] != [llength $instances]} {
    error "views: [llength $instances] partitions but [llength $partitions] partition clock pins among the sinks"
}
set report [list "# clock tree sinks of $design(top) at $corner, in ns without the OCV derate" \
    "level $design(top) $corner $design(clock_port)" "registers [llength $flops]"]

# measure the level's own flip-flops
# A partition is also measured at the slews that the top's tree gives its clock pin, for the top's figures.
set slews 0.0
if {[info exists views(clock_slews)]} { lappend slews {*}$views(clock_slews) }
foreach slew $slews {
    set_input_transition $slew $port
    sta::find_timing
    set found [extremes $flops]
    if {$slew == 0.0} { set sinks $found }
    lappend report "slew [format %.5f $slew] [figure_words $found]"
}
set_input_transition 0.0 $port
sta::find_timing

# add the flip-flops inside each partition
foreach pin $partitions {
    set name [get_full_name [get_cells -of_objects $pin]]
    set block [get_property [get_cells -of_objects $pin] ref_name]

    # read the partition's own insertion
    set path $design(block_dir)/${block}_${corner}_clock_tree.rpt
    if {![file readable $path]} { error "views: no clock tree report $path, rerun the views of $block" }
    set handle [open $path]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    set rows {}
    set level ""
    foreach line $lines {
        if {[regexp {^slew (\S+) rise (\S+) (\S+) fall (\S+) (\S+)$} $line -> slew rise_min rise_max fall_min fall_max]} {
            lappend rows [dict create slew $slew rise,min $rise_min rise,max $rise_max fall,min $fall_min fall,max $fall_max]
        } elseif {![regexp {^level (\S+ \S+) } $line -> level] && ![regexp {^(#|registers |clock_tree_path )} $line]} {
            error "views: $path holds a line not understood: $line"
        }
    }
    if {$level ne "$block $corner" || [llength $rows] < 2} {
        error "views: $path is no report of $block at $corner with at least two slews"
    }

    # Interpolate the insertion at the pin's slew between the measured slews, and stop outside them.
    set arrivals [clock_arrivals $pin]
    set at {}
    set slew_at {}
    set inside {}
    foreach edge {rise fall} {
        foreach side {min max} {
            if {![dict exists $arrivals [list $edge $edge $side]]} {
                error "views: no $edge clock edge reaches $name upright"
            }
            dict set at [list $edge $side] [dict get $arrivals [list $edge $edge $side]]
            set slew [get_property $pin slew_${side}_$edge]
            dict set slew_at [list $edge $side] $slew
            set insertion ""
            foreach lower [lrange $rows 0 end-1] upper [lrange $rows 1 end] {
                set low [dict get $lower slew]
                set high [dict get $upper slew]
                if {$slew < $low || $slew > $high} continue
                set low_time [dict get $lower $edge,$side]
                set high_time [dict get $upper $edge,$side]
                set insertion [expr {$low_time + ($slew - $low) / ($high - $low) * ($high_time - $low_time)}]
                break
            }
            if {$insertion eq ""} { error "views: the $edge slew $slew ns at $name lies outside the slews of $path" }
            dict set inside [list $edge $side] $insertion
            set time [expr {[dict get $at [list $edge $side]] + $insertion}]
            dict set sinks [list $edge $side] [tcl::mathfunc::$side $time [dict get $sinks [list $edge $side]]]
        }
    }
    lappend report "partition $name $block pin [figure_words $at] slew [figure_words $slew_at]\
        insertion [figure_words $inside]"
}
foreach edge {rise fall} {
    if {[dict get $sinks [list $edge min]] > [dict get $sinks [list $edge max]]} {
        error "views: the earliest $edge clock arrival lies after the latest"
    }
}
lappend report "clock_tree_path [figure_words $sinks]"

# find the clock pin group
set handle [open $lib]
set text [read $handle]
close $handle
set head "pin(\"$design(clock_port)\") \{"
set start [string first $head $text]
if {$start < 0 || [string first $head $text [expr {$start + 1}]] >= 0} {
    error "views: $lib has no single pin group $design(clock_port)"
}
set depth 0
for {set end [expr {$start + [string length $head] - 1}]} {$end < [string length $text]} {incr end} {
    switch -- [string index $text $end] {
        "\{" { incr depth }
        "\}" { if {[incr depth -1] == 0} break }
    }
}
set group [string range $text $start $end]

# Replace the figures in place, and stop on a clock pin group that holds anything but the two scalar clock tree
# paths that write_timing_model writes.
set shape {timing\(\) \{\s*timing_sense : positive_unate;\s*timing_type : (min|max)_clock_tree_path;\s*}
append shape {cell_rise\(scalar\) \{\s*values\("([^"]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([^"]+)"\);\s*\}\s*\}}
set matches [regexp -all -inline -indices $shape $group]
set sides [lsort [lmap {match side rise fall} $matches { string range $group {*}$side }]]
set timings [regexp -all {timing\(\)} $group]
if {$timings != 2 || $sides ne {max min}} {
    error "views: the $design(clock_port) group of $lib holds $timings timing groups and\
        [llength $sides] scalar clock tree paths, not one min and one max"
}
foreach {fall rise side match} [lreverse $matches] {
    set side [string range $group {*}$side]
    set group [string replace $group {*}$fall [format %.5f [dict get $sinks [list fall $side]]]]
    set group [string replace $group {*}$rise [format %.5f [dict get $sinks [list rise $side]]]]
}
set handle [open $lib.new w]
puts -nonewline $handle [string replace $text $start $end $group]
close $handle
file rename -force $lib.new $lib

# write the clock tree report
set handle [open $out/$design(top)_${corner}_clock_tree.rpt w]
puts $handle [join $report \n]
close $handle
puts "views: clock tree paths at $design(clock_port) [figure_words $sinks] ns over [llength $flops] flip-flops\
    and [llength $partitions] partitions"
puts "views: $design(top) $corner from final.odb"

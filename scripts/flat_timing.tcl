# Flat timing across the levels

# settings
proc setting {name default} {
    if {[info exists ::env(FLAT_$name)]} { return $::env(FLAT_$name) }
    return $default
}

set mode [setting MODE func]
set corner [setting CORNER slow]
set clocks [setting CLOCKS propagated]
set top_netlist [setting TOP_NETLIST build/signoff/gourami_sbr/layout/final.v]
set part_netlist [setting PART_NETLIST build/signoff/stub_finder/layout/final.v]
set corner_file [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set top_spef [setting TOP_SPEF build/signoff/gourami_sbr/parasitics/$corner_file.spef]
set part_spef [setting PART_SPEF build/signoff/stub_finder/parasitics/$corner_file.spef]
set sdc [setting SDC constraints/gourami_sbr.$mode.sdc]
set report_file [setting REPORT build/signoff_scripts/flat_${mode}_$corner.rpt]
set partitions {u_part0 u_part1 u_part2 u_part3}

# checks by corner
set checks [dict get {slow {max min} fast {min}} $corner]

# Close setup with a margin, so that the result does not hang on which extraction is read. Hold the partitions' flops
# within a tolerance of the top's registers at every corner.
set setup_margin [setting SETUP_MARGIN 0.05]
set skew_limit [setting SKEW_LIMIT 0.05]

# partition port budgets: input and output delay outside the partition
set budget(in) [dict get {func 4.5 shift 20.0} $mode]
set budget(out) [dict get {func 4.0 shift 20.0} $mode]
# In func the scan ports carry no data, so only their flat slack is judged there.
set budget_free [dict get {func {scan_in_i scan_out_o} shift {}} $mode]

# report helpers
set lines {}
set problems {}

proc say {text} {
    global lines
    lappend lines $text
    puts $text
}

proc fail {text} {
    global problems
    lappend problems $text
    say "FAIL: $text"
}

proc finish {} {
    global lines problems report_file
    say [expr {[llength $problems] ? "FLAT FAIL" : "FLAT PASS"}]
    file mkdir [file dirname $report_file]
    set handle [open $report_file w]
    puts $handle [join $lines \n]
    close $handle
    exit [expr {[llength $problems] ? 1 : 0}]
}

proc ns {seconds} { format %.3f [expr {$seconds * 1e9}] }

# check inputs
# Read the platform's Liberty, as the flow and sign-off do, because the kit's own copies in libs.ref are of another
# release and read the merge to sort paths 0.19 ns slower in run flat-3.
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set libs [dict get {
    slow {sg13g2_stdcell_slow_1p08V_125C.lib RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib}
    fast {sg13g2_stdcell_fast_1p32V_m40C.lib RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib}
} $corner]
say "flat timing: mode $mode, corner $corner, [join [lmap check $checks {dict get {max setup min hold} $check}] { and }]"
say "netlists: $top_netlist, $part_netlist at [join $partitions {, }]"
set needed [list $top_netlist $part_netlist $sdc {*}[lmap lib $libs {file join $kit $lib}]]
foreach spef [list $top_spef $part_spef] {
    if {$spef ne ""} { lappend needed $spef }
}
foreach file $needed {
    if {![file readable $file]} { fail "cannot read $file" }
}

# Run in sta, because openroad's link_design builds a database and wants the LEF of every cell first.
if {[info commands ::ord::get_db] ne ""} { fail "run this script with sta, not openroad" }
if {[llength $problems]} finish

# read the design
foreach lib $libs {
    read_liberty [file join $kit $lib]
}
read_verilog $top_netlist
read_verilog $part_netlist
sta::redirect_string_begin
set broken [catch {link_design gourami_sbr} message]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$broken} {
    fail "link_design: $message"
    finish
}

# check the link
set boxes [lmap {line instance} [regexp -all -inline -line {black box for (\S+?)\.?$} $messages] { set instance }]
if {[llength $boxes]} { fail "link_design made black boxes of unknown modules, the first at [join $boxes {, }]" }
set linked {}
foreach name $partitions {
    set cell [get_cells -quiet $name]
    if {$cell eq ""} {
        fail "$name is missing from $top_netlist"
    } elseif {![get_property $cell is_hierarchical] || [get_property $cell ref_name] ne "stub_finder"} {
        fail "$name is not linked to the stub_finder netlist"
    } else {
        lappend linked $name
    }
}
set unlinked {}
set leaves 0
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    incr leaves
    if {[get_property $cell liberty_cell] eq ""} { lappend unlinked [get_full_name $cell] }
}
say "link: $leaves leaf cells, [llength $unlinked] without Liberty [lrange $unlinked 0 4]"
if {[llength $unlinked]} { fail "[llength $unlinked] leaf cells have no Liberty cell" }

# read parasitics
if {$top_spef eq "" || $part_spef eq ""} {
    say "**********************************************************************"
    set bare [lmap {level spef} [list top $top_spef partition $part_spef] {
        if {$spef ne ""} continue
        set level
    }]
    say "** NO PARASITICS: no SPEF was given for the [join $bare { and the }]."
    say "** Those nets are timed without wire delay and nothing is estimated. This is no sign-off run."
    say "**********************************************************************"
    fail "parasitics missing"
}
if {$top_spef ne ""} {
    read_spef $top_spef
}
if {$part_spef ne ""} {
    foreach name $partitions {
        read_spef -path $name $part_spef
    }
}

# Read the SDC with the tree marked as built, so that its port delays count from the mean arrival as in sign-off.
if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
} else {
    fail "clocks left ideal at the caller's request"
}
sta::redirect_string_begin
set broken [catch {read_sdc $sdc} message]
set messages [sta::redirect_string_end]
if {$broken} { fail "read_sdc: $message" }
set missing [regexp -all -line {not found|matches nothing} $messages]
if {$missing} { fail "$sdc: $missing constraints name objects that do not exist" }
if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
}

# check annotation
# A driver whose net reaches no load, such as the tree builder's dummy loads, carries no parasitics and is left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "report_parasitic_annotation printed nothing that could be read: [string trim $annotation]"
} else {
    set listed [lmap line [regexp -all -inline -line {^\s+\S+$} $annotation] {string trim $line}]
    if {[llength $listed] != $unannotated + $partial} {
        fail "report_parasitic_annotation listed [llength $listed] drivers for $unannotated + $partial"
    }
    set loaded {}
    set dangling 0
    foreach name $listed {
        set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
        if {$net eq "" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            incr dangling
        } else {
            lappend loaded $name
        }
    }
    say "annotation: $unannotated drivers unannotated, $partial partially; $dangling of them drive no load"
    if {[llength $loaded]} {
        fail "[llength $loaded] loaded drivers not fully annotated, the first [join [lrange $loaded 0 9] {, }]"
    }
}

# report worst slack
set clock [lindex [all_clocks] 0]
set period [get_property $clock period]
set worst {}
foreach check $checks {
    set slack [sta::worst_slack_cmd $check]
    set total [sta::total_negative_slack_cmd $check]
    dict set worst $check [ns $slack]
    say "[dict get {max setup min hold} $check]: worst slack [ns $slack] ns, total negative [ns $total] ns"
    set least [expr {$check eq "max" ? $setup_margin : 0.0}]
    if {$slack < $least * 1e-9} { fail "[dict get {max setup min hold} $check] slack [ns $slack] ns, under $least ns" }
}

# list the worst endpoints
foreach check $checks {
    foreach path [lrange [find_timing_paths -path_delay $check -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] 0 4] {
        say [format "  worst %s: %.3f ns at %s from %s" [dict get {max setup min hold} $check] \
            [get_property $path slack] [get_full_name [get_property $path endpoint]] \
            [get_full_name [get_property $path startpoint]]]
    }
}

# measure each partition's clock
# An ideal clock arrives at 0, whatever delay the timer has stored at the pins.
set registers [all_registers -edge_triggered -clock_pins]
set arrivals {}
foreach pin $registers {
    set name [get_full_name $pin]
    set owner [lindex [split $name /] 0]
    if {$owner ni $partitions} { set owner top }
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    if {$clocks ne "propagated"} {
        dict lappend arrivals $owner 0.0
        continue
    }
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {max min} {
        set iterator [$vertex path_iterator rise $side]
        while {[$iterator has_next]} {
            set path [$iterator next]
            if {[regexp {\(clock prop\)} [$path tag]]} { dict lappend times $side [$path arrival] }
        }
        $iterator finish
    }
    if {[dict exists $times min] && [dict exists $times max]} {
        set early [tcl::mathfunc::min {*}[dict get $times min]]
        set late [tcl::mathfunc::max {*}[dict get $times max]]
        dict lappend arrivals $owner [list $early $late [expr {($early + $late) / 2}]]
    }
}
# Give the mean of one column (0 early, 1 late, 2 middle) of a level's arrivals.
proc mean_of {name column} {
    global arrivals
    set times [lmap entry [dict get $arrivals $name] {lindex $entry $column}]
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

set mean {}
set means {}
foreach name [concat $linked top] {
    if {![dict exists $arrivals $name]} {
        fail "no clock reaches the flip-flops of $name"
        foreach column {0 1 2} { dict set mean $name $column 0.0 }
        continue
    }
    foreach column {0 1 2} { dict set mean $name $column [mean_of $name $column] }
    lappend means [format "%s %s (%s to %s) ns, %d" $name [ns [dict get $mean $name 2]] [ns [dict get $mean $name 0]] \
        [ns [dict get $mean $name 1]] [llength [dict get $arrivals $name]]]
}
say "clock at the flip-flops, mean of the middle (of early, of late): [join $means {, }]"

# check the skew between the levels
foreach name $linked {
    set offset [expr {([dict get $mean top 2] - [dict get $mean $name 2]) * 1e9}]
    say [format "skew: %s flops %.3f ns before the top's registers" $name $offset]
    if {abs($offset) > $skew_limit} {
        fail [format "%s flops lie %.3f ns from the top's registers, over %.3f ns" $name $offset $skew_limit]
    }
}

# Bound each crossing at the pin by its partition's mean clock arrival M, as the partition's own constraints do.
# An input must arrive between M and M + budget, and an output must leave between M and M + period - budget.
# Those constraints count from a reference register's clock, late for setup and early for hold, so M is the mean of
# the late arrivals in the setup check and of the early ones in the hold check.
# The clock uncertainty is left out here, because the flat slack already charges it at the capturing flip-flop.
set bound(in,max) $budget(in)
set bound(in,min) 0.0
set bound(out,max) [expr {$period - $budget(out)}]
set bound(out,min) 0.0
say [format "bounds at the pin: inputs M to M + %.3f ns, outputs M to M + %.3f ns, period %.3f ns" \
    $bound(in,max) $bound(out,max) $period]

# An input's arrival is taken at its first cells inside the partition, an output's at its driver inside, so the
# wire of under 50 um between that cell and the pin is counted on the partition's side.
set ports {}
set pins {}
set untimed {}
set counts [dict create crossing 0 constant 0 clock 0 unconnected 0 over 0]
foreach name $linked {
    foreach hpin [get_pins $name/*] {
        set port [regsub {\[\d+\]$} [string range [get_full_name $hpin] [string length $name/] end] ""]
        set direction [dict get {input in output out} [get_property $hpin direction]]
        set inside {}
        set iterator [$hpin connected_pin_iterator]
        while {[$iterator has_next]} {
            set pin [$iterator next]
            if {[$pin is_hierarchical] || ![string match $name/* [get_full_name $pin]]} continue
            if {($direction eq "in" && [$pin is_load]) || ($direction eq "out" && [$pin is_driver])} {
                lappend inside $pin
            }
        }
        $iterator finish
        if {![llength $inside]} {
            dict incr counts unconnected
            continue
        }
        if {[lsearch -exact [lmap pin $inside {sta::is_clock $pin}] 1] >= 0} {
            dict incr counts clock
            continue
        }
        if {[sta::pin_sim_logic_value [lindex $inside 0]] in {0 1}} {
            dict incr counts constant
            continue
        }
        dict incr counts crossing
        dict incr pins [list $port $direction]
        foreach check $checks {
            set reference [dict get $mean $name [dict get {min 0 max 1} $check]]
            set latest {}
            set least {}
            foreach pin $inside {
                # Take the arrival from the worst path, because get_property's arrival crashes OpenSTA on a constant pin.
                set vertex [lindex [$pin vertices] 0]
                set path [sta::vertex_worst_arrival_path $vertex $check]
                if {$path ne "NULL"} {
                    set time [expr {([$path arrival] - $reference) * 1e9}]
                    set latest [expr {$latest eq "" ? $time : ($check eq "max" ? max($latest, $time) : min($latest, $time))}]
                }
                set slack [get_property $pin slack_$check]
                if {[string is double -strict $slack]} {
                    set least [expr {$least eq "" ? $slack : min($least, $slack)}]
                }
            }
            if {$latest eq ""} {
                lappend untimed [get_full_name $hpin]
                continue
            }
            set margin [expr {$check eq "max" ? $bound($direction,max) - $latest : $latest - $bound($direction,min)}]
            if {$margin < 0 && $port ni $budget_free} { dict incr counts over }
            set key [list $port $direction $check]
            if {![dict exists $ports $key]} {
                dict set ports $key [list $margin $latest [get_full_name $hpin] $least]
                continue
            }
            lassign [dict get $ports $key] worst_margin worst_time where worst_slack
            if {$margin < $worst_margin} {
                lassign [list $margin $latest [get_full_name $hpin]] worst_margin worst_time where
            }
            if {$least ne "" && ($worst_slack eq "" || $least < $worst_slack)} { set worst_slack $least }
            dict set ports $key [list $worst_margin $worst_time $where $worst_slack]
        }
    }
}

# report crossings by port
set header [format "%-16s %-3s %5s" port dir pins]
foreach check $checks {
    append header [format " | %-5s %8s %8s %8s %-28s" [dict get {max setup min hold} $check] slack at-M margin "worst pin"]
}
say ""
say $header
foreach key [lsort -unique [lmap key [dict keys $ports] {lrange $key 0 1}]] {
    lassign $key port direction
    set row [format "%-16s %-3s %5d" $port $direction [dict get $pins $key]]
    foreach check $checks {
        if {![dict exists $ports [list $port $direction $check]]} {
            append row [format " | %-5s %8s %8s %8s %-28s" "" - - - -]
            continue
        }
        lassign [dict get $ports [list $port $direction $check]] margin latest where least
        set slack [expr {$least eq "" ? "-" : [format %.3f $least]}]
        set verdict [expr {$port in $budget_free ? "free" : ($margin < 0 ? "OVER" : "ok")}]
        append row [format " | %-5s %8s %8.3f %8.3f %-28s" $verdict $slack $latest $margin $where]
    }
    say $row
}
say ""
if {[llength $budget_free]} { say "free: [join $budget_free {, }] carry no data in $mode, so only their slack is judged" }
if {[dict get $counts over]} { fail "[dict get $counts over] crossing checks over their bound" }
if {[llength $untimed]} { fail "[llength $untimed] crossing checks without an arrival: [lrange [lsort -unique $untimed] 0 4]" }

# summarise
set figures [lmap check $checks {format "%s WNS %s ns" [dict get {max setup min hold} $check] [dict get $worst $check]}]
say [format "summary %s %s: %s; %d crossing pins, %d checks over their bound, %d untimed; left out %d constant, %d clock, %d unconnected" \
    $mode $corner [join $figures {, }] [dict get $counts crossing] [dict get $counts over] [llength $untimed] \
    [dict get $counts constant] [dict get $counts clock] [dict get $counts unconnected]]
finish

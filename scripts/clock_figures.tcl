# Clock figures of the top for the integration notes, one corner a session:
#   env FLOW_CFG=flow/gourami_sbr.cfg.tcl FLOW_OUT=build/gourami_sbr FLOW_CORNER=slow FLOW_THREADS=4 \
#       openroad -exit scripts/clock_figures.tcl
# (make clock-figures runs all three corners). It reads the final database with the extracted SPEF of its corner
# and the functional SDC, with the SDC's driving cell on clk_i, and prints:
#   - sign-off's mean clock arrival (mean_clock_arrival of /opt/signoff/sdc.tcl), which every budget counts from;
#   - the top's registers' clock arrivals without the 5% OCV derate: count, mean, earliest, latest and their spread;
#   - the port registers (a D pin on an input pin's net, or a Q pin on an output pin's net, through buffers and
#     delay cells) and the largest offset of their arrival from the mean clock arrival;
#   - the arrival at each partition's clock pin;
#   - the clock tree paths (min and max, rise and fall) that the level's Liberty view gives clk_i.
# It fails if any of these cannot be found.
source flow/openroad.tcl
set corner $::env(FLOW_CORNER)
load final [list $corner]
set ::clock_tree_built 1
read_constraints func
read_spef $out/final_$corner.spef
source /opt/signoff/sdc.tcl
set mean_arrival [mean_clock_arrival core_clk]
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# clock arrival at every register of the top (flops only, no clock gates)
set arrival [dict create]
foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {[[[sta::sta_to_db_inst $cell] getMaster] findMTerm Q] eq "NULL"} continue
    dict set arrival [[sta::sta_to_db_inst $cell] getName] [get_property $pin arrival_max_rise]
}
set values [dict values $arrival]
if {![llength $values]} { error "clock figures: no register of the top found" }
set sum 0.0
foreach v $values { set sum [expr {$sum + $v}] }
set earliest [tcl::mathfunc::min {*}$values]
set latest [tcl::mathfunc::max {*}$values]
puts [format "clock figures %s: mean clock arrival %.3f ns (sign-off's mean_clock_arrival)" $corner $mean_arrival]
puts [format "clock figures %s: %d registers, mean %.3f ns, earliest %.3f, latest %.3f, spread %.3f ns" \
    $corner [llength $values] [expr {$sum / [llength $values]}] $earliest $latest [expr {$latest - $earliest}]]

# registers on the pins' nets, through buffers and delay cells
proc pin_registers {net side depth} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set through [regexp {_buf_|_dlygate} [$master getName]]
        if {$side eq "input" && [$iterm isInputSignal]} {
            if {[[$iterm getMTerm] getName] eq "D" && [$master findMTerm SCD] ne "NULL"} {
                lappend found [$inst getName]
            } elseif {$through && $depth < 4 && [[$inst findITerm X] getNet] ne "NULL"} {
                lappend found {*}[pin_registers [[$inst findITerm X] getNet] $side [expr {$depth + 1}]]
            }
        } elseif {$side eq "output" && [$iterm isOutputSignal]} {
            if {[[$iterm getMTerm] getName] eq "Q" && [$master findMTerm SCD] ne "NULL"} {
                lappend found [$inst getName]
            } elseif {$through && $depth < 4 && [[$inst findITerm A] getNet] ne "NULL"} {
                lappend found {*}[pin_registers [[$inst findITerm A] getNet] $side [expr {$depth + 1}]]
            }
        }
    }
    return $found
}
set count 0
set largest 0.0
set at ""
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL"} continue
    set side [expr {[$bterm getIoType] eq "INPUT" ? "input" : "output"}]
    foreach name [pin_registers $net $side 0] {
        if {![dict exists $arrival $name]} continue
        incr count
        set offset [expr {abs([dict get $arrival $name] - $mean_arrival)}]
        if {$offset > $largest} { set largest $offset; set at $name }
    }
}
if {!$count} { error "clock figures: no port register found" }
puts [format "clock figures %s: %d port registers, largest offset from the mean clock arrival %.3f ns at %s" \
    $corner $count $largest $at]

foreach block [get_cells -filter "ref_name == stub_finder"] {
    set pin [get_pins [get_full_name $block]/clk_i]
    puts [format "clock figures %s: %s clock pin at %.3f ns" $corner [get_full_name $block] \
        [get_property $pin arrival_max_rise]]
}

# the clock tree paths in the level's Liberty view
set lib $out/$design(top)_$corner.lib
set file [open $lib]
set text [read $file]
close $file
if {![regexp {pin\("clk_i"\) \{(.*?)\n    \}} $text -> clock_pin]} { error "clock figures: no clk_i in $lib" }
foreach type {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $type;\[^\}\]*cell_rise\[^\}\]*values\\(\"(\[0-9.\]+)\"\\)\[^\}\]*\}\[^\}\]*cell_fall\[^\}\]*values\\(\"(\[0-9.\]+)\"\\)" \
            $clock_pin -> rise fall]} {
        error "clock figures: no $type at clk_i in $lib"
    }
    puts [format "clock figures %s: Liberty %s rise %.3f ns, fall %.3f ns" $corner $type $rise $fall]
}

# Run-time SRAM Liberty

# usage: tclsh flow/macro_views.tcl SETTINGS CORNER TARGET
if {![info exists ::env(FLOW_HOME)]} { set ::env(FLOW_HOME) "" }
source [lindex $argv 0]
lassign $argv settings_file corner target_lib
set source_lib $kit(sram_lib,$corner)
set handle [open $source_lib]
set text [read $handle]
close $handle

# The kit's SRAM views give max_capacitance in farads while their unit is the picofarad, which reads as a limit
# of zero and stops repair_design. Convert every such value to picofarads.
set fixed 0
set found [regexp -all -inline -indices {max_capacitance\s*:\s*"?([0-9.eE+-]+)"?\s*;} $text]
foreach {value match} [lreverse $found] {
    set farads [string range $text {*}$value]
    if {$farads >= 1e-6} continue
    set text [string replace $text {*}$match [format "max_capacitance : %g ;" [expr {$farads * 1e12}]]]
    incr fixed
}
if {!$fixed} {
    puts stderr "macro_views: no max_capacitance in farads found in $source_lib"
    exit 1
}
file mkdir [file dirname $target_lib]
set handle [open $target_lib w]
puts -nonewline $handle $text
close $handle
puts "macro_views: [file tail $target_lib], $fixed limits in picofarads"

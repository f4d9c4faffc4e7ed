# RTL sources of a level

package require json

proc level_sources {top} {
    # FLOW_RTL_<top> replaces the project's list, to try the flow on RTL kept elsewhere.
    if {[info exists ::env(FLOW_RTL_$top)] && $::env(FLOW_RTL_$top) ne ""} {
        return [list $::env(FLOW_RTL_$top) {}]
    }
    set json designs/$top.json
    if {[file exists $json]} {
        set file [open $json]
        set description [json::json2dict [read $file]]
        close $file
        set includes {}
        if {[dict exists $description inc] && [dict get $description inc] ne "null"} {
            set includes [dict get $description inc]
        }
        return [list [dict get $description files] $includes]
    }

    # Fall back to every file in rtl/ until the design description exists.
    return [list [lsort [glob -nocomplain rtl/*.sv]] {}]
}

if {[info exists argv0] && [file tail $argv0] eq "sources.tcl"} {
    lassign [level_sources [lindex $argv 0]] files includes
    if {![llength $files]} {
        puts stderr "no RTL found for [lindex $argv 0]"
        exit 1
    }
    foreach path $files { puts $path }
}

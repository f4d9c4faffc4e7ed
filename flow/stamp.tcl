# Stage input stamp

package require sha256

# usage: tclsh flow/stamp.tcl STAMP SETTINGS ARRAYS UPSTREAM FILE...
if {![info exists ::env(FLOW_HOME)]} { set ::env(FLOW_HOME) "" }
source [lindex $argv 1]
lassign $argv stamp_file settings_file stage_arrays upstream_stamp
set input_files [lrange $argv 4 end]

# hash stage settings
set text ""
foreach array_name $stage_arrays {
    if {![array exists $array_name]} {
        puts stderr "stamp: $settings_file has no $array_name settings"
        exit 1
    }
    foreach key [lsort [array names $array_name]] {
        append text "$array_name\($key) [set ${array_name}($key)]\n"
    }
}

# hash upstream stamp, files
if {$upstream_stamp ne ""} { set input_files [linsert $input_files 0 $upstream_stamp] }
foreach path $input_files {
    if {![file readable $path]} {
        puts stderr "stamp: cannot read $path"
        exit 1
    }
    append text "$path [sha2::sha256 -hex -filename $path]\n"
}

# Rewrite the stamp only on a change, so that make redoes the stage for new content and never for a date alone.
set hash [sha2::sha256 -hex $text]
set old ""
if {[file exists $stamp_file]} {
    set handle [open $stamp_file]
    set old [string trim [read $handle]]
    close $handle
}
if {$old ne $hash} {
    set handle [open $stamp_file w]
    puts $handle $hash
    close $handle
    puts "[file rootname [file tail $stamp_file]]: inputs changed"
}

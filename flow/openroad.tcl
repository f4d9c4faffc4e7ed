# OpenROAD session set-up

source $::env(FLOW_CFG)
set out $::env(FLOW_OUT)
set_thread_count $::env(FLOW_THREADS)

# Read the technology, cells and macros, and each corner's Liberty.
proc read_views {{corners {slow fast}}} {
    global kit design
    read_lef $kit(tech_lef)
    read_lef $kit(cell_lef)
    read_lef $kit(sram_lef)
    foreach block $design(blocks) {
        read_lef $design(block_dir)/$block.lef
    }
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner $kit(lib,$corner)
        foreach lib $design(macro_libs,$corner) {
            read_liberty -corner $corner $lib
        }
        foreach block $design(blocks) {
            read_liberty -corner $corner $design(block_dir)/${block}_$corner.lib
        }
    }
}

proc load {stage {corners {slow fast}}} {
    global out
    read_views $corners
    read_db $out/$stage.odb
}

# Read a mode's SDC and stop on any name in it that matches nothing.
proc read_constraints {mode} {
    global design
    tee -variable messages [list read_sdc $design(sdc,$mode)]
    set missing [regexp -all -line {not found|matches nothing} $messages]
    if {$missing} {
        error "$design(sdc,$mode): $missing constraint(s) name objects that do not exist"
    }
}

# Leave the clock port without the SDC's driving cell, because the level above drives it with a cell of its own.
proc free_clock_port_drive {} {
    rename ::set_driving_cell ::set_driving_cell_on_all
    proc ::set_driving_cell {args} {
        global design
        set ports {}
        foreach port [lindex $args end] {
            if {[get_full_name $port] ne $design(clock_port)} { lappend ports $port }
        }
        set_driving_cell_on_all {*}[lrange $args 0 end-1] $ports
    }
}

proc estimate_wires {} {
    global kit cts
    source $kit(rc)
    if {[info exists cts(wire_rc)]} {
        lassign $cts(wire_rc) resistance capacitance
        foreach corner $kit(corners) {
            if {[sta::find_scene $corner] eq "NULL"} continue
            set_wire_rc -clock -corner $corner -resistance $resistance \
                -capacitance [expr {$capacitance * $kit(cap_factor,$corner)}]
        }
    }
    estimate_parasitics -placement
}

# Stop on any timing endpoint that no constraint reaches.
proc check_constrained {} {
    tee -variable messages {check_setup -verbose -unconstrained_endpoints}
    if {[regexp -line {unconstrained endpoint} $messages]} {
        error "unconstrained endpoints found"
    }
}

# Stop on a macro that is unplaced, off the site grid or overlapping another.
proc check_macros {} {
    global kit
    set block [ord::get_db_block]
    set site [ord::microns_to_dbu $kit(site_um)]
    set row [ord::microns_to_dbu $kit(row_um)]
    set core [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            error "macro $name is [$inst getPlacementStatus], not fixed"
        }
        set box [$inst getBBox]
        set x [expr {[$box xMin] - [$core xMin]}]
        set y [expr {[$box yMin] - [$core yMin]}]
        if {$x % $site || $y % $row} {
            error "macro $name at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) um from the core origin\
                is off the site and row grid"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        foreach {other ox0 oy0 ox1 oy1} $boxes {
            if {[$box xMin] < $ox1 && $ox0 < [$box xMax] && [$box yMin] < $oy1 && $oy0 < [$box yMax]} {
                error "macro $name overlaps $other"
            }
        }
        lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    puts "macros: [expr {[llength $boxes] / 5}] placed legally"
}

# Stop on a supply pin of any instance that has no net.
proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                if {$open < 10} { puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
                incr open
            }
        }
    }
    if {$open} { error "$open supply pins are not connected" }
    puts "supplies: every supply pin connected"
}

# Stop on a supply net whose grid leaves a shape or an instance pin unconnected.
proc check_grid {} {
    global design
    foreach net $design(supplies) {
        tee -variable messages [list check_power_grid -net $net]
        if {[regexp -line {(WARNING|ERROR) PSM} $messages] || ![regexp "All shapes on net $net are connected" $messages]} {
            error "the $net grid is not fully connected"
        }
    }
}

proc save {stage} {
    global out
    write_db $out/$stage.odb
}

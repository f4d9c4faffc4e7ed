# ECO edit commands

set ::eco_added {}

proc eco_add_inst {name master} {
    global block
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} { error "eco: cannot add $name ($master)" }
    dict set ::eco_added $name 1
}

proc eco_add_net {name} {
    global block
    odb::dbNet_create $block $name
}

proc eco_connect {inst pin net} {
    global block
    [[$block findInst $inst] findITerm $pin] connect [$block findNet $net]
}

proc eco_disconnect {inst pin} {
    global block
    [[$block findInst $inst] findITerm $pin] disconnect
}

proc eco_remove_inst {inst net} {
    global block
    odb::dbInst_destroy [$block findInst $inst]
    set net [$block findNet $net]
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}

proc eco_place {inst x y} {
    global block
    set inst [$block findInst $inst]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Give the cells and nets that repair adds the patch's prefix too.
proc prefix_new_cells {before} {
    global eco
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] || [dict exists $::eco_added $name] || [string match "$eco(prefix)*" $name]} {
            continue
        }
        $inst rename $eco(prefix)$name
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || ![$iterm isOutputSignal]} continue
            if {![string match "$eco(prefix)*" [$net getName]]} { $net rename $eco(prefix)[$net getName] }
        }
    }
}

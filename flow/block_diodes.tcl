# Partition antenna diodes

# Add a diode beside each partition input pin and beside each gate that a partition drives. Nets that reach a chip
# port are left out, because the pad protects them.
proc place_block_diodes {diode} {
    lassign $diode master_name pin_name
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "place_block_diodes: no cell $master_name" }
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
            set places {}
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                lappend places {*}[outside_box $box $x $y]
            } elseif {[$iterm isOutputSignal]} {
                foreach sink [$net getITerms] {
                    if {![$sink isInputSignal] || [[[$sink getInst] getMaster] isBlock]} continue
                    lassign [[$sink getInst] getLocation] x y
                    lappend places $x $y
                }
            }
            foreach {x y} $places {
                set cell [odb::dbInst_create $block $master "block_diode_$count"]
                $cell setLocation $x $y
                $cell setPlacementStatus PLACED
                [$cell findITerm $pin_name] connect $net
                incr count
            }
        }
    }
    puts "place_block_diodes: $count diodes"
}

# Step just past the nearest edge of the box.
proc outside_box {box x y} {
    set step [ord::microns_to_dbu 2.0]
    set gaps [list [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
        [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
    set edge [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
    switch $edge {
        west { return [list [expr {[$box xMin] - $step - [ord::microns_to_dbu 1.44]}] $y] }
        east { return [list [expr {[$box xMax] + $step}] $y] }
        south { return [list $x [expr {[$box yMin] - $step - [ord::microns_to_dbu 3.78]}]] }
        north { return [list $x [expr {[$box yMax] + $step}]] }
    }
}

# Port registers

# Move every flop whose D pin is on an input port's net, or whose Q pin is on an output port's net, next to that
# pin inside the core.
proc place_port_registers {inset_um} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set inset [ord::microns_to_dbu $inset_um]
    set moved 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL"} continue
        set pin [expr {[$bterm getIoType] eq "INPUT" ? "D" : "Q"}]
        set flops {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq $pin && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
                lappend flops $inst
            }
        }
        if {![llength $flops]} continue

        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach flop $flops {
            set width [[$flop getMaster] getWidth]
            set height [[$flop getMaster] getHeight]
            set fx [expr {min(max($x - $width / 2, [$core xMin] + $inset), [$core xMax] - $inset - $width)}]
            set fy [expr {min(max($y - $height / 2, [$core yMin] + $inset), [$core yMax] - $inset - $height)}]
            $flop setLocation $fx $fy
            incr moved
        }
    }
    puts "port registers: $moved moved to their pins"
}

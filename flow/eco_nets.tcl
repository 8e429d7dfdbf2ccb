# Changed nets of an ECO

# Record the pins of each signal and clock net
# A pin counts with its cell's master, place and orientation, so that a resized or moved cell changes its nets too.
proc net_signatures {block} {
    set signatures [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set signatures [$net getName] [net_signature $net]
    }
    return $signatures
}

proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
            {*}[$inst getOrigin] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [list [$bterm getName]]
    }
    return [lsort $pins]
}

# Take the wires off every net whose pins changed
# The router then routes these nets alone, with all other wires held as they are.
proc unwire_changed {block before} {
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr count
    }
    return $count
}

# Record the master, place and orientation of each cell
proc cell_signatures {block} {
    set signatures [dict create]
    foreach inst [$block getInsts] {
        dict set signatures [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
    }
    return $signatures
}

# List the cells that are new, resized or moved, for the router
proc write_changed_cells {block before file} {
    set handle [open $file w]
    set count 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
        puts $handle $name
        incr count
    }
    close $handle
    return $count
}

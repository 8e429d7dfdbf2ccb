# Clearance of the clock trunk after the ECO timing rounds
# The timing rounds route their nets with every other wire held as a special net, and a special net keeps no
# non-default rule. Their wires can therefore lie beside the trunk's M6 and M7 segments at the layer's spacing, not
# at the trunk rule's, and the added coupling made the clock later (runs/eco.rst, tries 12 and 13). This stage takes
# the wires off every net that has a shape on a trunk layer closer to a trunk net than its rule's spacing. The router
# then routes them again with the trunk held at its rule's spacing (ECO_ROUTE_KEEP_RULES). A net of the release 1.0
# layout that lies this close was placed there by an ECO route, since the release 1.0 router kept the rule.

source flow/settings.tcl
set in_base $::env(ECO_CLEAR_IN)
set out_base $::env(ECO_CLEAR_OUT)
set summary [env_or ECO_CLEAR_SUMMARY ""]

read_db $in_base.odb
set block [ord::get_db_block]
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]

# Boxes of a wire shape, each with its routing layer
proc shape_boxes {shape} {
    if {![$shape isVia]} {
        set box [$shape getBox]
        return [list [list [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
    set via [$shape getTechVia]
    set boxes {}
    if {$via eq "NULL"} {
        return $boxes
    }
    lassign [$shape getViaXY] x y
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        lappend boxes [list $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] \
            [expr {$y + [$box yMax]}]]
    }
    return $boxes
}

# Index the ruled nets' shapes by layer and bin of 8,000 database units, with the spacing that their rule asks on that layer
set bin 8000
set ruled [dict create]
set trunk_shapes 0
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$net getWire] eq "NULL"} continue
    dict set ruled [$net getName] 1
    $walker begin [$net getWire]
    while {[$walker next $shape]} {
        foreach entry [shape_boxes $shape] {
            lassign $entry layer x_low y_low x_high y_high
            set layer_rule [$rule getLayerRule $layer]
            if {$layer_rule eq "NULL" || [$layer_rule getSpacing] <= [$layer getSpacing]} continue
            set spacing [$layer_rule getSpacing]
            set item [list $x_low $y_low $x_high $y_high $spacing [$net getName]]
            for {set bx [expr {($x_low - $spacing) / $bin}]} {$bx <= ($x_high + $spacing) / $bin} {incr bx} {
                for {set by [expr {($y_low - $spacing) / $bin}]} {$by <= ($y_high + $spacing) / $bin} {incr by} {
                    lappend trunk_bins([$layer getName],$bx,$by) $item
                }
            }
            incr trunk_shapes
        }
    }
}
puts "eco_clear: [dict size $ruled] nets under a non-default rule, $trunk_shapes of their shapes on layers where it widens the spacing"
if {![dict size $ruled]} {
    error "eco_clear: no net under a non-default rule in $in_base.odb, so the clock trunk was not found"
}

# Distance between two boxes' edges, diagonal at the corners
proc gap {x_low y_low x_high y_high item} {
    lassign $item a_x_low a_y_low a_x_high a_y_high
    set dx [expr {max(0, max($a_x_low - $x_high, $x_low - $a_x_high))}]
    set dy [expr {max(0, max($a_y_low - $y_high, $y_low - $a_y_high))}]
    return [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
}

# Find the other nets within a ruled net's spacing
set close [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [dict exists $ruled [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $walker begin $wire
    set found ""
    while {$found eq "" && [$walker next $shape]} {
        foreach entry [shape_boxes $shape] {
            lassign $entry layer x_low y_low x_high y_high
            set name [$layer getName]
            for {set bx [expr {$x_low / $bin}]} {$found eq "" && $bx <= $x_high / $bin} {incr bx} {
                for {set by [expr {$y_low / $bin}]} {$found eq "" && $by <= $y_high / $bin} {incr by} {
                    if {![info exists trunk_bins($name,$bx,$by)]} continue
                    foreach item $trunk_bins($name,$bx,$by) {
                        if {[gap $x_low $y_low $x_high $y_high $item] < [lindex $item 4]} {
                            set found [list $name [lindex $item 5] [format %.3f [expr {[gap $x_low $y_low $x_high $y_high $item] / double([$block getDbUnitsPerMicron])}]]]
                            break
                        }
                    }
                }
            }
            if {$found ne ""} break
        }
    }
    if {$found ne ""} {
        dict set close [$net getName] $found
    }
}

# Shapes of a net's wire, in a fixed order, to tell whether a wire is still the one of the start layout
proc wire_shapes {net} {
    set shapes {}
    $::walker begin [$net getWire]
    while {[$::walker next $::shape]} {
        foreach entry [shape_boxes $::shape] {
            lassign $entry layer x_low y_low x_high y_high
            lappend shapes [list [$layer getName] $x_low $y_low $x_high $y_high]
        }
    }
    return [lsort $shapes]
}

# List them with their wires
set handle [open $out_base.clear.txt w]
dict for {name found} $close {
    puts $handle [list $name {*}$found [wire_shapes [$block findNet $name]]]
}
close $handle
if {[env_or ECO_CLEAR_LIST_ONLY 0]} {
    puts "eco_clear: [dict size $close] nets closer to the trunk than its rule's spacing, listed in $out_base.clear.txt"
    exit
}

# Leave the nets that lay as close in the start layout and still have its wire
# The release 1.0 router left a few nets this close, and they are part of the layout that the ECO keeps.
set kept 0
if {[info exists ::env(ECO_CLEAR_KEEP)]} {
    set handle [open $::env(ECO_CLEAR_KEEP)]
    foreach line [split [string trim [read $handle]] \n] {
        set name [lindex $line 0]
        if {[dict exists $close $name] && [lindex $line end] eq [wire_shapes [$block findNet $name]]} {
            dict unset close $name
            incr kept
        }
    }
    close $handle
}
puts "eco_clear: $kept nets as close in the start layout, with its wire, left as they are"

# Write each one's wire as its routing guide, then take the wires off
# The global router does not see the held wires as full, and led these long nets into a few gcells beside the trunk
# that had fewer tracks than nets. Each net keeps the corridor of its old wire instead, a track further from the trunk.
set handle [open ${out_base}_placed.guides w]
dict for {name found} $close {
    set net [$block findNet $name]
    puts $handle $name
    puts $handle "("
    foreach entry [wire_shapes $net] {
        puts $handle [join [concat [lrange $entry 1 end] [lindex $entry 0]]]
    }
    puts $handle ")"
    odb::dbWire_destroy [$net getWire]
}
close $handle
puts "eco_clear: [dict size $close] nets closer to the trunk than its rule's spacing, their wires taken off"
if {$summary ne ""} {
    note $summary "trunk clearance nets [dict size $close]"
}

# Save the layout for the router, with no new or changed cell
write_def ${out_base}_placed.def
close [open ${out_base}_placed.cells w]
puts "eco_clear: wrote ${out_base}_placed.def"

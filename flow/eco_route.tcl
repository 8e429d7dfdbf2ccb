# Held-wire ECO route

source flow/settings.tcl
set in_def $::env(ECO_ROUTE_IN)
set out_base $::env(ECO_ROUTE_OUT)
file mkdir [file dirname $out_base]

# Read the kit and the design from DEF
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
    read_lef $lef
}
read_def $in_def
set_routing_layers -signal $signal_layers -clock $trunk_layers
set block [ord::get_db_block]

# Nets under a non-default rule
# A held net is a special net, which keeps no non-default rule, so the router would put new wires beside the clock
# trunk at the layer's spacing, not at the rule's. With ECO_ROUTE_KEEP_RULES set, a ruled net is never freed, and
# each of its held shapes gets a guard bar of the same net along each long side, from the layer's spacing out to
# the rule's: no other wire can then lie nearer than the rule allows. A wider shape would not do, since ASAP7's
# upper layers ask 72 nm of spacing from a wire wider than 32 nm, which kept two tracks free, not one. The splice
# gives the trunk back as it was drawn, without the bars.
set keep_rules [env_or ECO_ROUTE_KEEP_RULES 0]
proc ruled {net} {
    return [expr {$::keep_rules && [$net getNonDefaultRule] ne "NULL"}]
}
proc guard_bars {special net layer x_low y_low x_high y_high} {
    set rule [[$net getNonDefaultRule] getLayerRule $layer]
    if {$rule eq "NULL" || [$rule getSpacing] <= [$layer getSpacing]} {
        return 0
    }
    set near [$layer getSpacing]
    set far [$rule getSpacing]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        odb::dbSBox_create $special $layer $x_low [expr {$y_high + $near}] $x_high [expr {$y_high + $far}] NONE
        odb::dbSBox_create $special $layer $x_low [expr {$y_low - $far}] $x_high [expr {$y_low - $near}] NONE
    } else {
        odb::dbSBox_create $special $layer [expr {$x_high + $near}] $y_low [expr {$x_high + $far}] $y_high NONE
        odb::dbSBox_create $special $layer [expr {$x_low - $far}] $y_low [expr {$x_low - $near}] $y_high NONE
    }
    return 2
}

# Old wires as routing guides
# A stage that takes the wires off routed nets without changing their pins, as the trunk clearance does, gives
# their old wires in a guides file beside its DEF. Each such net, and with the trunk's rule kept each routed net
# freed here, is then routed in the gcells of its old wire and two gcells around it, not where the global router
# sends it: that router does not count the held wires, and led long nets into gcells beside the trunk that had
# fewer tracks than nets once the trunk's neighbour tracks were barred (runs/eco.rst, try 14).
set old_wires [dict create]
set guide_file [env_or ECO_ROUTE_GUIDES [file rootname $in_def].guides]
set use_old_wires [expr {$keep_rules || [file exists $guide_file]}]
if {[file exists $guide_file]} {
    set handle [open $guide_file]
    set name ""
    foreach line [split [read $handle] \n] {
        set line [string trim $line]
        if {$line eq "" || $line eq "("} continue
        if {$line eq ")"} {
            set name ""
        } elseif {$name eq ""} {
            set name $line
        } else {
            lassign $line x_low y_low x_high y_high layer
            dict lappend old_wires $name [list $layer $x_low $y_low $x_high $y_high]
        }
    }
    close $handle
    puts "eco_route: [dict size $old_wires] nets with their old wires as guides from $guide_file"
}
proc box_entries {layer box {via NULL} {x 0} {y 0}} {
    if {$via eq "NULL"} {
        return [list [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
    set entries {}
    foreach via_box [$via getBoxes] {
        set via_layer [$via_box getTechLayer]
        if {$via_layer eq "NULL" || [$via_layer getType] ne "ROUTING"} continue
        lappend entries [list [$via_layer getName] [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
            [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
    }
    return $entries
}
proc note_old_wire {net} {
    if {!$::use_old_wires || [dict exists $::old_wires [$net getName]]} return
    set entries {}
    if {[$net isSpecial]} {
        foreach special [$net getSWires] {
            foreach sbox [$special getWires] {
                if {[$sbox isVia]} {
                    lassign [$sbox getViaXY] x y
                    lappend entries {*}[box_entries NULL NULL [$sbox getTechVia] $x $y]
                } else {
                    lappend entries {*}[box_entries [$sbox getTechLayer] $sbox]
                }
            }
        }
    } elseif {[$net getWire] ne "NULL"} {
        $::walker begin [$net getWire]
        while {[$::walker next $::shape]} {
            if {[$::shape isVia]} {
                if {[$::shape getTechVia] eq "NULL"} continue
                lassign [$::shape getViaXY] x y
                lappend entries {*}[box_entries NULL NULL [$::shape getTechVia] $x $y]
            } else {
                lappend entries {*}[box_entries [$::shape getTechLayer] [$::shape getBox]]
            }
        }
    }
    dict set ::old_wires [$net getName] $entries
}

# Guides of the global route, with the old wire of each net that has one in their place, snapped to the gcells
set guide_reach [env_or ECO_ROUTE_GUIDE_REACH 2]
proc snap {lines end low high} {
    set first [expr {max([lsearch -integer -sorted -bisect $lines $low] - $::guide_reach, 0)}]
    set last [expr {[lsearch -integer -sorted -bisect $lines [expr {$high - 1}]] + 1 + $::guide_reach}]
    set low_line [lindex $lines $first]
    set high_line [expr {$last < [llength $lines] ? [lindex $lines $last] : $end}]
    return [list $low_line $high_line]
}
proc use_old_guides {} {
    set routed_file $::out_base.global.guides
    set grid [$::block getGCellGrid]
    set x_lines [lsort -integer -unique [$grid getGridX]]
    set y_lines [lsort -integer -unique [$grid getGridY]]
    set die [$::block getDieArea]
    set handle [open $routed_file]
    set text [read $handle]
    close $handle
    set out [open $::out_base.old.guides w]
    set name ""
    set replaced 0
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq ""} continue
        if {$name eq ""} {
            set name $line
            set keep [expr {![dict exists $::old_wires $name]}]
            puts $out $name
            if {!$keep} {
                puts $out "("
                set seen [dict create]
                foreach entry [dict get $::old_wires $name] {
                    lassign $entry layer x_low y_low x_high y_high
                    lassign [snap $x_lines [$die xMax] $x_low $x_high] x_low x_high
                    lassign [snap $y_lines [$die yMax] $y_low $y_high] y_low y_high
                    set guide "$x_low $y_low $x_high $y_high $layer"
                    if {![dict exists $seen $guide]} {
                        dict set seen $guide 1
                        puts $out $guide
                    }
                }
                incr replaced
            }
        } elseif {$line eq ")"} {
            puts $out $line
            set name ""
        } elseif {$keep} {
            puts $out $line
        }
    }
    close $out
    read_guides $::out_base.old.guides
    puts "eco_route: $replaced nets routed in the gcells of their old wires"
}

# Free the wires that shut in a pin to connect
# Held metal on the M2 tracks over a pin leaves it no way in (DRT-0073). Where fewer than two tracks over a pin of a
# net to route are free near it, the routed nets on those tracks are routed again too.
set m2 [[ord::get_db_tech] findLayer M2]
set tracks [lsort -integer -unique [[$block findTrackGrid $m2] getGridY]]
set reach 72
set need_free [env_or ECO_ROUTE_FREE_TRACKS 2]
proc tracks_within {low high} {
    set first [lsearch -integer -sorted -bisect $::tracks $low]
    if {$first < 0 || [lindex $::tracks $first] < $low} {
        incr first
    }
    set found {}
    for {set index $first} {$index < [llength $::tracks] && [lindex $::tracks $index] <= $high} {incr index} {
        lappend found [lindex $::tracks $index]
    }
    return $found
}

# Index the routed M2 shapes by track
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set on_track [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL" || ([$via getBottomLayer] ne $m2 && [$via getTopLayer] ne $m2)} continue
        } elseif {[$shape getTechLayer] ne $m2} {
            continue
        }
        set box [$shape getBox]
        foreach track [tracks_within [expr {[$box yMin] - 18}] [expr {[$box yMax] + 18}]] {
            dict lappend on_track $track [list [$box xMin] [$box xMax] $net]
        }
    }
}

# Find the pins with too few free tracks, and pick the tracks with the fewest routed nets on them
proc shut_pins {nets need} {
    set picked [dict create]
    set shut 0
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            set low [expr {[$box xMin] - $::reach}]
            set high [expr {[$box xMax] + $::reach}]
            set free 0
            set taken_tracks {}
            foreach track [tracks_within [$box yMin] [$box yMax]] {
                set taken {}
                if {[dict exists $::on_track $track]} {
                    foreach span [dict get $::on_track $track] {
                        lassign $span left right other
                        if {$left < $high && $right > $low && $other ne $net && ![dict exists $::freed $other]
                                && ![dict exists $picked $other] && ![ruled $other]} {
                            lappend taken $other
                        }
                    }
                }
                if {[llength $taken]} {
                    lappend taken_tracks [lsort -unique $taken]
                } else {
                    incr free
                }
            }
            if {$free >= $need} continue
            incr shut
            foreach taken [lsort -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $taken_tracks] {
                if {$free >= $need} break
                foreach other $taken {
                    dict set picked $other 1
                }
                incr free
            }
        }
    }
    puts "eco_route: $shut pins with fewer than $need free tracks, [dict size $picked] routed nets over them freed"
    return [dict keys $picked]
}
set freed [dict create]
set unwired {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"} {
        lappend unwired $net
    }
}
foreach net [shut_pins $unwired $need_free] {
    dict set freed $net 1
}

# Free the routed M2 over new cells that have metal of their own on M2
# Flip-flops, latches, clock gates and full adders draw inner wires on M2, which a held wire over them would short.
set cell_file [env_or ECO_ROUTE_CELLS [file rootname $in_def].cells]
set over_cells 0
set cell_rows [dict create]
foreach name [split [string trim [read [open $cell_file]]] \n] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set master [$inst getMaster]
    set on_m2 0
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] eq $m2} {
            set on_m2 1
        }
    }
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq $m2} {
                    set on_m2 1
                }
            }
        }
    }
    if {!$on_m2} continue
    incr over_cells
    set box [$inst getBBox]
    foreach track [tracks_within [$box yMin] [$box yMax]] {
        if {![dict exists $on_track $track]} continue
        foreach span [dict get $on_track $track] {
            lassign $span left right other
            if {$left < [$box xMax] + $reach && $right > [$box xMin] - $reach && ![ruled $other]} {
                dict set freed $other 1
            }
        }
    }
}
puts "eco_route: $over_cells new or changed cells with metal on M2"

foreach other [dict keys $freed] {
    if {[$other getWire] ne "NULL"} {
        note_old_wire $other
        odb::dbWire_destroy [$other getWire]
    }
}
puts "eco_route: [dict size $freed] routed nets freed in all"

# Hold every routed net as a special net
# Each shape of its wire, via or segment, becomes a special box of the same size, so the router treats it as a
# fixed shape of that net and neither moves nor reroutes it.
set held_nets 0
set held_shapes 0
set ruled_nets 0
set guard_shapes 0
set to_route {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
            lappend to_route $net
        }
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    set is_ruled [ruled $net]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $special $via $x $y NONE
            if {$is_ruled && [$shape getTechVia] ne "NULL"} {
                foreach box [$via getBoxes] {
                    set layer [$box getTechLayer]
                    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                    incr guard_shapes [guard_bars $special $net $layer [expr {$x + [$box xMin]}] \
                        [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
            }
        } else {
            set box [$shape getBox]
            set layer [$shape getTechLayer]
            odb::dbSBox_create $special $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            if {$is_ruled} {
                incr guard_shapes [guard_bars $special $net $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        incr held_shapes
    }
    if {$is_ruled} {
        incr ruled_nets
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held_nets
}
puts "eco_route: $held_nets held nets"
puts "eco_route: $held_shapes held shapes"
if {$keep_rules} {
    puts "eco_route: $ruled_nets held nets under a non-default rule, $guard_shapes guard bars along their shapes"
}
puts "eco_route: [llength $to_route] nets to route"
if {![llength $to_route]} {
    puts "eco_route: no net without wiring in $in_def, nothing to route"
    close [open $out_base.drc.rpt w]
    write_def $out_base.routed.def
    exit
}

# Free a held net for the router
proc free_held {net} {
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND} || [ruled $net]} {
        return 0
    }
    note_old_wire $net
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
    $net clearSpecial
    lappend ::to_route $net
    return 1
}

# Cells that the router found without a way in
# The router warns of each such pin (DRT-0074) in its log before it stops, and names only one in the error.
proc shut_cells {} {
    set handle [open $::env(ECO_ROUTE_LOG)]
    set log [read $handle]
    close $handle
    set names {}
    foreach {match name} [regexp -all -inline -line {No access point for (\S+)/\S+ } $log] {
        if {[$::block findInst $name] ne "NULL" && [lsearch -exact $names $name] < 0} {
            lappend names $name
        }
    }
    puts "eco_route: [llength $names] cells without a way in: [lrange $names 0 9]"
    return $names
}

# Route, freeing the held M2 over cells whose pins have no way in
# The track count above misses a few pins that via and end-of-line rules shut in.
proc route_with_access {} {
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
        if {$::use_old_wires && [dict size $::old_wires]} {
            global_route -allow_congestion -guide_file $::out_base.global.guides
            use_old_guides
        } else {
            global_route -allow_congestion
        }
        if {![catch {detailed_route -output_drc $::out_base.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
                -verbose 1} message]} {
            return
        }
        puts "eco_route: the router stopped: $message"
        if {$message ne "DRT-0073"} {
            error $message
        }
        set released 0
        foreach name [shut_cells] {
            set box [[$::block findInst $name] getBBox]
            foreach track [tracks_within [expr {[$box yMin] - 36}] [expr {[$box yMax] + 36}]] {
                if {![dict exists $::on_track $track]} continue
                foreach span [dict get $::on_track $track] {
                    lassign $span left right other
                    if {$left < [$box xMax] + $::reach && $right > [$box xMin] - $::reach} {
                        incr released [free_held $other]
                    }
                }
            }
        }
        puts "eco_route: attempt $attempt, $released held nets freed over the cells without a way in"
        if {!$released} {
            error $message
        }
    }
    error "eco_route: pins still without a way in after 4 attempts"
}

# Held nets on the M2 tracks within half a micron of a violation between routed nets
# The router could not clear it in the room that the held wires leave, so it gets the room of their tracks too.
proc held_near {x_low y_low x_high y_high} {
    set units [$::block getDbUnitsPerMicron]
    set left [expr {round(($x_low - 0.5) * $units)}]
    set right [expr {round(($x_high + 0.5) * $units)}]
    set near {}
    foreach track [tracks_within [expr {round(($y_low - 0.5) * $units)}] [expr {round(($y_high + 0.5) * $units)}]] {
        if {![dict exists $::on_track $track]} continue
        foreach span [dict get $::on_track $track] {
            lassign $span low high other
            if {$low < $right && $high > $left && [$other isSpecial]} {
                lappend near $other
            }
        }
    }
    return $near
}

# Split the router's report into violations that touch a net to route or a cell, and those among held nets alone
# Held wires, drawn as special boxes, break rules between themselves (end of line, minimum step) that the same
# wires as routed nets meet; they were clean in the routed layout, and the splice gives them back as they were.
proc split_report {} {
    set handle [open $::out_base.drc.rpt]
    set report [read $handle]
    close $handle
    set kept {}
    set held_only 0
    set held {}
    foreach block [lrange [regexp -all -inline -line {^\s*violation type:.*(?:\n[ \t]+\S.*)*} $report] 0 end] {
        regexp -line {srcs:(.*)$} $block -> sources
        set real 0
        set held_here {}
        foreach source $sources {
            if {[regexp {^net:(.+)$} $source -> name]} {
                set net [$::block findNet $name]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    set real 1
                } elseif {$net ne "NULL"} {
                    lappend held_here $net
                }
            } else {
                set real 1
            }
        }
        if {$real} {
            lappend kept $block
            lappend held {*}$held_here
            if {![llength $held_here] && [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $block \
                    -> x_low y_low x_high y_high]} {
                lappend held {*}[held_near $x_low $y_low $x_high $y_high]
            }
        } else {
            incr held_only
        }
    }
    set handle [open $::out_base.drc.rpt w]
    puts -nonewline $handle [join $kept \n]
    if {[llength $kept]} {
        puts $handle ""
    }
    close $handle
    puts "eco_route: [llength $kept] router violations on routed nets or cells, $held_only among held nets alone"
    return [lsort -unique $held]
}

# Route the nets without wiring
# A held net that the router reports in a violation with a routed net or a cell is freed and routed again with the
# rest, up to three times.
route_with_access
for {set pass 1} {$pass <= 3} {incr pass} {
    set released 0
    foreach net [split_report] {
        incr released [free_held $net]
    }
    puts "eco_route: pass $pass, [drc_count $out_base.drc.rpt] router violations, $released held nets in them freed"
    if {!$released} break
    route_with_access
}
if {$pass > 3} {
    split_report
}
puts "eco_route: [drc_count $out_base.drc.rpt] router violations"

# Check that every net to route got wiring
set unrouted 0
foreach net $to_route {
    if {[$net getWire] eq "NULL"} {
        puts "eco_route: [$net getName] unrouted"
        incr unrouted
    }
}
puts "eco_route: $unrouted unrouted nets"
write_def $out_base.routed.def
if {$unrouted} {
    exit 1
}

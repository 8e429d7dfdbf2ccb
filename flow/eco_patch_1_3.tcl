# Functional ECO of release 1.3 on a routed layout

source flow/settings.tcl
source flow/views_1_3.tcl
set start_db [env_or ECO_START_DB build/mesarthim_ism/final/final.odb]
set out_dir $build_dir/eco_patch
set edits $out_dir/edits.tcl
set chain_lengths [env_or ECO_CHAINS tests/cases/scan/chains_1_1.txt]
file mkdir $out_dir
file delete $out_dir/summary.rpt

load_design_corners $repair_corners
read_db $start_db
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_values
set_routing_layers -signal $signal_layers -clock $trunk_layers
set block [ord::get_db_block]
set db [ord::get_db]

source flow/eco_nets.tcl

# Remove the fill
remove_fillers
set start_signatures [net_signatures $block]
set start_cell_signatures [cell_signatures $block]

# Fix every start cell
# The detailed placer then puts only the new cells into free sites.
set start_status [dict create]
set start_masters [dict create]
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
    $inst setPlacementStatus FIRM
}
puts "eco_patch: [dict size $start_status] start cells fixed"
set start_nets [dict create]
foreach net [$block getNets] {
    dict set start_nets [$net getName] 1
}

# Layout names of netlist names
proc layout_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}
proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [$::block findNet [layout_name $name]]
    }
    return $net
}

# Nets touched by the ECO, whose wires are routed again
set touched [dict create]
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}

# Net of an edit's net reference, made when new
proc edit_net {reference} {
    lassign $reference kind name
    switch $kind {
        old {
            set net [find_net $name]
            if {$net eq "NULL"} {
                error "eco_patch: the layout has no net $name"
            }
            return [tap_net $net]
        }
        new {
            set net [$::block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block $name]
                $net setSigType SIGNAL
            }
        }
        default {
            error "eco_patch: constant inputs are not supported ($reference)"
        }
    }
    touch $net
    return $net
}

# Buffered copy of a start net for the new loads
# The buffer sits at the start net's driver, so that the start net gains only a short stub, and the new wire that
# reaches the ECO's cells hangs on the buffer.
set taps [dict create]
proc tap_net {net} {
    if {[dict exists $::taps [$net getName]]} {
        return [dict get $::taps [$net getName]]
    }
    set name [$net getName]

    # Take the signal after a buffer of the start net where it has one
    # The start flops next to the adders have no free site near them, so a buffer at such a flop lands up to 21 um
    # away, and 20 um more wire on a single-drive output broke the slew limit. A start buffer drives it easily.
    set strongest 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [regexp {^BUFx([0-9]+)} [$master getName] -> strength] && $strength > $strongest} {
            set strongest $strength
            set buffered [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    if {$strongest >= 3} {
        set net $buffered
    }
    set index [dict size $::taps]
    set buffer [odb::dbInst_create $::block [$::db findMaster $::tap_buffer] eco13_tap_$index]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        set driver [lindex [$net getITerms] 0]
    }
    lassign [$driver getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set tap [odb::dbNet_create $::block eco13_tap_net_$index]
    $tap setSigType SIGNAL
    [$buffer findITerm Y] connect $tap
    touch $net
    touch $tap
    lappend ::tap_insts $buffer
    dict set ::taps $name $tap
    return $tap
}
set tap_buffer BUFx4f_ASAP7_75t_L
set tap_insts {}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco_patch: [[$inst getMaster] getName] has no pin $pin"
    }
    $iterm connect $net
}

source $edits

# Drive of a copied gate
# Synthesis sized the cones for wires of no length, and their half-drive and single-drive gates missed the slew
# limit on the placed wires of every earlier trial. Each takes the double-drive size of its function where the kit
# has one, else the next size up.
proc stronger {master} {
    if {[regexp {^(.+?)(xp5|xp67|xp75|x1)(_ASAP7_75t_.+)$} $master -> function size flavour]} {
        foreach size {x2 x1p5 x1} {
            if {[$::db findMaster $function$size$flavour] ne "NULL"} {
                return $function$size$flavour
            }
        }
    }
    return $master
}

# Copy the cones
set new_insts {}
foreach cell $eco_cells {
    lassign $cell name master pins
    set inst [odb::dbInst_create $block [$db findMaster [stronger $master]] $name]
    foreach {pin reference} $pins {
        connect $inst $pin [edit_net $reference]
    }
    lappend new_insts $inst
}
puts "eco_patch: [llength $eco_cells] cone cells copied"

# Add the registers as scan flops
set new_flops {}
foreach register $eco_registers {
    lassign $register name master pins clock
    set twin [scan_twin $master]
    if {$twin eq ""} {
        error "eco_patch: $master has no scan twin"
    }
    set inst [odb::dbInst_create $block [$db findMaster $twin] [layout_name $name]]
    foreach {pin reference} $pins {
        connect $inst $pin [edit_net $reference]
    }
    lappend new_insts $inst
    lappend new_flops $inst
}
puts "eco_patch: [llength $new_flops] registers added"

# Reconnect the changed register inputs, and keep their old drivers for the sweep
set sweep_nets {}
foreach change $eco_reconnect {
    lassign $change name pin reference
    set inst [$block findInst [layout_name $name]]
    if {$inst eq "NULL"} {
        error "eco_patch: the layout has no register $name"
    }
    set iterm [$inst findITerm $pin]
    set old_net [$iterm getNet]
    $iterm disconnect
    lappend sweep_nets $old_net
    touch $old_net
    $iterm connect [edit_net $reference]
}
puts "eco_patch: [llength $eco_reconnect] register inputs reconnected"
puts "eco_patch: [llength $tap_insts] start nets feed the new cells through a buffer at their driver"

# Sweep the gates that now drive nothing
# Only the fan-in of the reconnected inputs is swept, so that no cell of the start layout that had no load before
# is taken out.
# Several reconnected inputs can share an old net, so each net is taken once and none after it is destroyed.
set swept {}
set destroyed [dict create]
set sweep_nets [lsort -unique $sweep_nets]
while {[llength $sweep_nets]} {
    set next {}
    foreach net $sweep_nets {
        if {[dict exists $destroyed $net]} continue
        if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} continue
        set driver [lindex [$net getITerms] 0]
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
        set outputs_used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net
                && [llength [[$iterm getNet] getITerms]] > 1} {
                set outputs_used 1
            }
        }
        if {$outputs_used} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend next [$iterm getNet]
                touch [$iterm getNet]
            }
        }
        lappend swept [$inst getName]
        dict unset start_status [$inst getName]
        odb::dbInst_destroy $inst
        dict unset touched [$net getName]
        dict set destroyed $net 1
        odb::dbNet_destroy $net
    }
    set sweep_nets {}
    foreach net [lsort -unique $next] {
        if {![dict exists $destroyed $net]} {
            lappend sweep_nets $net
        }
    }
}
set swept_file [open $out_dir/swept.txt w]
puts $swept_file [join $swept \n]
close $swept_file
puts "eco_patch: [llength $swept] dead gates swept"

# Group the new cells by the registers they feed
# The adder and the new registers form one cluster, and each changed register keeps its own load gates.
proc fan_in {inst members} {
    set cone {}
    set stack [list $inst]
    while {[llength $stack]} {
        set current [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach source [[$iterm getNet] getITerms] {
                set driver [$source getInst]
                if {[$source isOutputSignal] && [dict exists $members $driver] && [lsearch -exact $cone $driver] < 0} {
                    lappend cone $driver
                    lappend stack $driver
                }
            }
        }
    }
    return $cone
}
set members [dict create]
foreach inst $new_insts {
    dict set members $inst 1
}
set cluster [lsort -unique [concat $new_flops [join [lmap flop $new_flops {fan_in $flop $members}]]]]
set outside [dict create]
foreach inst $new_insts {
    if {[lsearch -exact $cluster $inst] < 0} {
        dict set outside $inst 1
    }
}
set load_anchor [dict create]
foreach change $eco_reconnect {
    set register [$block findInst [layout_name [lindex $change 0]]]
    foreach inst [fan_in $register $outside] {
        if {![dict exists $load_anchor $inst]} {
            dict set load_anchor $inst [$register getOrigin]
        }
    }
}

# Anchor the cluster at the cells that feed it, each counted once
set feeders [dict create]
foreach inst $cluster {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
        foreach source [[$iterm getNet] getITerms] {
            if {[$source isOutputSignal] && ![dict exists $members [$source getInst]]} {
                dict set feeders [$source getInst] 1
            }
        }
    }
}
set sum_x 0
set sum_y 0
set count 0
foreach inst [dict keys $feeders] {
    lassign [$inst getOrigin] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
}
set feeder_centre [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]

# Move the anchor to the nearest square with room for the cluster
# The lane strip around the feeders has few free sites, and a cluster spread over them had 50 um nets that its
# gates could not drive within the slew limit. The anchor is the centre of the nearest 30 um square whose free
# area is at least twice the cluster's.
set tile 10000
set used [dict create]
set room [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    for {set x [expr {[$box xMin] / $tile}]} {$x <= [$box xMax] / $tile} {incr x} {
        set low [expr {max([$box xMin], $x * $tile)}]
        set high [expr {min([$box xMax], ($x + 1) * $tile)}]
        if {$high > $low} {
            dict incr room "$x [expr {[$box yMin] / $tile}]" [expr {($high - $low) * [$box dy] / 1000}]
        }
    }
}
foreach inst [$block getInsts] {
    if {[dict exists $members $inst] || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    if {[$box dy] > 2000} continue
    dict incr used "[expr {[$box xCenter] / $tile}] [expr {[$box yCenter] / $tile}]" [expr {[$box dx] * [$box dy] / 1000}]
}
# Free area in the 10 um tile of a point and its eight neighbours, in thousandths of a square micron
proc free_near {x y} {
    set free 0
    set x [expr {int($x) / $::tile}]
    set y [expr {int($y) / $::tile}]
    for {set dx -1} {$dx <= 1} {incr dx} {
        for {set dy -1} {$dy <= 1} {incr dy} {
            set key "[expr {$x + $dx}] [expr {$y + $dy}]"
            if {[dict exists $::room $key]} {
                set free [expr {$free + [dict get $::room $key] - ([dict exists $::used $key] ? [dict get $::used $key] : 0)}]
            }
        }
    }
    return $free
}

set needed 0
foreach inst $cluster {
    set master [$inst getMaster]
    incr needed [expr {[$master getWidth] * [$master getHeight] / 1000}]
}
lassign $feeder_centre centre_x centre_y
set best_cost 1e18
set cluster_anchor $feeder_centre
for {set x [expr {int($centre_x) / $tile - 10}]} {$x <= int($centre_x) / $tile + 10} {incr x} {
    for {set y [expr {int($centre_y) / $tile - 10}]} {$y <= int($centre_y) / $tile + 10} {incr y} {
        set free [free_near [expr {$x * $tile}] [expr {$y * $tile}]]
        if {$free < 2 * $needed} continue
        set point_x [expr {$x * $tile + $tile / 2}]
        set point_y [expr {$y * $tile + $tile / 2}]
        set cost [expr {abs($point_x - $centre_x) + abs($point_y - $centre_y)}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set cluster_anchor [list $point_x $point_y]
        }
    }
}
lassign $cluster_anchor sum_x sum_y
set count 1
puts "eco_patch: [llength $cluster] cells ([format %.0f [expr {$needed / 1000.0}]] um2) in the cluster at\
      ([format %.1f [expr {$sum_x / $count / 1000.0}]], [format %.1f [expr {$sum_y / $count / 1000.0}]]) um,\
      [dict size $load_anchor] load gates at their registers"

# Spread each group around its anchor by the mean of its own pins
# The anchor counts as four pins, so that the group stays compact next to the cells it joins.
proc settle {group anchor_of} {
    foreach inst $group {
        set ::point($inst) [{*}$anchor_of $inst]
    }
    for {set round 0} {$round < 20} {incr round} {
        foreach inst $group {
            lassign [{*}$anchor_of $inst] sum_x sum_y
            set sum_x [expr {4 * $sum_x}]
            set sum_y [expr {4 * $sum_y}]
            set count 4
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour ne $inst && [info exists ::point($neighbour)] && [lsearch -exact $group $neighbour] >= 0} {
                        lassign $::point($neighbour) x y
                        set sum_x [expr {$sum_x + $x}]
                        set sum_y [expr {$sum_y + $y}]
                        incr count
                    }
                }
            }
            set ::point($inst) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
settle $cluster [list apply {{inst} {return $::cluster_anchor}}]
settle [dict keys $load_anchor] [list apply {{inst} {dict get $::load_anchor $inst}}]
foreach inst $new_insts {
    if {![info exists point($inst)]} {
        set point($inst) $cluster_anchor
    }
}

# Put each new cell into the free sites nearest to its point, innermost first
# The detailed placer pushed a cluster of 300 cells that start at one point up to 43 um apart, where free sites
# lie scattered between the fixed cells. Filling the nearest gaps in order keeps the cluster compact.
proc place_in_gaps {cells {limit 1000000000}} {
    set margin 40000
    set x_low 1000000000
    set y_low 1000000000
    set x_high -1000000000
    set y_high -1000000000
    foreach inst $cells {
        lassign $::point($inst) x y
        set x_low [expr {min($x_low, int($x) - $margin)}]
        set y_low [expr {min($y_low, int($y) - $margin)}]
        set x_high [expr {max($x_high, int($x) + $margin)}]
        set y_high [expr {max($y_high, int($y) + $margin)}]
    }

    # Collect the rows in the window and the cells that occupy them
    set rows {}
    foreach row [$::block getRows] {
        lassign [$row getOrigin] row_x row_y
        if {$row_y < $y_low || $row_y > $y_high} continue
        set box [$row getBBox]
        lappend rows [list $row_y [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient] [$box yMax]]
    }
    set moving [dict create]
    foreach inst $cells {
        dict set moving $inst 1
    }
    set occupied [dict create]
    foreach inst [$::block getInsts] {
        if {[dict exists $moving $inst] || [$inst getPlacementStatus] eq "NONE"} continue
        set box [$inst getBBox]
        if {[$box xMax] < $x_low || [$box xMin] > $x_high || [$box yMax] < $y_low || [$box yMin] > $y_high} continue
        foreach row $rows {
            lassign $row row_y row_x_low row_x_high
            if {[$box yMin] < [lindex $row 5] && [$box yMax] > $row_y} {
                dict lappend occupied $row_y [list [$box xMin] [$box xMax]]
            }
        }
    }

    # Turn them into free gaps on the site grid
    set gaps [dict create]
    set row_index 0
    foreach row $rows {
        lassign $row row_y row_x_low row_x_high site
        set start [expr {max($row_x_low, $row_x_low + (($x_low - $row_x_low) / $site) * $site)}]
        set end [expr {min($row_x_high, $x_high)}]
        set list {}
        set busy [lsort -integer -index 0 [expr {[dict exists $occupied $row_y] ? [dict get $occupied $row_y] : {}}]]
        foreach interval $busy {
            lassign $interval left right
            if {$right <= $start || $left >= $end} continue
            if {$left > $start} {
                lappend list [list $start $left]
            }
            set right [expr {$row_x_low + (($right - $row_x_low + $site - 1) / $site) * $site}]
            set start [expr {max($start, $right)}]
        }
        if {$end > $start} {
            lappend list [list $start $end]
        }
        dict set gaps $row_index $list
        incr row_index
    }

    # Fill the gaps, the cells nearest their group's centre first
    set order {}
    foreach inst $cells {
        lassign $::point($inst) x y
        lassign [expr {[info exists ::anchor_of($inst)] ? $::anchor_of($inst) : $::point($inst)}] anchor_x anchor_y
        lappend order [list $inst [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]]
    }
    set worst 0
    set worst_cell ""
    set unplaced {}
    foreach entry [lsort -real -index 1 $order] {
        set inst [lindex $entry 0]
        lassign $::point($inst) x y
        set x [expr {int($x)}]
        set y [expr {int($y)}]
        set width [[$inst getMaster] getWidth]
        set best_cost 1e12
        set best {}
        set row_index -1
        foreach row $rows {
            incr row_index
            lassign $row row_y row_x_low row_x_high site orient
            set dy [expr {abs($row_y - $y)}]
            if {$dy >= $best_cost} continue
            set index 0
            foreach gap [dict get $gaps $row_index] {
                lassign $gap left right
                if {$right - $left >= $width} {
                    set want [expr {min(max($x, $left), $right - $width)}]
                    set want [expr {$row_x_low + (($want - $row_x_low) / $site) * $site}]
                    if {$want < $left} {
                        set want [expr {$want + $site}]
                    }
                    if {$want + $width <= $right} {
                        set cost [expr {$dy + abs($want - $x)}]
                        if {$cost < $best_cost} {
                            set best_cost $cost
                            set best [list $row_index $row_y $index $want $orient]
                        }
                    }
                }
                incr index
            }
        }
        if {![llength $best] && $limit >= 1000000000} {
            error "eco_patch: no free site near [$inst getName]"
        }
        if {![llength $best] || $best_cost > $limit} {
            lappend unplaced $inst
            continue
        }
        lassign $best row_index row_y index want orient
        set list [dict get $gaps $row_index]
        lassign [lindex $list $index] left right
        set replacement {}
        if {$want > $left} {
            lappend replacement [list $left $want]
        }
        if {$right > $want + $width} {
            lappend replacement [list [expr {$want + $width}] $right]
        }
        dict set gaps $row_index [lreplace $list $index $index {*}$replacement]
        $inst setOrient $orient
        $inst setLocation $want $row_y
        $inst setPlacementStatus FIRM
        if {$best_cost > $worst} {
            set worst $best_cost
            set worst_cell [$inst getName]
        }
    }
    puts "eco_patch: [expr {[llength $cells] - [llength $unplaced]}] cells put into free sites, at most\
          [format %.1f [expr {$worst / 1000.0}]] um from their points ($worst_cell)"
    return $unplaced
}

# Free the new cells for repair
# They stay fixed while the later buffers are put into the gaps between them.
proc free_new_cells {} {
    foreach inst $::new_insts {
        $inst setPlacementStatus PLACED
    }
}
foreach inst $cluster {
    set anchor_of($inst) $cluster_anchor
}
dict for {inst anchor} $load_anchor {
    set anchor_of($inst) $anchor
}

# Place the buffers on start nets first, beside a pin of their start net
# A buffer 20 um from its start net added enough wire to take the net to 105 ps of slew. Each buffer tries the
# start net's driver first and then each of its loads, until one has a free site within 3 um. Most free gaps in the
# crowded rows are three to five sites wide, so a buffer that finds none there takes the next smaller size, and at
# last an inverter, whose twin beside it restores the polarity.
set tap_reach 3000
set tap_sizes {BUFx4f_ASAP7_75t_L BUFx2_ASAP7_75t_L INVx2_ASAP7_75t_L INVx1_ASAP7_75t_L}
set tap_twin INVx2_ASAP7_75t_L
proc place_taps {taps} {
    set waiting $taps
    foreach master $::tap_sizes {
        foreach inst $waiting {
            $inst swapMaster [$::db findMaster $master]
        }
        for {set attempt 0} {$attempt < 8 && [llength $waiting]} {incr attempt} {
            foreach inst $waiting {
                set net [[$inst findITerm A] getNet]
                set pins [concat [list [$net getFirstOutput]] [lmap iterm [$net getITerms] {
                    expr {[$iterm isInputSignal] && [$iterm getInst] ne $inst ? $iterm : [continue]}}]]
                set pin [lindex $pins [expr {min($attempt, [llength $pins] - 1)}]]
                if {$pin eq "NULL"} {
                    set pin [lindex $pins end]
                }
                lassign [$pin getAvgXY] found x y
                set ::point($inst) [list $x $y]
                set ::anchor_of($inst) $::point($inst)
            }
            set waiting [place_in_gaps $waiting $::tap_reach]
        }
        if {![llength $waiting]} break
    }

    # Put the rest at the nearest free site of their driver
    foreach inst $waiting {
        lassign [[[[$inst findITerm A] getNet] getFirstOutput] getAvgXY] found x y
        set ::point($inst) [list $x $y]
    }
    if {[llength $waiting]} {
        place_in_gaps $waiting
    }
    puts "eco_patch: [llength $waiting] buffers on start nets found no free site within [expr {$::tap_reach / 1000}] um of their net"

    # Restore the polarity of the inverting taps
    set twins {}
    foreach inst $taps {
        if {![string match INV* [[$inst getMaster] getName]]} continue
        set tap [[$inst findITerm Y] getNet]
        set twin [odb::dbInst_create $::block [$::db findMaster $::tap_twin] [$inst getName]_twin]
        set middle [odb::dbNet_create $::block [$tap getName]_inverted]
        $middle setSigType SIGNAL
        [$inst findITerm Y] disconnect
        [$inst findITerm Y] connect $middle
        [$twin findITerm A] connect $middle
        [$twin findITerm Y] connect $tap
        touch $middle
        lassign [$inst getOrigin] x y
        set ::point($twin) [list $x $y]
        set ::anchor_of($twin) $::point($twin)
        lappend twins $twin
    }
    if {[llength $twins]} {
        place_in_gaps $twins
    }
    puts "eco_patch: [llength $twins] start nets tapped by an inverter pair"
    return $twins
}
lappend tap_insts {*}[place_taps $tap_insts]
set placed_taps [llength $tap_insts]

# Hang each new flop on a clock leaf buffer and place it beside that buffer
# A leaf takes two new sinks at most, within 10 um of its buffer, so that its slew and arrival barely move. With
# three sinks placed in the cluster, 25 um away, the leaves reached 52 ps at the new flops. Each flop tries the free
# leaves in order of distance from its point until one has a free site that near. The data wires into the flop take
# the distance instead. The scan enable comes through a buffer on the scan enable net of the flop's nearest scanned
# neighbour.
set leaf_limit 2
set leaf_reach 10000
set leaf_report [open $out_dir/clock_leaves.txt w]

# A leaf is free to take them when no clock gate lies between it and the core_clk pin, as for the unit's own flops
proc ungated {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [expr {[[lindex [$net getBTerms] 0] getName] eq "core_clk"}]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}
set unit_flops [dict create]
set free_leaves [dict create]
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_flops $inst] >= 0 || ![regexp {^SDF} [[$inst getMaster] getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    dict lappend unit_flops [lindex [split [$inst getName] .] 0] $inst
    set leaf [$clock getNet]
    if {[dict exists $free_leaves [$leaf getName]]} continue
    set driver [$leaf getFirstOutput]
    if {$driver ne "NULL" && [ungated $leaf]} {
        lassign [$driver getAvgXY] found x y
        dict set free_leaves [$leaf getName] [list $x $y]
    }
}
puts "eco_patch: [dict size $free_leaves] clock leaves without a clock gate"

# Try the leaves nearest to each flop's point in turn
set leaf_taken [dict create]
set flop_leaf [dict create]
set home [dict create]
foreach flop $new_flops {
    dict set home $flop $point($flop)
}
set waiting $new_flops
set tried [dict create]
for {set attempt 0} {$attempt < 40 && [llength $waiting]} {incr attempt} {
    set claimed $leaf_taken
    foreach flop $waiting {
        lassign [dict get $home $flop] flop_x flop_y
        set choice ""
        set best_distance 1e12
        dict for {name location} $free_leaves {
            if {[dict exists $claimed $name] && [dict get $claimed $name] >= $leaf_limit} continue
            if {[dict exists $tried "$flop $name"]} continue
            lassign $location x y
            set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set choice $name
            }
        }
        dict set tried "$flop $choice" 1
        dict incr claimed $choice
        dict set flop_leaf $flop $choice
        set point($flop) [dict get $free_leaves $choice]
        set anchor_of($flop) $point($flop)
    }
    set trying $waiting
    set waiting [place_in_gaps $waiting $leaf_reach]
    foreach flop $trying {
        if {[lsearch -exact $waiting $flop] < 0} {
            dict incr leaf_taken [dict get $flop_leaf $flop]
        }
    }
}
if {[llength $waiting]} {
    error "eco_patch: [llength $waiting] new flops found no free site within [expr {$leaf_reach / 1000}] um of a leaf"
}
foreach flop $new_flops {
    set leaf [$block findNet [dict get $flop_leaf $flop]]
    connect $flop CLK $leaf
    touch $leaf
    lassign [$flop getOrigin] flop_x flop_y
    set best ""
    set best_distance 1e12
    foreach inst [dict get $unit_flops [lindex [split [$flop getName] .] 0]] {
        lassign [$inst getOrigin] x y
        set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $inst
        }
    }
    connect $flop SE [tap_net [[$best findITerm SE] getNet]]
    puts $leaf_report "[$flop getName] [$leaf getName]"
}
close $leaf_report
puts "eco_patch: [llength $new_flops] flops beside [llength [lsort -unique [dict values $flop_leaf]]] clock leaf buffers"

# Place the rest of the new cells, and the buffers on the scan enable nets
set late_taps [lrange $tap_insts $placed_taps end]
if {[llength $late_taps]} {
    lappend tap_insts {*}[place_taps $late_taps]
}
place_in_gaps [lmap inst $new_insts {expr {[lsearch -exact $new_flops $inst] < 0 ? $inst : [continue]}}]
lappend new_insts {*}$tap_insts

# Follow a scan chain from its input port, through buffers, to its flops
proc chain_flops {index} {
    set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    while {1} {
        set found ""
        set frontier [list $net]
        set depth 0
        while {$found eq "" && [llength $frontier] && $depth < 16} {
            set next {}
            foreach hop $frontier {
                foreach iterm [$hop getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set inst [$iterm getInst]
                    set pin [[$iterm getMTerm] getName]
                    if {$pin eq "SI"} {
                        set found $iterm
                    } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                        lappend next [[$inst findITerm Y] getNet]
                    }
                }
            }
            set frontier $next
            incr depth
        }
        if {$found eq ""} break
        lappend flops [list [$found getInst] [$found getNet]]
        set net [[[$found getInst] findITerm QN] getNet]
    }
    return $flops
}

# Stitch the new flops into the core clock chains
# Each chain is opened at the hop nearest to the flops it takes and runs through them in order of position, so
# that every chain ends at the length listed for the ECO and the chains stay within one flop of each other.
set wanted [dict create]
foreach line [split [read [open $chain_lengths]] \n] {
    if {[regexp {^scan_stitch: chain (\d+), (\d+) flops} $line -> index length]} {
        dict set wanted $index $length
    }
}
set scan_buffer BUFx4f_ASAP7_75t_L
set scan_insts {}
set free_flops $new_flops
set stitched 0
for {set index 0} {$index < $scan_chains_core} {incr index} {
    set hops [chain_flops $index]
    set count [expr {[dict get $wanted $index] - [llength $hops]}]
    if {$count < 0 || $count > [llength $free_flops]} {
        error "eco_patch: chain $index holds [llength $hops] flops, which $chain_lengths does not allow"
    }
    if {$count == 0} continue

    # Find the hop nearest to the free flops' centre
    set centre_x 0
    set centre_y 0
    foreach flop $free_flops {
        lassign [$flop getOrigin] x y
        set centre_x [expr {$centre_x + $x / [llength $free_flops]}]
        set centre_y [expr {$centre_y + $y / [llength $free_flops]}]
    }
    set best ""
    set best_distance 1e12
    foreach hop $hops {
        lassign [[lindex $hop 0] getOrigin] x y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $hop
        }
    }
    lassign $best flop_after feed
    lassign [$flop_after getOrigin] hop_x hop_y

    # Take the free flops nearest to that hop
    set ranked [lsort -real -index 1 [lmap flop $free_flops {
        lassign [$flop getOrigin] x y
        list $flop [expr {abs($x - $hop_x) + abs($y - $hop_y)}]
    }]]
    set taken [lmap entry [lrange $ranked 0 [expr {$count - 1}]] {lindex $entry 0}]
    set free_flops [lmap entry [lrange $ranked $count end] {lindex $entry 0}]
    set taken [lsort -command {apply {{a b} {
        expr {[lindex [$b getOrigin] 0] + [lindex [$b getOrigin] 1] - [lindex [$a getOrigin] 0] - [lindex [$a getOrigin] 1] > 0 ? -1 : 1}
    }}} $taken]

    # Splice them in ahead of the hop's flop, through a buffer at each end of the detour
    # The buffers keep the old scan net and the new flops' outputs, which feed the adder, as short as they were. Only
    # the new nets between them run the length of the detour.
    set si [$flop_after findITerm SI]
    $si disconnect
    touch $feed
    set out_buffer [odb::dbInst_create $block [$db findMaster $scan_buffer] eco13_scan_out_$index]
    set point($out_buffer) [$flop_after getOrigin]
    connect $out_buffer A $feed
    set net [edit_net [list new eco13_scan_out_net_$index]]
    connect $out_buffer Y $net
    foreach flop $taken {
        connect $flop SI $net
        set net [[$flop findITerm QN] getNet]
        touch $net
    }
    set back_buffer [odb::dbInst_create $block [$db findMaster $scan_buffer] eco13_scan_back_$index]
    set point($back_buffer) [[lindex $taken end] getOrigin]
    connect $back_buffer A $net
    set net [edit_net [list new eco13_scan_back_net_$index]]
    connect $back_buffer Y $net
    $si connect $net
    lappend new_insts $out_buffer $back_buffer
    lappend scan_insts $out_buffer $back_buffer
    incr stitched [llength $taken]
    puts "eco_patch: chain $index takes [llength $taken] flops ahead of [$flop_after getName],\
          [format %.1f [expr {$best_distance / 1000.0}]] um from their centre"
}
if {[llength $free_flops]} {
    error "eco_patch: [llength $free_flops] new flops are left off the chains"
}
for {set index 0} {$index < $scan_chains_core} {incr index} {
    puts "scan_stitch: chain $index, [llength [chain_flops $index]] flops"
}

# Give each far group of a new net's loads a buffer of its own
# A new net keeps the loads near its driver and, inside the adder cluster, the cluster's own loads. Loads that lie
# more than 25 um away hang, in groups of one 40 um grid square, on a buffer beside the driver, so that a long wire
# never loads the adders' own nets.
set cluster_members [dict create]
foreach inst $cluster {
    dict set cluster_members $inst 1
}
set far_limit 25000
set far_grid 40000
set far_buffer BUFx6f_ASAP7_75t_L
set far_count 0
set far_insts {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [dict exists $start_nets $name] || [$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set inside [dict exists $cluster_members [$driver getInst]]
    set groups [dict create]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {$inside && [dict exists $cluster_members [$iterm getInst]]} continue
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $driver_x) + abs($y - $driver_y) <= $far_limit} continue
        dict lappend groups "[expr {$x / $far_grid}] [expr {$y / $far_grid}]" $iterm
    }
    dict for {square loads} $groups {
        set buffer [odb::dbInst_create $block [$db findMaster $far_buffer] eco13_far_$far_count]
        set point($buffer) [list $driver_x $driver_y]
        set far_net [odb::dbNet_create $block eco13_far_net_$far_count]
        $far_net setSigType SIGNAL
        touch $far_net
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $far_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $far_net
        lappend far_insts $buffer
        incr far_count
    }
}
puts "eco_patch: $far_count buffers for far groups of loads"
place_in_gaps [concat $scan_insts $far_insts]
lappend new_insts {*}$far_insts
check_placement -verbose
free_new_cells

# Report the new paths on placement parasitics
# Repair waits for the extracted wires of the timing rounds: on estimated wires it laid over a thousand buffers,
# whose routes then crowded the lane strip.
estimate_parasitics -placement
puts "eco_patch: setup [worst_slack_value max] ps, hold [worst_slack_value min] ps on placement parasitics"
report_checks -path_delay max -through [get_pins -of_objects [get_cells eco13_*]] -format end -digits 1 \
    -group_path_count 5

# Connect the supplies
global_connect

# Take the wires off the touched nets
# The router runs on its own afterwards, with every other wire held, since in this session it also rerouted
# thousands of untouched neighbours.
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "eco_patch: $rerouted nets touched"
puts "eco_patch: [unwire_changed $block $start_signatures] nets with changed pins to route"
note $out_dir/summary.rpt "cells added [llength $new_insts]"
note $out_dir/summary.rpt "new flops stitched $stitched"
note $out_dir/summary.rpt "cells swept [llength $swept]"
note $out_dir/summary.rpt "nets touched $rerouted"

# Put the start cells back as they were
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} {
        $inst setPlacementStatus [dict get $start_status $name]
    }
}

# List the start cells and nets for the timing rounds
set start_file [open $out_dir/start_cells.txt w]
dict for {name status} $start_status {
    puts $start_file [list $name $status]
}
close $start_file
set start_file [open $out_dir/start_nets.txt w]
foreach name [dict keys $start_nets] {
    if {[$block findNet $name] ne "NULL"} {
        puts $start_file [list $name]
    }
}
close $start_file

# Save the patched layout for the router
write_def $out_dir/eco_patch_placed.def
puts "eco_patch: [write_changed_cells $block $start_cell_signatures $out_dir/eco_patch_placed.cells] new or changed cells"
puts "eco_patch: wrote $out_dir/eco_patch_placed.def"

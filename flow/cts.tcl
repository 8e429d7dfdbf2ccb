# Clock tree

source flow/settings.tcl
load_design_corners $repair_corners
read_db $build_dir/place/placed.odb
read_constraints
set_wire_values
set_routing_layers -signal $signal_layers -clock $trunk_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set out_dir $build_dir/cts
file mkdir $out_dir
file delete $out_dir/summary.rpt

# Core outline and clock pin
set core [$block getCoreArea]
set left [expr {[$core xMin] / double($dbu)}]
set bottom [expr {[$core yMin] / double($dbu)}]
set clock_pin [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2.0 / $dbu}]
set root_net [[$block findBTerm core_clk] getNet]

# Take the sinks off the clock port before the trunk is built
set sinks [$root_net getITerms]
foreach iterm $sinks {
    $iterm disconnect
}

# Add one trunk buffer on a net and return the net that it drives
# The buffer takes the name of its net with _buf added, because a netlist reader refuses a cell and a net of one name.
set trunk_insts {}
set trunk_nets {}
proc trunk_buffer {name master x y input} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] ${name}_buf]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    lappend ::trunk_insts $inst
    lappend ::trunk_nets $net
    return $net
}

# Split a list of clock pins into those of clock gates and the rest
proc split_gates {iterms} {
    set gates {}
    set others {}
    foreach iterm $iterms {
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            lappend gates $iterm
        } else {
            lappend others $iterm
        }
    }
    list $gates $others
}

# Centre of a list of pins, in microns
proc centroid {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    }
    list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

# Split pins into two halves of equal count at the median of one axis, the lower half first
proc halves {iterms axis} {
    set index [expr {$axis eq "x" ? 0 : 1}]
    set placed {}
    foreach iterm $iterms {
        lappend placed [list {*}[centroid [list $iterm]] $iterm]
    }
    set sorted [lsort -real -index $index $placed]
    set middle [expr {[llength $sorted] / 2}]
    list [lmap item [lrange $sorted 0 [expr {$middle - 1}]] {lindex $item 2}] \
        [lmap item [lrange $sorted $middle end] {lindex $item 2}]
}

# Run the spine north from the pin to the level of the registers' centre, where one buffer drives each half
lassign [split_gates $sinks] gates registers
set macro_pins {}
set flop_pins {}
foreach iterm $registers {
    if {[[$iterm getInst] isBlock]} {
        lappend macro_pins $iterm
    } else {
        lappend flop_pins $iterm
    }
}
set registers $flop_pins
set sink_y [lindex [centroid $registers] 1]
set spine [trunk_buffer core_clk_root $trunk_buffer $pin_x [expr {$bottom + 0.5}] $root_net]

# Repeat the spine where it leaves the window SRAMs
# The root drove both centre buffers over 100 um of M7 (1.5 kOhm, 14 fF extracted), which left 48 to 50 ps of clock
# transition at their inputs at SS_aged. One buffer just above the SRAMs takes one load at the end of 88 um and
# drives the centre buffers over a short hop, for one stage more of insertion.
set band_top $bottom
foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    set box [$inst getBBox]
    set macro_top [expr {[$box yMax] / double($dbu)}]
    if {[$box xMin] / double($dbu) < $pin_x + 20 && [$box xMax] / double($dbu) > $pin_x - 20 && $macro_top < $sink_y} {
        set band_top [expr {max($band_top, $macro_top)}]
    }
}
set spine [trunk_buffer core_clk_spine $trunk_buffer $pin_x [expr {$band_top + $macro_halo + 0.5}] $spine]

# Branch as an H-tree over the registers and macros
# The cuts split the sinks into halves of equal count, west and east, then south and north, then inner and outer
# columns, and each column's buffer feeds two taps at the centres of its sixteenths. The cuts follow the sinks rather than the core, because
# most registers stand in the lane strip between the window spine and the reference band, and a tap grid over the
# core left some taps with a few sinks and others with 1,500.
set taps {}
foreach side {west east} half_sinks [halves $registers x] {
    set centre($side) [trunk_buffer core_clk_centre_$side $trunk_buffer $pin_x $sink_y $spine]
    set half_x [lindex [centroid $half_sinks] 0]
    set half [trunk_buffer core_clk_$side $trunk_buffer $half_x $sink_y $centre($side)]
    foreach level {south north} quarter_sinks [halves $half_sinks y] {
        lassign [centroid $quarter_sinks] quarter_x quarter_y
        set quarter [trunk_buffer core_clk_${side}_$level $trunk_buffer $quarter_x $quarter_y $half]
        set columns [halves $quarter_sinks x]
        if {$side eq "west"} {
            set columns [lreverse $columns]
        }
        foreach column {inner outer} column_sinks $columns {
            lassign [centroid $column_sinks] column_x column_y
            set feed [trunk_buffer core_clk_${side}_${level}_$column $trunk_buffer $column_x $column_y $quarter]
            foreach row {low high} tap_sinks [halves $column_sinks y] {
                lassign [centroid $tap_sinks] tap_x tap_y
                set net [trunk_buffer core_clk_tap_${side}_${level}_${column}_$row $tap_buffer $tap_x $tap_y $feed]
                foreach iterm $tap_sinks {
                    $iterm connect $net
                }
                lappend taps [list $net $tap_x $tap_y]
            }
        }
    }
}

# Hang each macro on the nearest tap
# The macros' clock pins stay out of the cuts: the spine's fifteen pins along 155 um fell into one sixteenth, whose
# tree came out 80 ps slower than the others.
foreach iterm $macro_pins {
    lassign [centroid [list $iterm]] x y
    set best ""
    set best_distance 1e9
    foreach tap $taps {
        lassign $tap net tap_x tap_y
        set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $iterm connect $best
}

# Split each clock gate's registers into groups no wider than a leaf cluster, with a copy of the gate for each
# A gate whose registers spread along the lane strip drove a tree 150 um wide, whose latest register came 100 ps
# after those of the compact gates. Each copy takes the gate's own enable and test enable, so the function is kept.
proc pin_span {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [centroid [list $iterm]] x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    list [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]
}
proc gate_parts {iterms} {
    lassign [pin_span $iterms] dx dy
    if {max($dx, $dy) <= $::gate_span || [llength $iterms] < 2 * $::gate_least} {
        return [list $iterms]
    }
    lassign [halves $iterms [expr {$dx > $dy ? "x" : "y"}]] low high
    concat [gate_parts $low] [gate_parts $high]
}
set gate_span 50.0
set gate_least 24
set copies {}
foreach gate_pin $gates {
    set gate [$gate_pin getInst]
    set gated [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$gated getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    set parts [gate_parts $loads]
    # The gate itself keeps the first group and moves to its centre. The placer left it near the centre of all its
    # registers, and the tree builder's first buffer, which stands at the gate, drove the first group over 100 um
    # of wire (lane 12: 54 ps of clock transition at SS_aged).
    if {[llength $parts] > 1} {
        lassign [centroid [lindex $parts 0]] x y
        $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $gate setPlacementStatus PLACED
    }
    set index 0
    foreach part [lrange $parts 1 end] {
        incr index
        set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy$index]
        lassign [centroid $part] x y
        $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $copy setPlacementStatus PLACED
        foreach pin {ENA SE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block [$gated getName]_copy$index]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach iterm $part {
            $iterm disconnect
            $iterm connect $net
        }
        lappend copies [$copy findITerm CLK]
    }
    puts [format "cts: gate %-40s %4d registers in %d groups" [$gate getName] [llength $loads] [llength $parts]]
}
set gates [concat $gates $copies]

# Feed the clock gates from the centre of the trunk
# A gate and the tree behind it take about two buffer stages more than a register, so the gates branch off two
# levels above the other taps, with their own tap at the centre of the gates.
lassign [centroid $gates] gate_x gate_y
set gate_side [expr {$gate_x < $pin_x ? "west" : "east"}]
set gate_tap [trunk_buffer core_clk_tap_gates $tap_buffer $gate_x $gate_y $centre($gate_side)]
foreach iterm $gates {
    $iterm connect $gate_tap
}
lappend taps [list $gate_tap $gate_x $gate_y]

# Split the local dec_clk tree in the same way, with one tap for its clock gates and one for its other registers
# The FIFO words sit behind the gates, so the register tap is the one that the balancing below delays.
set dec_net [[$block findBTerm dec_clk] getNet]
set dec_sinks [$dec_net getITerms]
foreach iterm $dec_sinks {
    $iterm disconnect
}
set dec_pin [[lindex [[$block findBTerm dec_clk] getBPins] 0] getBBox]
set dec_root [trunk_buffer dec_clk_root $trunk_buffer [expr {$left + 0.5}] \
    [expr {([$dec_pin yMin] + [$dec_pin yMax]) / 2.0 / $dbu}] $dec_net]
set dec_taps {}
foreach part {gates registers} iterms [split_gates $dec_sinks] {
    lassign [centroid $iterms] x y
    set net [trunk_buffer dec_clk_tap_$part $tap_buffer $x $y $dec_root]
    foreach iterm $iterms {
        $iterm connect $net
    }
    lappend dec_taps [list $net $x $y]
}
foreach tap [concat $taps $dec_taps] {
    set net [lindex $tap 0]
    puts [format "cts: tap %-36s %5d sinks" [$net getName] [expr {[llength [$net getITerms]] - 1}]]
}

# Legalize the trunk and keep it as built
detailed_placement
foreach inst $trunk_insts {
    $inst setPlacementStatus FIRM
}
set_dont_touch [lmap inst $trunk_insts {get_cells [$inst getName]}]

# Buffer the scan enable, now that the clock gates' copies stand
# Case analysis holds scan_en in both modes, so every repair passes its net by, and the one buffer at the port drove
# all 13,000 scan flops at 380 ps of slew. The port is freed for one repair, and the constraints read again.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
detailed_placement
read_constraints

# Keep the scan enable tree as built
# Under case analysis the later repairs see its nets as constant, and one of them left an inverter of the tree at
# 300 ps of slew, which the sign-off command found on 3,700 scan enable pins.
set scan_enable_cells {}
set scan_enable_nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $scan_enable_nets]} {
    set next {}
    foreach net $scan_enable_nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                lappend scan_enable_cells [$inst getName]
                lappend next [[$inst findITerm Y] getNet]
            }
        }
    }
    set scan_enable_nets $next
}
set_dont_touch [get_cells $scan_enable_cells]
puts "cts: scan enable tree of [llength $scan_enable_cells] buffers kept as built"

# Give the trunk nets their rule
# The kit allows only 32, 160, 288, 416 and 544 nm wires on M6 and M7, so the rule doubles the spacing and keeps the
# width, which the router would otherwise taper back to 32 nm all along the trunk.
create_ndr -name $trunk_rule -spacing {M6:M7 *2}
foreach net $trunk_nets {
    assign_ndr -ndr $trunk_rule -net [$net getName]
}

# Find the nets behind clock gates under a net
proc gated_nets {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            set gated [[$inst findITerm GCLK] getNet]
            lappend found [$gated getName] {*}[gated_nets $gated]
        }
    }
    return $found
}

# Build the leaf clusters under the taps and behind the clock gates, and the local dec_clk tree
# Clock gates' nets are listed, since a net behind a gate gets no tree otherwise. The clusters' upper nets get no
# rule of their own: like the trunk they route on M6 and M7, and at double spacing they crowded the north register
# strip so far that the trunk there was pushed down to M4.
set leaf_nets {}
foreach tap [concat $taps $dec_taps] {
    set net [lindex $tap 0]
    lappend leaf_nets [$net getName] {*}[gated_nets $net]
}
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets $leaf_nets -buf_list $clock_buffers -max_skew $clock_skew_limit -apply_ndr none
report_cts -out_file $out_dir/cts.rpt

# Pull each macro's clock buffer to the front of its clock pin
# The tree builder keeps its cells off the soft blockages of the macro channels, and a buffer left mid-channel drives
# the pin over 20 um of wire at the clock slew limit, so the buffer moves to the channel in front of the pin and
# stays there.
set pulled {}
foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    set pin [$inst findITerm clk]
    set driver [[[$pin getNet] getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]] || [llength [[$pin getNet] getITerms]] != 2} continue
    set box [$pin getBBox]
    set step [expr {round(($macro_halo + 1.0) * $dbu)}]
    if {[$inst getOrient] eq "R0"} {
        set x [expr {[$box xMin] - $step - [[$driver getMaster] getWidth]}]
    } else {
        set x [expr {[$box xMax] + $step}]
    }
    $driver setLocation $x [$box yMin]
    lappend pulled $driver
}
detailed_placement
foreach inst $pulled {
    $inst setPlacementStatus FIRM
}

# Registers and macros under a net of the tree
proc tree_sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            lappend found {*}[tree_sinks [[$inst findITerm Y] getNet]]
        } elseif {[string match ICG* $master]} {
            lappend found {*}[tree_sinks [[$inst findITerm GCLK] getNet]]
        } else {
            lappend found [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    return $found
}

# Earliest and latest arrival over a list of pins
proc arrival_span {pins} {
    set arrivals [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
    list [lindex $arrivals 0] [lindex $arrivals end]
}

# Size up the tree's drivers whose loads' slew misses the aim
# The tree builder aims at the clock limit at the registers only, and left single nets inside the tree at up to
# 46 ps of clock transition at SS_aged after routing (a gate copy's ICGx1 driving a BUFx24, which drove eleven
# cluster buffers over 45 um). Each net behind a tap whose loads' slew exceeds the aim of the taps gets its driver
# one size up, and where the driver is already the largest, the driver ahead of it, until no net is over or no
# size is left. The taps themselves are sized with the balancing below.
proc tree_nets {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            set output [[$inst findITerm Y] getNet]
        } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            set output [[$inst findITerm GCLK] getNet]
        } else {
            continue
        }
        lappend found $output {*}[tree_nets $output]
    }
    return $found
}
set_propagated_clock [all_clocks]
set slew_aim [expr {$clock_slew_target - 9}]
set sized_up 0
for {set round 1} {$round <= 6} {incr round} {
    estimate_parasitics -placement
    set changed 0
    set over 0
    foreach tap [concat $taps $dec_taps] {
        foreach net [tree_nets [lindex $tap 0]] {
            if {[load_slew $net] <= $slew_aim} continue
            incr over
            set driver [[$net getFirstOutput] getInst]
            if {[size_up $driver]} {
                incr changed
                continue
            }
            set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
            set feed [[$input getNet] getFirstOutput]
            if {$feed ne "NULL" && [size_up [$feed getInst]]} {
                incr changed
            }
        }
    }
    puts "cts: slew round $round, $over nets over $slew_aim ps, $changed drivers sized up"
    incr sized_up $changed
    if {!$changed} break
}
puts "cts: $sized_up clock drivers sized up for the slew aim"

# Balance the taps of each clock
# The leaf clusters differ in depth with their sink counts, so each tap that ends early gets a weaker buffer, as weak
# as keeps its latest sink no later than the latest sink of its clock and the slew at its loads within the aim.
# A tap that still ends over half a buffer stage early gets one more trunk buffer ahead of it, and is sized again.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set tap_masters {BUFx16f BUFx12f BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f BUFx4 BUFx3 BUFx2}
set tap_slew_aim [expr {$clock_slew_target - 9}]

# Size a tap buffer as weak as the latest sink and the slew aim allow
proc size_tap {inst net} {
    $inst setDoNotTouch 0
    $inst swapMaster [$::db findMaster [lindex $::tap_masters 0]_ASAP7_75t_SL]
    set kept [$inst getMaster]
    foreach size [lrange $::tap_masters 1 end] {
        $inst swapMaster [$::db findMaster ${size}_ASAP7_75t_SL]
        if {[lindex [arrival_span $::tap_pins($net)] 1] > $::latest || [load_slew $net] > $::tap_slew_aim} {
            $inst swapMaster $kept
            break
        }
        set kept [$inst getMaster]
    }
    $inst setDoNotTouch 1
}

foreach group [list $taps $dec_taps] {
    set latest 0.0
    foreach tap $group {
        set net [lindex $tap 0]
        set tap_pins($net) [tree_sinks $net]
        set latest [expr {max($latest, [lindex [arrival_span $tap_pins($net)] 1])}]
    }
    foreach tap $group {
        lassign $tap net tap_x tap_y
        set inst [$block findInst [$net getName]_buf]
        size_tap $inst $net
        set stage 0
        while {[lindex [arrival_span $tap_pins($net)] 1] < $latest - 15 && $stage < 4} {
            incr stage
            set input [$inst findITerm A]
            set feed [$input getNet]
            $inst setDoNotTouch 0
            $input disconnect
            set name [string map {_tap_ _delay_} [$net getName]]_$stage
            set box [$inst getBBox]
            set x [expr {([$box xMin] - $stage * [[$db findMaster $tap_buffer] getWidth]) / double($dbu)}]
            $input connect [trunk_buffer $name $tap_buffer $x [expr {[$box yMin] / double($dbu)}] $feed]
            [$block findInst ${name}_buf] setDoNotTouch 1
            assign_ndr -ndr $trunk_rule -net $name
            size_tap $inst $net
        }
        lassign [arrival_span $tap_pins($net)] early late
        puts [format "cts: tap %-36s %-22s %d delay stages, %6.1f to %6.1f ps" [$net getName] \
            [[$inst getMaster] getName] $stage $early $late]
    }
}

# Delay each clock gate whose registers come early
# The gates share one tap, and a small group behind a gate ends up to 50 ps before the latest register, so each such
# gate gets buffers ahead of its clock pin until its latest register comes within 15 ps of the latest tap's.
set latest 0.0
foreach tap $taps {
    set net [lindex $tap 0]
    if {$net ne $gate_tap} {
        set latest [expr {max($latest, [lindex [arrival_span $tap_pins($net)] 1])}]
    }
}
set gate_delay_master [$db findMaster BUFx2_ASAP7_75t_SL]
foreach gate_pin $gates {
    set gate [$gate_pin getInst]
    set gate_pins [tree_sinks [[$gate findITerm GCLK] getNet]]
    set box [$gate getBBox]
    set stage 0
    while {[lindex [arrival_span $gate_pins] 1] < $latest - 15 && $stage < 3} {
        incr stage
        set feed [$gate_pin getNet]
        $gate_pin disconnect
        # Name the buffer in letters, digits and underscores, because an unescaped bracket from the gate's name
        # left its nets without parasitics in sign-off's extraction.
        set name [regsub -all {[^A-Za-z0-9_]} [$gate getName] _]_delay$stage
        set buffer [odb::dbInst_create $block $gate_delay_master ${name}_buf]
        $buffer setLocation [expr {[$box xMin] - $stage * [$gate_delay_master getWidth]}] [$box yMin]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $feed
        set net [odb::dbNet_create $block $name]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        $gate_pin connect $net
    }
    lassign [arrival_span $gate_pins] early late
    if {$stage} {
        puts [format "cts: gate %-40s %d delay stages, %6.1f to %6.1f ps" [$gate getName] $stage $early $late]
    }
}

# Legalize the delay stages beside their taps, and keep the whole tree as built
# Setup repair otherwise moves the tree's buffers along with the logic near them, which broke the clock slew limit
# on one leaf of the dec_clk tree.
detailed_placement
foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if {[string match BUF* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL" &&
        [[$output getNet] getSigType] eq "CLOCK"} {
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
    }
}

# Order the scan chains by clock leaf, now that the leaves stand
source flow/scan_restitch.tcl

# Constrain against the built tree
# Port budgets count from the mean clock arrival, so the constraints are read again now that the tree stands.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
note_slack $out_dir/summary.rpt "clock tree"

# Repair slew, setup and hold
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

# Report timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
    > $out_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
    > $out_dir/hold_paths.rpt
note_slack $out_dir/summary.rpt "clock tree, repaired"
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out_dir/summary.rpt
report_design_area >> $out_dir/summary.rpt

# Save the tree
write_db $out_dir/cts.odb
write_def $out_dir/cts.def

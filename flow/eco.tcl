# Routed ECO round

source flow/settings.tcl
set round [env_or ECO_ROUND 1]
set out_dir $build_dir/eco
file mkdir $out_dir
if {$round == 1} {
    set in_db $build_dir/route/route.odb
    set in_spef $build_dir/route/route.spef
    file delete $out_dir/summary.rpt
} else {
    set in_db $out_dir/eco_[expr {$round - 1}].odb
    set in_spef $out_dir/eco_[expr {$round - 1}].spef
}

load_design_corners $repair_corners
read_db $in_db
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_values
set_routing_layers -signal $signal_layers -clock $trunk_layers
set_dont_use $dont_use_cells

# Time the routed design on its extracted wires, read for each corner
# The wires come from the same extraction as sign-off's, so that the round repairs what sign-off would find.
foreach corner $repair_corners {
    read_spef -corner $corner $in_spef
}
note_slack $out_dir/summary.rpt "round $round, extracted"
set setup [worst_slack_value max]
set hold [worst_slack_value min]

# Report slew and capacitance with the scan enable free
# Case analysis makes the scan enable's nets constant, and the timer then reports no limit on them, but sign-off
# does.
proc limit_report {} {
    unset_case_analysis [get_ports scan_en]
    with_output_to_variable limits {report_check_types -max_slew -max_capacitance -violators}
    set_case_analysis 0 [get_ports scan_en]
    return $limits
}

# Count the limit misses off the clock pins
# Clock pins, whose limit is 45 ps, are judged with the clock tree's nets below.
set limits [limit_report]
set limit_misses [regexp -all -line {^\S+[ \t]+(?!45\.00[ \t])\S+[ \t].*VIOLATED} $limits]
puts "eco: round $round, setup $setup ps, hold $hold ps, $limit_misses slew or capacitance misses"

# Find the clock nets whose loads come near the clock limit
# The clock stage sizes the tree on estimated wires. On the routed wires a gate copy's first net, which detoured
# through an SRAM channel, reached 66 ps, so the rounds hold the tree's nets to the limit less 1 ps as well.
set clock_aim [expr {$clock_slew_target - 1}]
set slow_clock_nets {}
foreach net [clock_tree_nets] {
    if {[load_slew $net] > $clock_aim} {
        lappend slow_clock_nets $net
    }
}
puts "eco: round $round, [llength $slow_clock_nets] clock nets over $clock_aim ps"
set drc_file [expr {$round == 1 ? "$build_dir/route/drc.rpt" : "$out_dir/drc.rpt"}]
set drc_left [drc_count $drc_file]
if {$setup >= $eco_setup_margin && $hold >= $eco_hold_margin && $limit_misses == 0 && $drc_left == 0 &&
    [llength $slow_clock_nets] == 0} {
    note $out_dir/summary.rpt "round $round clean"
    note $out_dir/summary.rpt "router violations $drc_left"
    puts "eco: round $round clean"
    exit
}
if {$drc_left} {
    puts "eco: round $round, $drc_left router violations to clear"
}

# Free the scan enable tree for repair
# The clock stage keeps it as built, but routing stretched some of its nets past the slew limit.
set scan_enable_nets [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
while {[llength $scan_enable_nets]} {
    set next {}
    foreach net $scan_enable_nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                $inst setDoNotTouch 0
                lappend next [[$inst findITerm Y] getNet]
            }
        }
    }
    set scan_enable_nets $next
}

# Drive the nets that miss the slew limit harder
# Later rounds first size the drivers of the nets that still miss up, one size at a time, on the extracted wires, and
# leave only the rest to repair by buffers. With a slew margin, that repair laid chains of weak buffers along the
# detours of the crowded lane strip, which cost 680 ps of setup.
set stronger {
    BUF {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
    INV {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
}
proc upsize_slow_drivers {} {
    set limits [limit_report]
    set resized 0
    foreach {line pin} [regexp -all -inline -line {^(\S+)[ \t]+(?!45\.00[ \t])\S+[ \t].*VIOLATED} $limits] {
        set net [get_nets -of_objects [get_pins $pin]]
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} continue
        set inst [get_cells -of_objects $driver]
        set master [get_property $inst ref_name]
        if {![regexp {^(BUF|INV)(x[0-9]+f?)_ASAP7_75t_(L|SL|R)$} $master -> kind size flavour]} continue
        set strength [string trimright [string range $size 1 end] f]
        foreach next [dict get $::stronger $kind] {
            if {[get_property $driver slew_max] <= 70 && [get_property [get_pins $pin] slew_max] <= 70} break
            if {[string trimright [string range $next [string length $kind]+1 end] f] <= $strength} continue
            if {[catch {replace_cell $inst ${next}_ASAP7_75t_SL}]} break
            incr resized
        }
    }
    return $resized
}

# Repair the misses and route what changed
# Setup repair runs only below its margin, because on paths with slack to spare it rebuilt thousands of nets,
# whose new routes then crossed the crowded lane strip.
# Repair slew with the scan enable free, as the clock stage builds its tree
proc repair_limits {} {
    unset_case_analysis [get_ports scan_en]
    repair_design
    set_case_analysis 0 [get_ports scan_en]
}

global_route -start_incremental
set sized 0
foreach net $slow_clock_nets {
    set driver [[$net getFirstOutput] getInst]
    if {![size_up $driver 1]} {
        set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
        set feed [[$input getNet] getFirstOutput]
        if {$feed eq "NULL" || ![size_up [set driver [$feed getInst]] 1]} continue
    }
    $driver setPlacementStatus PLACED
    incr sized
}
puts "eco: round $round, $sized clock drivers sized up"
if {$round > 1} {
    puts "eco: round $round, [upsize_slow_drivers] drivers sized up"
}
repair_limits
if {$setup < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin
}
if {$hold < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin
}
if {$round == 1} {
    repair_limits
}
detailed_placement
global_route -end_incremental
detailed_route -output_drc $out_dir/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
clear_violations $out_dir/drc.rpt
note $out_dir/summary.rpt "router violations [drc_count $out_dir/drc.rpt]"
note $out_dir/summary.rpt "antenna violations [check_antennas -report_file $out_dir/antenna.rpt]"
global_connect

# Save the round
write_db $out_dir/eco_$round.odb
write_def $out_dir/eco_$round.def

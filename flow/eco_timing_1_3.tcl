# Timing round of the release 1.3 ECO

source flow/settings.tcl
source flow/views_1_3.tcl
set round [env_or ECO_ROUND 1]
set out_dir $build_dir/eco
file mkdir $out_dir
if {$round == 1} {
    set in_base $build_dir/eco_patch/eco_patch
    file delete $out_dir/summary.rpt
} else {
    set in_base $out_dir/eco_[expr {$round - 1}]
}
set drc_file $in_base.drc.rpt
source flow/eco_nets.tcl

# Margins against sign-off's timing
# The ECO works on a fixed layout, so it keeps only the measured gap to sign-off (1.4 ps of setup, 0.3 ps of hold)
# with some room, not the 12 ps that the release 1.0 rounds keep against changes upstream.
set setup_aim 5
set hold_aim $eco_hold_margin

load_design_corners $repair_corners
read_db $in_base.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_values
set_routing_layers -signal $signal_layers -clock $trunk_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set round_signatures [net_signatures $block]
set round_cell_signatures [cell_signatures $block]

# Time the layout on its extracted wires, read for each corner
foreach corner $repair_corners {
    read_spef -corner $corner $in_base.spef
}
note_slack $out_dir/summary.rpt "round $round, extracted"
set setup [worst_slack_value max]
set hold [worst_slack_value min]

# Count slew and capacitance misses with the scan enable free
proc limit_report {} {
    unset_case_analysis [get_ports scan_en]
    with_output_to_variable limits {report_check_types -max_slew -max_capacitance -violators}
    set_case_analysis 0 [get_ports scan_en]
    return $limits
}
set limits [limit_report]
set limit_misses [regexp -all -line {^\S+[ \t]+\S+[ \t].*VIOLATED} $limits]
set drc_left [drc_count $drc_file]
puts "eco_timing: round $round, setup $setup ps, hold $hold ps, $limit_misses slew or capacitance misses,\
      $drc_left router violations"
if {$setup >= $setup_aim && $hold >= $hold_aim && $limit_misses == 0 && $drc_left == 0} {
    note $out_dir/summary.rpt "round $round clean"
    note $out_dir/summary.rpt "router violations $drc_left"
    puts "eco_timing: round $round clean"
    exit
}

# Keep every start cell and start net of release 1.0 out of repair
# Repair may then add buffers and size the ECO's own cells, but moves, sizes or removes no cell that was there. A
# round that let repair buffer the start nets that the ECO had routed again strung six buffers behind a start flop
# and lost 100 ps of setup.
set start_cells [dict create]
foreach line [split [read [open $build_dir/eco_patch/start_cells.txt]] \n] {
    if {[llength $line] == 2} {
        dict set start_cells {*}$line
    }
}
set held 0
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setDoNotTouch 1
        $inst setPlacementStatus FIRM
        incr held
    }
}
set start_nets [dict create]
foreach line [split [read [open $build_dir/eco_patch/start_nets.txt]] \n] {
    if {[llength $line] == 1} {
        dict set start_nets [lindex $line 0] 1
    }
}
foreach net [$block getNets] {
    if {[dict exists $start_nets [$net getName]] && [$net getSigType] eq "SIGNAL"} {
        $net setDoNotTouch 1
    }
}
puts "eco_timing: round $round, $held start cells and their nets held"

# Free the start nets that miss a limit
# Held wires leave a start net that the router had to free for a new pin a longer way round, and a few then miss
# the slew limit. Repair may buffer those nets, and their driving cells stay as they are.
set freed_nets 0
foreach {line pin} [regexp -all -inline -line {^(\S+)[ \t]+\S+[ \t]+\S+[ \t]+\S+ \(VIOLATED\)} $limits] {
    if {[catch {set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]]}]} continue
    if {[$net isDoNotTouch] && [dict exists $start_nets [$net getName]]} {
        $net setDoNotTouch 0
        incr freed_nets
    }
}
puts "eco_timing: round $round, $freed_nets start nets that miss a limit freed for repair"

# Size up the new drivers of the nets that miss the slew limit
# Slew repair by buffers strung chains of small buffers along nets that a stronger driver serves, so each driver
# takes the next size of its function, up to four steps, on the extracted wires.
proc next_size {master} {
    if {![regexp {^([A-Z0-9]+?)(x[0-9p]+f?)(_ASAP7_75t_.+)$} $master -> function size flavour]} {
        return ""
    }
    set current [string map {p .} [string trimright [string range $size 1 end] f]]
    set best ""
    set best_size 1e9
    foreach candidate [get_lib_cells ${function}x*$flavour] {
        set name [get_name $candidate]
        if {![regexp "^${function}(x\[0-9p\]+f?)$flavour\$" $name -> other]} continue
        set value [string map {p .} [string trimright [string range $other 1 end] f]]
        if {$value > $current && $value < $best_size} {
            set best $name
            set best_size $value
        }
    }
    return $best
}
proc size_slow_drivers {} {
    unset_case_analysis [get_ports scan_en]
    with_output_to_variable limits {report_check_types -max_slew -violators}
    set_case_analysis 0 [get_ports scan_en]
    set sized 0
    set done [dict create]
    foreach {line pin} [regexp -all -inline -line {^(\S+)[ \t]+70\.00[ \t].*VIOLATED} $limits] {
        set net [get_nets -of_objects [get_pins $pin]]
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} continue
        set inst [get_cells -of_objects $driver]
        set name [get_full_name $inst]
        if {[dict exists $done $name] || [[sta::sta_to_db_inst $inst] isDoNotTouch]} continue
        dict set done $name 1
        set next [next_size [get_property $inst ref_name]]
        if {$next ne "" && ![catch {replace_cell $inst $next}]} {
            incr sized
        }
    }
    return $sized
}
for {set step 1} {$step <= 4} {incr step} {
    puts "eco_timing: round $round, step $step, [size_slow_drivers] drivers sized up"
}

# Repair slew, setup by sizing alone, and hold
# Delay cells and the slow flavour stay for hold: slew repair chose them as repeaters on the long new wires. Setup
# repair adds no buffers, because with them each round lost 20 to 40 ps on the reset and control nets into the
# adders.
set_dont_use [concat $dont_use_cells {HB* *_ASAP7_75t_R}]
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_aim -skip_last_gasp -skip_buffering
unset_dont_use {HB* *_ASAP7_75t_R}
repair_timing -hold -hold_margin $hold_aim -skip_last_gasp
detailed_placement
global_connect

# Take the wires off the nets that the round changed
puts "eco_timing: round $round, [unwire_changed $block $round_signatures] nets with changed pins to route"

# Free the start cells and nets again
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setDoNotTouch 0
        $inst setPlacementStatus [dict get $start_cells [$inst getName]]
    }
}

# Save the round for the router
write_def $out_dir/eco_${round}_placed.def
puts "eco_timing: round $round, [write_changed_cells $block $round_cell_signatures $out_dir/eco_${round}_placed.cells]\
      new or changed cells"

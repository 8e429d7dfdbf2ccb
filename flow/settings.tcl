# Layout settings

# Read a setting from the environment
proc env_or {name default} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

# Design and folders
set design mesarthim_ism
set build_dir [env_or BUILD_DIR build/$design]
set netlist [env_or NETLIST $build_dir/synth/synth.v]
set sdc_file [env_or SDC_FILE constraints/$design.sdc]
set views_dir [env_or VIEWS_DIR build/views/SS_aged]
set_thread_count [env_or THREADS 4]

# Kit
set platform [env_or PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set sram_masters {fakeram_256x64 fakeram7_256x32 fakeram7_64x256}
set sram_lefs [lmap master $sram_masters {string cat $platform/lef/$master.lef}]
set sram_libs [lmap master $sram_masters {string cat $platform/lib/NLDM/$master.lib}]
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L

# Timing views at the aged slow corner, LVT first
set cell_libs {}
foreach flavour {LVT SLVT RVT} {
    lappend cell_libs {*}[lsort [glob $views_dir/asap7sc7p5t_*_${flavour}_SS_aged.lib]]
}

# Cells kept out of repair
# The weakest gates (xp33, xp25, xp2) miss the slew limit at the aged corner, as in synthesis. Scan flops and clock
# gates come only from the netlist and the scan swap, and the other flops listed have no scan twin.
set dont_use_cells {*xp33_ASAP7* *xp25_ASAP7* *xp2_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*}

# Routing layers
# M8 and M9 carry power only.
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Floorplan
set target_utilization 0.62
set aspect_ratio [expr {2.0 / 3.0}]
# The margins keep the die 3:2 like the core, on the site grid in x and on whole rows in y
set core_margin_x 1.62
set core_margin_y 1.08
set macro_halo 2.0
set channel 10.0
set macro_back_gap 2.0
set macro_stack_gap 2.0
set north_strip 6.0
set west_strip 50.0
set east_strip 12.0
set lane_strip_least 30.0
set formatter_gap_least 15.0
set tap_distance 25

# Scan
set scan_chains_core 14
set scan_chains_dec 2

# Scan twin of a plain flop in the same size and flavour, or nothing
proc scan_twin {master} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $master -> size flavour]} {
        return SDFHx${size}_ASAP7_75t_$flavour
    }
    return ""
}

# Synchroniser stages (the registers named stage in every instance named *sync) and the three handshake flops
# stay out of the chains.
set scan_skip_patterns {*sync.stage?*}
set scan_skip_ports {side_tready ref_tready rec_tvalid}

# Placement
set place_density 0.70

# Read the kit and the design
proc load_design {} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::sram_lefs] {
        read_lef $lef
    }
    foreach lib [concat $::cell_libs $::sram_libs] {
        read_liberty $lib
    }
}

# Wire values, with M8 and M9 given the resistance of the extraction rules
proc set_wire_values {} {
    source $::platform/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# Constrain the design at the aged slow corner in the functional mode
proc read_constraints {} {
    set ::env(ISM_MODE) func
    set ::env(SIGNOFF_CORNER) SS_aged
    read_sdc $::sdc_file
}

# Clock tree
# The trunk runs from the core_clk pin to the taps on M6 and M7 only, under a rule of its own. The layer range binds
# every clock net that drives no register or macro, so the upper nets of the leaf clusters take M6 and M7 too.
set trunk_layers M6-M7
set trunk_rule clock_trunk
set trunk_buffer BUFx24_ASAP7_75t_SL
set tap_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
    BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}

# Skew bound of the leaf clusters, and the tree's targets, in ps
set clock_skew_limit 25
set clock_insertion_target 380
set clock_skew_target 60
set clock_slew_target 45

# Repair margins in ps, and the corners timed together while repairing
# Setup closes at the aged views and hold is checked at every corner. Before routing, hold is repaired on estimated
# wires with a margin that leaves scan hops inside one clock leaf alone (their hold slack at FF is over 10 ps). The
# routed ECO rounds repair on sign-off's own extraction, with margins for the difference that remains between their
# timing and sign-off's (0.3 ps of hold at FF and 1.4 ps of setup at SS_aged on one layout). The ECO's setup margin
# is 12 ps rather than that gap, so that a small change upstream does not take setup below zero. It costs one more
# round.
set setup_margin 10
set hold_margin 10
set eco_hold_margin 5
set eco_setup_margin 12
set repair_corners {SS_aged SS TT FF}

# Libraries of one corner: the long-life views, or the kit's own views for SS, TT and FF
proc corner_libs {corner} {
    if {$corner eq "SS_aged"} {
        set libs $::cell_libs
    } else {
        set libs {}
        foreach flavour {LVT SLVT RVT} {
            foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
                lappend libs {*}[glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${stamp}.lib*]
            }
        }
    }
    concat $libs $::sram_libs
}

# Read the kit and the design with one library set for each corner named
proc load_design_corners {names} {
    set ::loaded_corners $names
    define_corners {*}$names
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::sram_lefs] {
        read_lef $lef
    }
    foreach corner $names {
        foreach lib [corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

# Routing
# Each threshold voltage has its own implant, so every gap takes fill of its neighbours' flavour.
set fill_cells {}
foreach flavour {L SL R} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
set extraction_rules $platform/rcx_patterns.rules

# Add a line to a stage's summary
proc note {file text} {
    set handle [open $file a]
    puts $handle $text
    close $handle
}

# Worst slack of one corner, max for setup and min for hold
proc corner_slack {side corner} {
    set paths [find_timing_paths -path_delay $side -corner $corner -sort_by_slack]
    if {![llength $paths]} {
        return none
    }
    format %.2f [get_property [lindex $paths 0] slack]
}

# Add the worst slack and TNS over the loaded corners, and the worst slack of each, to a stage's summary
proc note_slack {file title} {
    note $file $title
    report_worst_slack -max >> $file
    report_tns -max >> $file
    report_worst_slack -min >> $file
    report_tns -min >> $file
    foreach corner $::loaded_corners {
        note $file "$corner setup [corner_slack max $corner] hold [corner_slack min $corner]"
    }
}

# Count the violations in a router report
proc drc_count {file} {
    if {![file exists $file]} {
        error "no router report $file"
    }
    set handle [open $file]
    set count [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
    return $count
}

# Move the cells at the router's last violations apart and route again
# An OAI31xp67 abutting a scan flop's west edge left its A1 pin without a legal M2 access beside the flop's M2
# pins, and the router stopped with end-of-line markers there that routing the net again did not clear. Each cell
# named in the markers gets a free site on both sides, and the nets of the moved cells are routed again.
proc clear_violations {drc_file} {
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= 3 && [drc_count $drc_file] > 0} {incr attempt} {
        set handle [open $drc_file]
        set text [read $handle]
        close $handle
        set cells {}
        foreach {all name} [regexp -all -inline {inst:(\S+)} $text] {
            set inst [$block findInst [string map {\\ ""} $name]]
            if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
                lappend cells [get_cells [$inst getName]]
            }
        }
        if {![llength $cells]} break
        global_route -start_incremental
        set_placement_padding -instances [lsort -unique $cells] -left 1 -right 1
        detailed_placement
        global_route -end_incremental
        detailed_route -output_drc $drc_file -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
        puts "clear_violations: [llength [lsort -unique $cells]] cells set apart, [drc_count $drc_file] router violations left"
    }
}

# Largest slew at the loads of a net
proc load_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

# Size a clock buffer or clock gate one step up, unless it is held or the largest
set buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
set gate_sizes {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
proc size_up {inst {held_too 0}} {
    if {!$held_too && ([$inst isDoNotTouch] || [$inst getPlacementStatus] eq "FIRM")} {
        return 0
    }
    if {![regexp {^(BUFx[0-9a-z]+|ICGx[0-9]+)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> size flavour]} {
        return 0
    }
    set ladder [expr {[string match ICG* $size] ? $::gate_sizes : $::buffer_sizes}]
    set index [lsearch -exact $ladder $size]
    if {$index < 0 || $index == [llength $ladder] - 1} {
        return 0
    }
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster [lindex $ladder [expr {$index + 1}]]_$flavour]
    $inst setDoNotTouch $keep
    return 1
}

# Nets of the clock trees, below the ports' own nets
proc clock_tree_nets {} {
    set block [ord::get_db_block]
    set found {}
    set nets [lmap port {core_clk dec_clk} {[$block findBTerm $port] getNet}]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match BUF* $master]} {
                    lappend next [[$inst findITerm Y] getNet]
                } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                    lappend next [[$inst findITerm GCLK] getNet]
                }
            }
        }
        lappend found {*}$next
        set nets $next
    }
    return $found
}

# Worst slack over the loaded corners, max for setup and min for hold
proc worst_slack_value {side} {
    with_output_to_variable text {report_worst_slack -$side -digits 3}
    if {![regexp {(-?[0-9.]+)\s*$} [string trim $text] -> value]} {
        error "no worst slack in: $text"
    }
    return $value
}

# Count signal nets that join two or more pins but carry no wire
proc unrouted_count {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            incr count
        }
    }
    return $count
}

# Trunk wire repair of release 1.4

source flow/settings.tcl
load_design
read_db [env_or TRUNK_IN $build_dir/eco/eco.odb]
set_routing_layers -signal $signal_layers -clock $trunk_layers
set block [ord::get_db_block]

# Write the result as the routing stage does, so that the repair rounds take it on
set out_dir $build_dir/route
file mkdir $out_dir
file delete $out_dir/summary.rpt $out_dir/drc.rpt

# Routing of chosen nets first
# The team router's own commands come from a hook file that the build names. Without it the nets are routed again
# like any other, which may not keep them off the lower layers.
set hook [env_or ROUTE_FIRST_HOOK ""]
if {$hook ne ""} {
    source $hook
} else {
    proc route_first_setup {names layers} {}
    proc route_first_options {names} {
        return {}
    }
}

# Measure a net's wire below M6, without its vias
set walker [odb::dbWireShapeItr]
set shape [odb::dbShape]
proc low_wire {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0.0
    }
    set total 0
    $::walker begin $wire
    while {[$::walker next $::shape]} {
        if {[$::shape isVia] || [[$::shape getTechLayer] getName] ni {M1 M2 M3 M4 M5}} continue
        set width [expr {[$::shape xMax] - [$::shape xMin]}]
        set height [expr {[$::shape yMax] - [$::shape yMin]}]
        set total [expr {$total + abs($width - $height)}]
    }
    return [expr {$total / double([$::block getDbUnitsPerMicron])}]
}

# Find the trunk nets that run below M6 beyond pin access
# The trunk nets are the port net and the nets of the trunk buffers above the taps, as the clock report counts them.
# Pin access takes at most 4 um of wire below M6 a net. The detailed router leaves a trunk net there where the
# signal wires of the lane strip fill every M6 track that its rule's spacing needs.
set trunk_access 4.0
set trunk_nets {}
set offenders {}
foreach net [$block getNets] {
    set name [$net getName]
    if {$name ne "core_clk" && (![string match core_clk_* $name] || [string match core_clk_tap_* $name])} continue
    lappend trunk_nets $net
    set low [low_wire $net]
    if {$low > $trunk_access} {
        lappend offenders $net
        puts [format "trunk: %s has %.1f um below M6" $name $low]
    }
}
puts "trunk: [llength $trunk_nets] trunk nets, [llength $offenders] with more than $trunk_access um below M6"

# Route those nets again on M6 and M7, ahead of the signal wires that they push aside
if {[llength $offenders]} {
    set names [lmap net $offenders {$net getName}]
    global_route -start_incremental
    foreach net $offenders {
        odb::dbWire_destroy [$net getWire]
    }
    route_first_setup $names $trunk_layers
    global_route -end_incremental
    detailed_route -output_drc $out_dir/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1 \
        {*}[route_first_options $names]
    clear_violations $out_dir/drc.rpt
    global_connect
} else {
    file copy [env_or TRUNK_DRC [file dirname [env_or TRUNK_IN $build_dir/eco/eco.odb]]/drc.rpt] $out_dir/drc.rpt
}

# Check every trunk net again
set failed 0
foreach net $trunk_nets {
    set low [low_wire $net]
    if {$low > $trunk_access} {
        puts [format "trunk: FAIL %s still has %.1f um below M6" [$net getName] $low]
        incr failed
    }
}
set drc_left [drc_count $out_dir/drc.rpt]
note $out_dir/summary.rpt "trunk nets routed again [llength $offenders]"
note $out_dir/summary.rpt "router violations $drc_left"
if {$failed || $drc_left} {
    error "trunk: $failed trunk nets over $trunk_access um below M6, $drc_left router violations"
}

# Save the routed design
write_db $out_dir/route.odb
write_def $out_dir/route.def
puts "trunk: every trunk net keeps to pin access below M6"

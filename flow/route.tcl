# Routing

source flow/settings.tcl
load_design_corners $repair_corners
read_db $build_dir/cts/cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_values
set_routing_layers -signal $signal_layers -clock $trunk_layers
set_dont_use $dont_use_cells

set out_dir $build_dir/route
file mkdir $out_dir
file delete $out_dir/summary.rpt

# Route globally and look at the congestion
global_route -congestion_report_file $out_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
note_slack $out_dir/summary.rpt "global route"

# Repair on the global routes
# Each repair runs inside an incremental session, so that the routes follow the cells that it adds or moves. Slew is
# repaired once more after hold, because the delay cells that hold repair adds are weak.
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_repair.rpt
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_design
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_timing.rpt
estimate_parasitics -global_routing
note_slack $out_dir/summary.rpt "global route, repaired"
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out_dir/summary.rpt

# Go on to detailed routing only with timing nearly met
# Global routing already stops on any overflow that its rounds leave. The router takes longer than every other
# step, so a design that misses setup by over 5% of the period stops here.
set period [get_property [get_clocks core_clk] period]
set setup [worst_slack_value max]
puts "route: setup $setup ps on global routes"
if {$setup < -0.05 * $period} {
    error "route: setup misses by [expr {-$setup}] ps on global routes, over 5% of the $period ps period"
}

# Check antennas on the global routes
# The kit states no antenna rules, so this check must find nothing, and no diodes are at hand for a repair.
note $out_dir/summary.rpt "antenna violations on global routes [check_antennas -report_file $out_dir/antenna_global.rpt]"

# Route in detail
detailed_route -output_drc $out_dir/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
clear_violations $out_dir/drc.rpt
note $out_dir/summary.rpt "router violations [drc_count $out_dir/drc.rpt]"
note $out_dir/summary.rpt "antenna violations [check_antennas -report_file $out_dir/antenna.rpt]"
global_connect

# Save the routed design before extraction, which drops the router's patches
write_db $out_dir/route.odb
write_def $out_dir/route.def

report_design_area >> $out_dir/summary.rpt

# Spliced ECO layout to database

source flow/settings.tcl
set in_def $::env(ECO_LOAD_DEF)
set out_db $::env(ECO_LOAD_ODB)
file mkdir [file dirname $out_db]

# Read the kit and the spliced layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
    read_lef $lef
}
read_def $in_def

# Connect the supplies again
# A DEF carries no rules for global_connect, so without them the fill that the final stage places later stays
# off the supply nets.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set unrouted [unrouted_count]
puts "eco_load: [llength [[ord::get_db_block] getNets]] nets, $unrouted unrouted"

# Note the router's and the antenna check's results for the stage
if {[info exists ::env(ECO_LOAD_SUMMARY)]} {
    set summary $::env(ECO_LOAD_SUMMARY)
    note $summary "router violations [drc_count $::env(ECO_LOAD_DRC)]"
    note $summary "antenna violations [check_antennas -report_file [file rootname $out_db].antenna.rpt]"
    note $summary "unrouted nets $unrouted"
}

# Save the database
write_db $out_db
puts "eco_load: wrote $out_db"

# Hand-off views of release 1.3

source flow/settings.tcl
source flow/views_1_3.tcl

set step [env_or HANDOFF_STEP model]
set out_dir [env_or HANDOFF_DIR $build_dir/handoff]
set work_dir [env_or HANDOFF_WORK $build_dir/handoff_work]
set corners {SS_aged SS TT FF}
file mkdir $out_dir $work_dir

# Parasitics
# This step runs in OpenROAD on the final DEF, because it must give the wires exactly as sign-off extracts them. The
# kit's via resistances go into the technology first, as sign-off sets them. The kit has one set of extraction
# rules, so every corner gets the same file.
if {$step eq "parasitics"} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $sram_lefs] {
        read_lef $lef
    }

    # Read one library for the command units that the via resistances are given in
    read_liberty [lindex $sram_libs 0]
    read_def $build_dir/final/final.def
    set_wire_values
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $extraction_rules
    set first_spef $out_dir/${design}_[lindex $corners 0].spef
    write_spef $first_spef
    foreach corner [lrange $corners 1 end] {
        file copy -force $first_spef $out_dir/${design}_$corner.spef
    }
    puts "handoff: wrote $design.spef for [join $corners {, }]"
    exit
}

# Load one corner, the aged one with the kit's SS views on the early side
# The model writer takes the early arcs from the early views, so that the chip's 0.95 early derate on the model
# gives the kit's SS delays less 5%, as the block is timed.
set corner [env_or HANDOFF_CORNER SS_aged]
load_design_corners [list $corner]
read_db $build_dir/final/final.odb
puts "handoff: $step at $corner, [llength [[ord::get_db_block] getInsts]] instances"

# Constraints of each mode, as sign-off reads them at the aged corner
# The file is written out whole, port delays against the mean clock arrival and driving cells included, so that it
# needs neither the environment nor the sign-off command's SDC procedures.
if {$step eq "constraints"} {
    set mode [env_or HANDOFF_MODE func]
    set spef $out_dir/${design}_$corner.spef
    read_spef -corner $corner $spef
    set ::env(ISM_MODE) $mode
    set ::env(SIGNOFF_CORNER) $corner
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    read_spef -corner $corner $spef
    write_sdc -no_timestamp $out_dir/${design}_$mode.sdc
    puts "handoff: wrote ${design}_$mode.sdc"
    exit
}

# Write the abstract and the netlist once
# The netlist leaves out fill, decap and tap cells, which carry no logic.
if {$corner eq [lindex $corners 0]} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
    write_verilog -remove_cells [concat $fill_cells $tap_master] $out_dir/$design.v
    puts "handoff: wrote $design.lef and $design.v"
}

# Constrain the functional mode for the model
# The SDC here has no driving cells, which the model writer would count into every arc from the pins.
set spef $out_dir/${design}_$corner.spef
read_spef -corner $corner $spef
set ::env(ISM_MODE) func
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
read_sdc $work_dir/model.sdc
set_propagated_clock [all_clocks]
read_spef -corner $corner $spef

# Cut the reset pins' paths into the other clock's synchronisers
# The SDC bounds these paths by a maximum delay and checks no hold on them. The model writer drops exceptions that
# name -to, so it would turn both into ordinary checks against the other clock. The integration notes give the
# chip the bound as a budget instead.
set crossing_stages [get_cells {u_core_rst_dec.u_sync.stage\[0\]* u_dec_rst_core.u_sync.stage\[0\]*}]
if {[llength $crossing_stages] != 2} {
    error "expected two first stages of reset synchronisers, found [llength $crossing_stages]"
}
set_disable_timing -from CLK -to D $crossing_stages

# Write the timing model
write_timing_model -corner $corner -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib
puts "handoff: wrote ${design}_$corner.lib"

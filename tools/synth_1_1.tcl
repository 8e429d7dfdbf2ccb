# Synthesis with gatesyn, release 1.1: the release 1.0 script with the record of its operators and a run that keeps them

# Read a setting from the environment
proc setting {name {default ""}} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "synth.tcl: $name is not set"
    }
    return $default
}

set out_dir [setting SYNTH_DIR]
file mkdir $out_dir
set_thread_count [setting THREADS 4]

# Read the cells, LVT first, and the macros last
foreach lib [setting SYNTH_LIBS] {
    read_liberty $lib
}
foreach lib [setting MACRO_LIBS] {
    read_liberty $lib
}

# Bar flops without a scan twin, the scan flops themselves, and gates below half drive
# At the aged slow corner the weakest gates (xp33, xp25, xp2) miss the 70 ps slew limit even into one buffer, and
# many of them have no larger size that repair could choose.
set_dont_use {*/DFFHQx4_ASAP7_75t_* */DFFLQx4_ASAP7_75t_* */DFFASRHQNx1_ASAP7_75t_* */SDF* */*xp33_ASAP7_75t_*
    */*xp25_ASAP7_75t_* */*xp2_ASAP7_75t_*}

# Bar more cells where a run asks for it
if {[info exists ::env(SYNTH_DONT_USE)] && $::env(SYNTH_DONT_USE) ne ""} {
    set_dont_use $::env(SYNTH_DONT_USE)
}

# Keep every register of the source
# Sign-off compares the netlist with the RTL register by register, so constant and equal registers stay, and no
# register holds its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design and keep the units as groups of cells
# LANES stays at the RTL's own value unless a trial sets it.
set parameters {}
if {[info exists ::env(LANES)] && $::env(LANES) ne ""} {
    set parameters [list -parameter LANES=$::env(LANES)]
}
read_rtl -top [setting TOP] {*}$parameters {*}[setting RTL_FILES]
set_keep_hierarchy -all -across
link_design [setting TOP]

# Keep the instantiated clock gates, even where an enable is constant
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "synth: [llength $gates] instantiated clock gates kept"
if {[llength $gates]} {
    set_dont_touch $gates
}

# Constrain the functional mode
read_sdc -read_dir /opt/signoff [setting SDC_FILE]

# Write the inner stages for the equivalence check when asked
# The stages guide the check and leave the netlist as it is.
set stage_options {}
if {[info exists ::env(SYNTH_STAGES)] && $::env(SYNTH_STAGES) ne ""} {
    set stage_options [list -stages $::env(SYNTH_STAGES)]
}
# Build the operators as an earlier run did, where they are the same, when asked
# A functional ECO copies only the changed cones into the old layout, so the rest of its netlist has to keep the
# structure of that layout for the equivalence check.
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
    lappend stage_options -like $::env(SYNTH_LIKE)
}
synthesize {*}$stage_options

# Write the netlist and reports
write_netlist -flat -paths $out_dir/synth.v
report_cell_usage > $out_dir/cell_usage.txt
report_design_area > $out_dir/area.txt
report_estimate -path_count 20 > $out_dir/estimate.txt

# Record how the operators were built, for a later run that is to keep them
if {[info exists ::env(SYNTH_CHOICES)] && $::env(SYNTH_CHOICES) ne ""} {
    report_choices > $::env(SYNTH_CHOICES)
}

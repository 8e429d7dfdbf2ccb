# Threshold swaps on the routed start layout of release 1.3

source flow/settings.tcl
source flow/views_1_3.tcl
set in_base $::env(SWAP_IN)
set out_dir $build_dir/swap
set summary $out_dir/summary.rpt
file mkdir $out_dir
file delete $summary

# Margins against sign-off's timing, as in the timing rounds
set setup_aim 5
set hold_aim $eco_hold_margin

load_design_corners $repair_corners
read_db $in_base.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_values
set_dont_use $dont_use_cells
foreach corner $repair_corners {
    read_spef -corner $corner $in_base.spef
}
note_slack $summary "before the swaps"
set block [ord::get_db_block]
source flow/eco_nets.tcl
set before [cell_signatures $block]

# Hold the clock trees, the registers and the SRAMs
# Only combinational cells of the data paths may change flavour. Each flavour of a cell has the same footprint and
# pins, so the swaps move nothing and leave every wire as it is.
set held 0
foreach net [concat [clock_tree_nets] [lmap port {core_clk dec_clk} {[$block findBTerm $port] getNet}]] {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            [$iterm getInst] setDoNotTouch 1
            incr held
        }
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
        $inst setDoNotTouch 1
        incr held
    }
}
puts "swap: $held clock tree cells, registers, clock gates and SRAMs held"

# Swap flavours on the paths that miss the setup aim
repair_timing -setup -sequence vt_swap -match_cell_footprint -skip_last_gasp -setup_margin $setup_aim

# Count the swaps and time the result
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        incr swapped
    }
    $inst setDoNotTouch 0
}
note_slack $summary "after $swapped swaps"
note $summary "cells swapped $swapped"
puts "swap: $swapped cells changed flavour, setup [worst_slack_value max] ps, hold [worst_slack_value min] ps"

write_db $out_dir/swap.odb
write_def $out_dir/swap.def
write_verilog $out_dir/swap.v

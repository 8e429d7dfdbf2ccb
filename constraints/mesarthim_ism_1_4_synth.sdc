# Release 1.4 synthesis constraints

source constraints/mesarthim_ism_1_3.sdc

# Tighten the picture cost adders for synthesis only
# Synthesis sizes for wires of no length, and its ripple adders into pair_cost and cost_sum missed the clock by
# about 600 ps once placed. The tighter bound makes it build faster adders. The layout and sign-off time these
# paths against the clock alone.
if {$ism_mode eq "func"} {
    set_max_delay 400 -to [get_cells -hierarchical {*cost_sum* *pair_cost*}]
}

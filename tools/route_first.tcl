# Routing of chosen nets first, with laypnr

# Keep the nets to their layers, pin access aside
proc route_first_setup {names layers} {
    set_net_routing -layers $layers [get_nets $names]
}

# Route the nets first, and let them push other wires aside
proc route_first_options {names} {
    return [list -first_nets $names]
}

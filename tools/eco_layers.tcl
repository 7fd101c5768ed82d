# ==============================================================================
# eco_layers.tcl  Router hook: layers of the nets an ECO reroutes
# ==============================================================================

set_net_routing -layers $::eco_layers $::eco_nets

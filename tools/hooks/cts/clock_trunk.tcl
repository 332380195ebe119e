# Trunk layers

# Keep the trunk and spines on M6 and M7, above the leaf trees.
set_net_routing -layers M6-M7 [get_nets $::clock_trunk_nets]

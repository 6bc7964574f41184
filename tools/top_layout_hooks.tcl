# Steps of the top flow that use the router's own commands.

# CLOCK TREE
# The bound on skew keeps the tree builder from spending skew on data paths. The upper half of the tree gets
# the non-default rule of wider wires, which took 20 ps off the routed insertion.
proc build_top_clock_tree {buffers root skew_limit slew_aim buffer_distance} {
    clock_tree_synthesis -buf_list $buffers -root_buf $root -max_skew $skew_limit -max_slew $slew_aim -apply_ndr half \
        -distance_between_buffers $buffer_distance
}

# NET LAYERS
# Routing layers for a list of nets, which the routers and repairs keep to
proc keep_to_layers {nets layers} {
    set_net_routing -layers $layers $nets
}

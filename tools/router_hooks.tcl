# PER-NET LAYERS
# OpenROAD sets routing layers for all signal or all clock nets at once. The
# router's own command gives a few nets, by name, a range of their own, which
# both routers and the repairs keep to.
proc restrict_routing_layers {names layers} {
    set_net_routing -layers $layers $names
}

# REPAIR ON THE ROUTED DESIGN
# The router's own routed repair extracts, repairs setup and hold, routes the
# changes and extracts again, and undoes a round that loses. OpenROAD has no
# single command for that round.
proc repair_routed {rules setup_margin hold_margin} {
    repair_routed_timing -extract_args [list -ext_model_file $rules] \
        -setup_margin $setup_margin -hold_margin $hold_margin
}

# TREE BALANCE
# The router's tree builder delays a whole tree, by up to 77 ps at the top's
# parity generator, so that paths into a later tree need no hold buffers.
# That lateness went straight into the skew across the block, so the top
# turns it off and leaves hold to repair.
proc tree_builder_options {} {
    return {-no_tree_balance}
}

# EDIT SESSIONS
# The router's own command follows an ECO on a routed design: its first call
# opens an incremental session, and the second places the new cells, routes
# the nets whose pins changed in detail and returns overflow, violations and
# slack. OpenROAD spreads that over several commands. It clears every filler
# that is not fixed (ECO-0031), so the ECO holds the cells and fillers that
# must stay fixed while it runs.
proc start_edits {} {
    follow_edits
}

proc place_and_route_edits {} {
    return [follow_edits -detailed]
}

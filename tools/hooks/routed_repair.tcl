# timing repair of a routed design, by the router's own command
# The caller sets rc_rules, routed_hold_margin, bottom_layer, top_layer and hold_delay_cells.
unset_dont_use $hold_delay_cells
repair_routed_timing -hold_margin $routed_hold_margin -setup_margin 0 -hold_args {-hold_missed_only} \
    -extract_args [list -ext_model_file $rc_rules] \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
set_dont_use $hold_delay_cells

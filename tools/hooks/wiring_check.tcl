# opens and shorts of the routed wires, by the router's own command
set opens [check_wiring]

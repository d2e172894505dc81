# Routed repair
# The router's own loop repairs on extracted wires, routes the changes and extracts again, and
# takes back a round that loses.
repair_routed_timing -rounds 3 -setup_margin 5 -hold_margin 20 \
  -extract_args [list -ext_model_file $rcx_rules] \
  -route_args [list -bottom_routing_layer M2 -top_routing_layer M7]

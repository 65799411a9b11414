# ----------------------------------------------------------------------
# grt_layers.tcl    Global-route capacity by layer
# ----------------------------------------------------------------------

# Run r07's detailed route kept 2,000 end-of-line faults on M2 after three
# passes, with M2 the fullest layer at global route (45.6%) and M5 to M7
# under 15%. Less M2 and M3 capacity moves trunks up and leaves M2 to the
# pin stubs. The platform sets 0.25 on every layer in the floorplan step.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40

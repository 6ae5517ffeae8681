# LAYER RESERVES
# The platform keeps a quarter of every layer back for the detailed router. Cell
# pins are reached on M2 and M3, so these keep most of it. Above them a reserve
# serves only via landings, and a quarter of M6 left the crossing from the pack
# into the queue columns, where M6 is the only free layer over the macros, short
# by one or two tracks in many gcells.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10

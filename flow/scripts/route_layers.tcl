# routing capacity by layer
# Pin access under the cells crowds M2 and M3, while M5 to M7 carried under a fifth
# of the demand with one adjustment on every layer. Lower layers keep less capacity,
# so that global routing lifts longer nets, and detailed routing finds room at the pins.
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5-M7 0.15

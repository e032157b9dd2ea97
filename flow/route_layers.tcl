# global route capacity by layer
# the cells' pins are reached from M2, and the detailed router's markers after
# its first passes lay mostly there (route-3), so global route keeps more of
# M2 and M3 free for pin access than the platform's flat 0.25.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.25

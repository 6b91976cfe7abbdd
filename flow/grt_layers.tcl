# GLOBAL ROUTE CAPACITY
# With the platform's flat 0.25, global routing left M2 at 48% and M3 at 44% of
# their capacity and M7 at 2%, and detailed routing then spent three passes on
# end-of-line and spacing markers that were mostly on M2 and M3 (runs/routed.rst).
# Less capacity on the low layers moves wires up. Set here rather than in the
# floorplan, so that routability-driven placement keeps the platform's figures.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5-M7 0.15

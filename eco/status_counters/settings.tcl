set eco_metal_only 1
set eco_held_layers {Metal5 TopMetal1 TopMetal2}
set eco_route_layers Metal1-Metal4
# every untouched net is held while the changed nets are routed, so that the route moves no other wire
set eco_hold_untouched all

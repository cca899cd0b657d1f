set eco_metal_only 1
set eco_held_layers {Metal5 TopMetal1 TopMetal2}
set eco_route_layers Metal1-Metal4

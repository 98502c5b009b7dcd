# the changed nets are routed on these layers alone, so the masks above them
# are kept
set eco_metal_layers M2-M5

# passes of the detailed router, in which it routes only the nets that have
# no wires and leaves the rest as they stand
set eco_route_passes 3

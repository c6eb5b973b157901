set stage floorplan
set expect {the flow routes up to M7, the target is M6}
set flow_settings {max_routing_layer M7}

proc inject {block} {}

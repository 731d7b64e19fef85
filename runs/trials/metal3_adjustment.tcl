# Settings of the Metal3 adjustment trial m3a (FLOW_TRIAL), at global and detailed route on release 1.6's tree stage
set ::flow(route_adjustments) {Metal2 0.65 Metal3 0.3 Metal4 0.15 Metal5 0.15}

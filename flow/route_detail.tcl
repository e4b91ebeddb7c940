source flow/settings.tcl
set ::clock_tree_built 1
load_stage $::env(IN).odb {slow fast}

# fill before the route, so that the router sees the rows as they will be; no decap cells,
# which break the Metal1 spacing rule beside some cells
filler_placement $FILL_CELLS
global_connect
check_placement -verbose

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_LAYER-$MAX_ROUTING_LAYER
global_route -start_incremental
global_route -end_incremental
detailed_route -output_drc $::env(OUT)_drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
  -top_routing_layer $MAX_ROUTING_LAYER -droute_time_limit $DROUTE_TIME_LIMIT
check_antennas -report_file $::env(OUT)_antenna.rpt

save_stage $::env(OUT)

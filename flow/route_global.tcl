source flow/settings.tcl
set ::clock_tree_built 1
load_stage $::env(IN).odb {slow fast}

# Metal2 carries the cells' pins and most short nets, so it is left the most room
foreach {layer adjustment} $GRT_LAYER_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_LAYER-$MAX_ROUTING_LAYER
global_route -congestion_report_file $::env(OUT)_congestion.rpt

# repair on the global routes
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN
detailed_placement
check_placement -verbose
global_connect

global_route -start_incremental
global_route -end_incremental -congestion_report_file $::env(OUT)_congestion.rpt

repair_antennas $DIODE_CELL -ratio_margin $ANTENNA_MARGIN
detailed_placement
check_placement -verbose
global_connect
check_antennas

estimate_parasitics -global_routing
foreach scene {func shift func_fast shift_fast} {
  report_checks -path_delay min_max -scenes $scene -group_path_count 1 -format end
}

save_stage $::env(OUT)

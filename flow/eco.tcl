source flow/settings.tcl
set ::clock_tree_built 1
load_stage $::env(IN).odb {slow fast}
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_LAYER-$MAX_ROUTING_LAYER

# the last misses on extracted wires; fillers make room for the new cells and come back after
remove_fillers
repair_routed_timing -rounds $ECO_ROUNDS -setup_margin $SETUP_SLACK_MARGIN -hold_margin $ECO_HOLD_MARGIN \
  -extract_args "-ext_model_file $PLATFORM_DIR/rcx_patterns.rules" \
  -design_args "-cap_margin $ECO_CAP_MARGIN -slew_margin $ECO_SLEW_MARGIN"

# sign-off's extraction read 5% more load than the router's on two long SRAM output nets, so the
# limits are kept with a margin
repair_design -cap_margin $ECO_CAP_MARGIN -slew_margin $ECO_SLEW_MARGIN
# hold ends that the repair leaves, such as a scan input behind a flop on a HyperBus leaf whose
# net also drives the dont_touch CK delay cells, get delay cells of their own before the pin, one
# more in each round while the end still misses: the CK toggle flip-flop feeds a falling-edge
# register clocked 0.6 ns after it at the fast corner, which one cell does not cover
set index 0
for {set round 0} {$round < $ECO_HOLD_ROUNDS} {incr round} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -slack_max $ECO_HOLD_MARGIN -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
      continue
    }
    set name [get_full_name $pin]
    set setup_paths [find_timing_paths -to $name -path_delay max]
    set setup [expr {[llength $setup_paths] ? [get_property [lindex $setup_paths 0] slack] : 1e9}]
    if {$name ni $ends && $setup > $ECO_HOLD_SETUP_MIN} {
      lappend ends $name
    }
  }
  foreach name $ends {
    insert_buffer -buffer_cell $ECO_HOLD_CELL -load_pins [get_pins $name] \
      -buffer_name eco_hold_$index -net_name eco_hold_net_$index
    puts "hold delay cell before $name"
    incr index
  }
}
detailed_placement

filler_placement $FILL_CELLS
global_connect
check_placement -verbose

global_route -start_incremental
global_route -end_incremental
detailed_route -output_drc $::env(OUT)_drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
  -top_routing_layer $MAX_ROUTING_LAYER -droute_time_limit $DROUTE_TIME_LIMIT
check_antennas -report_file $::env(OUT)_antenna.rpt

# extraction drops the router's patches, so the database is written first
save_stage $::env(OUT)
write_verilog -remove_cells $FILL_CELLS $::env(OUT).v

extract_parasitics -for_timing -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
foreach scene {func shift func_fast shift_fast} {
  report_checks -path_delay min_max -scenes $scene -group_path_count 1 -format end
}
report_clock_latency -digits 3

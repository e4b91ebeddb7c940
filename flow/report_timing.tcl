source flow/settings.tcl

foreach lib $SLOW_LIB_FILES {
  read_liberty $lib
}
read_db $::env(IN).odb
read_sdc constraints/$::env(MODE).sdc
source $PLATFORM_DIR/setRC.tcl
estimate_parasitics -placement

puts "timing $::env(MODE): setup wns [format %.3f [sta::worst_slack -max]] tns [format %.3f [sta::total_negative_slack -max]]"
puts "timing $::env(MODE): hold wns [format %.3f [sta::worst_slack -min]] tns [format %.3f [sta::total_negative_slack -min]]"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded
check_setup -verbose

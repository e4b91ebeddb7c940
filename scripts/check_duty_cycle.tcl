source flow/settings.tcl
set ::clock_tree_built 1

set corner $::env(CORNER)
set libs [expr {[string match slow* $corner] ? $SLOW_LIB_FILES : $FAST_LIB_FILES}]
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(DATABASE)
read_sdc constraints/func.sdc
if {![file exists $::env(SPEF)]} {
  puts "duty_cycle $corner: FAIL, no parasitics in $::env(SPEF)"
  exit 1
}
read_spef $::env(SPEF)

# a high time H at the clk pad moves every falling edge of clk_core, and of the clocks forwarded
# from it, by H - 5 ns against the rising edges
# both extremes keep 50 ps of setup slack
set least_setup 0.05
set status 0
set report [open $::env(REPORT) w]
foreach high $::env(HIGH_NS) {
  set_clock_latency -source -fall [expr {$high - 5.0}] [get_clocks clk_core]
  set percent [expr {round($high * 10)}]
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  puts $report "== clk high $high ns ($percent%), corner $corner"
  foreach group {hb0_ck hb1_ck panel_pclk clk_core} {
    foreach delay {max min} {
      set paths [find_timing_paths -path_group $group -path_delay $delay -group_path_count 1]
      if {[llength $paths]} {
        set path [lindex $paths 0]
        puts $report "$group $delay [format %.3f [get_property $path slack]] at [get_full_name [get_property $path endpoint]]"
      }
    }
  }
  set verdict [expr {$setup >= $least_setup && $hold >= 0 ? "pass" : "FAIL"}]
  if {$verdict ne "pass"} {
    set status 1
    report_checks -path_delay [expr {$setup < $least_setup ? "max" : "min"}] -format full_clock_expanded > $::env(REPORT).$percent
  }
  puts "duty_cycle $corner $percent%: $verdict, setup [format %.3f $setup] ns, hold [format %.3f $hold] ns"
}
close $report
exit $status

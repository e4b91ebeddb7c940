read_db $::env(DATABASE)
set block [ord::get_db_block]
proc um {value} { return [ord::dbu_to_microns $value] }
set target 52.0
set tolerance 0.5

# standard cells without fill, decap and taps, and macros, over the core
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set areas {cells 0.0 macros 0.0 filler 0.0}
set counts {cells 0 macros 0 filler 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    set kind macros
  } elseif {$type in {CORE_SPACER CORE_WELLTAP}} {
    set kind filler
  } elseif {[string match CORE* $type]} {
    set kind cells
  } else {
    continue
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + [um [$master getWidth]] * [um [$master getHeight]]}]
}
if {![dict get $counts cells] || $core_area <= 0} {
  puts "utilization: FAIL, cannot run: no standard cell or no core area in $::env(DATABASE)"
  exit 1
}
set used [expr {[dict get $areas cells] + [dict get $areas macros]}]
set utilization [expr {100.0 * $used / $core_area}]

set report [open $::env(REPORT) w]
puts $report [format "core %.1f x %.1f um, %.0f um2" [um [$core dx]] [um [$core dy]] $core_area]
foreach kind {cells macros filler} {
  puts $report [format "%-7s %6d instances %12.0f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
puts $report [format "utilization %.2f%% (cells and macros, filler left out), target %.0f%% within %.1f points" $utilization $target $tolerance]
close $report

set verdict [expr {abs($utilization - $target) > $tolerance ? "FAIL" : "pass"}]
puts [format "utilization: %s, %.2f%% of the core (%d cells, %d macros, fill, decap and taps left out) against %.0f%% +/- %.1f points" \
  $verdict $utilization [dict get $counts cells] [dict get $counts macros] $target $tolerance]
exit [expr {$verdict eq "FAIL"}]

source scripts/clock_session.tcl
set limit 3.5
set clock clk_core

set latencies [clock_latencies $clock]
set pins [dict size $latencies]
set registers [llength [all_registers -clock $clock -clock_pins]]
if {$pins == 0} {
  puts "insertion_delay $corner: FAIL, cannot run: $clock reaches none of its $registers register clock pins"
  exit 1
}
set order [lsort -stride 2 -index 1 -real -decreasing $latencies]
set over [llength [lmap {pin value} $order { expr {$value > $limit ? $pin : [continue]} }]]
lassign [lrange $order 0 1] worst_pin worst
lassign [lrange $order end-1 end] best_pin best

# the same without the constraints' 5% derates, for reference only
unset_timing_derate
set plain [tcl::mathfunc::max {*}[dict values [clock_latencies $clock]]]

set report [open $::env(REPORT) w]
puts $report "clock $clock from port clk, mode $mode, corner $corner"
puts $report "parasitics: $parasitics"
puts $report "latency at the triggering edge, from the port through the pad cell, with the constraints' derates and input transition"
puts $report "[expr {$registers - $pins}] of the $registers register clock pins that STA lists for $clock see no $clock edge in this mode"
puts $report [format "%d clock pins, latency %.3f to %.3f ns, limit %.2f ns, %d over" $pins $best $worst $limit $over]
puts $report [format "worst without the derates %.3f ns" $plain]
puts $report ""
foreach {pin value} [lrange $order 0 39] {
  puts $report [format "%8.3f  %s" $value $pin]
}
close $report

set verdict [expr {$over ? "FAIL" : "pass"}]
puts [format "insertion_delay %s: %s, worst %.3f ns at %s against %.2f ns, %d of %d pins over" \
  $corner $verdict $worst $worst_pin $limit $over $pins]
exit [expr {$over ? 1 : 0}]

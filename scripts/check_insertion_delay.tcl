source scripts/clock_session.tcl
set limit 3.5
set clock clk_core

# the specification measures the rising edge at the pad, up to every clk_core pin but the read
# capture flip-flops, whose fixed delay chain is part of their capture window
set excluded {u_core.u_hb*.u_phy.capture_*}
set latencies {}
set skipped 0
dict for {pin value} [clock_latencies $clock max 1 rise] {
  if {[string match $excluded $pin]} {
    incr skipped
  } else {
    dict set latencies $pin $value
  }
}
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

# the falling-edge registers apart, at the same rising edge of the pad
set falling {}
foreach pin [all_registers -fall_clock $clock -clock_pins] {
  dict set falling [get_full_name $pin] 1
}
set worst_rising 0.0
set worst_falling 0.0
dict for {pin value} $latencies {
  if {[dict exists $falling $pin]} {
    set worst_falling [expr {max($worst_falling, $value)}]
  } else {
    set worst_rising [expr {max($worst_rising, $value)}]
  }
}

# the same without the constraints' 5% derates, for reference only
unset_timing_derate
set plain 0.0
dict for {pin value} [clock_latencies $clock max 1 rise] {
  if {![string match $excluded $pin]} {
    set plain [expr {max($plain, $value)}]
  }
}

set report [open $::env(REPORT) w]
puts $report "clock $clock from port clk, mode $mode, corner $corner"
puts $report "parasitics: $parasitics"
puts $report "latency of the rising edge at the port, through the pad cell, with the constraints' derates and input transition"
puts $report "$skipped read capture clock pins behind the fixed delay chain left out ($excluded)"
puts $report "[expr {$registers - $pins - $skipped}] of the $registers register clock pins that STA lists for $clock see no $clock edge in this mode"
puts $report [format "%d clock pins, latency %.3f to %.3f ns, limit %.2f ns, %d over" $pins $best $worst $limit $over]
puts $report [format "worst at rising-edge registers %.3f ns, at the %d falling-edge registers %.3f ns" $worst_rising [dict size $falling] $worst_falling]
puts $report [format "worst without the derates %.3f ns" $plain]
puts $report ""
foreach {pin value} [lrange $order 0 [expr {2 * max($over, 40) - 1}]] {
  puts $report [format "%8.3f  %s" $value $pin]
}
close $report

set verdict [expr {$over ? "FAIL" : "pass"}]
puts [format "insertion_delay %s: %s, worst %.3f ns at %s against %.2f ns, %d of %d pins over" \
  $corner $verdict $worst $worst_pin $limit $over $pins]
exit [expr {$over ? 1 : 0}]

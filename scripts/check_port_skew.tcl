source scripts/clock_session.tcl

# registers that sign-off lists as clocked apart for pin timing are not held to the mean
set offset {}
foreach {-> names} [regexp -all -inline {\[\[timing\.offset\]\][^\[]*?name\s*=\s*\[([^\]]*)\]} $toml] {
  lappend offset {*}[lmap name [regexp -all -inline {"[^"]+"} $names] { string trim $name {"} }]
}

# clock pins of every register, by instance
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict lappend clock_pins [get_full_name [$pin instance]] [get_full_name $pin]
}

# latencies of the clocks that reach registers
set latencies {}
foreach clock [all_clocks] {
  set found [clock_latencies [get_name $clock] mid 0]
  if {[dict size $found]} {
    dict set latencies [get_name $clock] $found
  }
}

# port groups and the clock that their budgets refer to; a register of another clock on such a
# port is a synchroniser of a crossing, which no port budget times, and is counted apart
set groups {
  hb0 {hb0_dq[*] hb0_rwds hb0_cs_n}
  hb1 {hb1_dq[*] hb1_rwds hb1_cs_n}
  panel {panel_r[*] panel_g[*] panel_b[*] panel_de panel_hsync panel_vsync}
  host {host_io[*] host_cs_n host_rdy}
  ring {ring_in ring_latch ring_out}
}
set group_clock {hb0 clk_core hb1 clk_core panel clk_core host clk_host ring clk_ring}

set rows {}
set failures 0
set cannot {}
foreach {group patterns} $groups {
  set ports [get_ports $patterns]
  set registers {}

  # launching registers: the clock pins behind the outputs
  set outputs [get_ports $ports -quiet -filter "direction != input"]
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
      set instance [get_full_name [$pin instance]]
      if {[dict exists $clock_pins $instance]} {
        dict set registers $instance 1
      }
    }
  }

  # capturing registers: those reached from the pad cells' outputs, since an inout port with an
  # output delay ends the walk at the port itself
  set inputs [get_ports $ports -quiet -filter "direction != output"]
  if {[llength $inputs]} {
    set pads {}
    foreach pin [get_pins -of_objects [get_nets -of_objects $inputs]] {
      lappend pads [$pin instance]
    }
    set starts [get_pins -quiet -of_objects $pads -filter "direction == output"]
    if {[llength $starts]} {
      foreach pin [get_fanout -from $starts -flat -endpoints_only] {
        set instance [get_full_name [$pin instance]]
        if {[dict exists $clock_pins $instance]} {
          dict set registers $instance 1
        }
      }
    }
  }
  if {![dict size $registers]} {
    lappend cannot $group
    continue
  }

  # each clock that reaches the group: the registers' arrivals against the clock's own mean
  dict for {clock found} $latencies {
    set arrivals {}
    set apart {}
    dict for {instance -} $registers {
      foreach pin [dict get $clock_pins $instance] {
        if {![dict exists $found $pin]} {
          continue
        }
        set held 1
        foreach pattern $offset {
          if {[string match $pattern $instance]} {
            set held 0
          }
        }
        lappend [expr {$held ? "arrivals" : "apart"}] [list $pin [dict get $found $pin]]
      }
    }
    if {![llength $arrivals] && ![llength $apart]} {
      continue
    }
    if {$clock ne [dict get $group_clock $group]} {
      set apart [concat $apart $arrivals]
      set arrivals {}
    }
    set values [dict values $found]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set period [get_property [get_clocks $clock] period]
    set limit [expr {max(0.03 * $period, 0.5)}]
    set worst 0.0
    set worst_pin ""
    set group_values {}
    foreach entry $arrivals {
      lassign $entry pin value
      lappend group_values $value
      if {abs($value - $mean) >= $worst} {
        set worst [expr {abs($value - $mean)}]
        set worst_pin $pin
      }
    }
    set spread [expr {[llength $group_values] ? [tcl::mathfunc::max {*}$group_values] - [tcl::mathfunc::min {*}$group_values] : 0.0}]
    set verdict [expr {![llength $arrivals] ? "apart" : $worst > $limit ? "FAIL" : "pass"}]
    if {$worst > $limit} {
      incr failures
    }
    lappend rows [list $group $clock [llength $arrivals] [llength $apart] $mean $spread $worst $limit $verdict $worst_pin]
  }
}

set report [open $::env(REPORT) w]
puts $report "port registers against the mean arrival of their clock, mode $mode, corner $corner"
puts $report "parasitics: $parasitics"
puts $report "latency midway between early and late at the triggering edge; the mean leaves the macros out"
puts $report "limit: 3% of the period or 0.5 ns, whichever is larger (sign-off's clocks rule for a design with macros)"
puts $report ""
puts $report [format "%-6s %-10s %9s %7s %9s %9s %9s %9s  %-7s %s" group clock registers offset "mean ns" "spread" "off mean" "limit" verdict "worst pin"]
foreach row $rows {
  lassign $row group clock count apart mean spread worst limit verdict pin
  puts $report [format "%-6s %-10s %9d %7d %9.3f %9.3f %9.3f %9.3f  %-7s %s" $group $clock $count $apart $mean $spread $worst $limit $verdict $pin]
}
close $report

if {[llength $cannot]} {
  puts "port_skew $corner: FAIL, cannot run: no register found on the ports of [join $cannot {, }]"
  exit 1
}
set held [lmap row $rows { expr {[lindex $row 2] ? $row : [continue]} }]
if {![llength $held]} {
  puts "port_skew $corner: FAIL, cannot run: every port register is listed as clocked apart"
  exit 1
}
set worst_row [lindex [lsort -real -decreasing -index 6 $held] 0]
lassign $worst_row group clock count apart mean spread worst limit
puts [format "port_skew %s: %s, worst %s on %s %.3f ns off its mean against %.3f ns, %d of %d group clocks over" \
  $corner [expr {$failures ? "FAIL" : "pass"}] $group $clock $worst $limit $failures [llength $held]]
exit [expr {$failures ? 1 : 0}]

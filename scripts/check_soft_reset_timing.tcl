source flow/settings.tcl

set corner $::env(CORNER)
set reset $::env(RESET)
set name "soft_reset_timing $corner $reset"
set clock_name clk_core

# a check that cannot run fails
proc cannot_run {reason} {
  puts "$::name: FAIL, cannot run: $reason"
  exit 1
}

# views and parasitics
# Sign-off's parasitics go with the routed database and its propagated clocks. An earlier
# database is timed on placement estimates, with the constraints' ideal clock latencies unless
# CLOCK_TREE is 1.
set libs [expr {[string match slow* $corner] ? $SLOW_LIB_FILES : $FAST_LIB_FILES}]
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(DATABASE)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$spef ne "" && ![file exists $spef]} {
  cannot_run "no parasitics in $spef"
}
set ::clock_tree_built [expr {$spef ne "" || ([info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE) eq "1")}]
read_sdc constraints/func.sdc
if {$spef ne ""} {
  read_spef $spef
  set parasitics "sign-off's, $spef"
} else {
  source $PLATFORM_DIR/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}
set clocks_used [expr {$::clock_tree_built ? "propagated" : "ideal"}]

if {![info exists ::sta_preset_clear_arcs_enabled]} {
  cannot_run "the timer has no switch for preset and clear arcs"
}
set ::sta_preset_clear_arcs_enabled 1
set ::sta_recovery_removal_checks_enabled 1

foreach clock {clk_core clk_ring} {
  if {![llength [get_clocks -quiet $clock]]} {
    cannot_run "no clock $clock in the constraints"
  }
}

# arcs of a library cell by input pin: where each passes to, and whether it ends at a check
set arcs {}
proc cell_arcs {instance} {
  set cell [get_property $instance ref_name]
  if {[dict exists $::arcs $cell]} {
    return [dict get $::arcs $cell]
  }
  set found {}
  foreach edge [get_timing_edges -of_objects $instance] {
    set from [get_property [sta::Edge_from_pin $edge] lib_pin_name]
    set to [get_property [sta::Edge_to_pin $edge] lib_pin_name]
    switch -- [sta::Edge_role $edge] {
      combinational - "tristate enable" - "tristate disable" {
        dict set found $from pass $to 1
      }
      "Reg Set/Clr" {
        dict set found $from clear $to 1
      }
      "Reg Clk to Q" - "Latch En to Q" {
        dict set found $from clock 1
      }
      setup - recovery - "Latch D to Q" - "clock gating setup" {
        dict set found $to check 1
        dict set found $from clock 1
      }
    }
  }
  dict set ::arcs $cell $found
  return $found
}

# The walk follows the nets, the combinational arcs and the clear and preset arcs of registers
# from the given output pins, whatever the constraints hold constant. A pin is reached in state
# 0 before the first asynchronous pin and in state 1 after it. It stops at every other pin and
# records it: a register's data or asynchronous pin, a macro pin, an output port, a pin of a bond
# pad or of another cell without outputs, or a pin it cannot follow. Any other cell without a
# library view, or an input without arcs on a cell with outputs, stops it, and the caller fails.
proc walk {starts} {
  set state {}
  set from {}
  set ends {}
  set unknown {}
  set queue {}
  foreach pin $starts {
    dict set state $pin 0
    lappend queue $pin 0
  }
  while {[llength $queue]} {
    set next {}
    foreach {driver crossed} $queue {
      set net [sta::Pin_net $driver]
      if {$net eq "NULL" || $net eq ""} {
        continue
      }
      foreach load [get_pins -quiet -of_objects $net] {
        if {$load eq $driver || ![sta::Pin_is_load $load]} {
          continue
        }
        set instance [sta::Pin_instance $load]
        if {[get_property $instance liberty_cell] in {"" NULL}} {
          if {[get_property $instance ref_name] eq $::IO_BONDPAD_NAME} {
            dict set ends $load [list sink $crossed $instance $driver]
          } else {
            dict set unknown [get_full_name $instance] "[get_property $instance ref_name] without a library view"
          }
          continue
        }
        set port [get_property $load lib_pin_name]
        set cell_arcs [cell_arcs $instance]
        set pin_arcs [expr {[dict exists $cell_arcs $port] ? [dict get $cell_arcs $port] : {}}]
        set kind ""
        set outputs {}
        set through $crossed
        if {[get_property $instance ref_name] in $::MACRO_CELLS || [get_property $instance is_memory]} {
          set kind macro
        } elseif {[dict exists $pin_arcs clear]} {
          set kind clear
          set through 1
          set outputs [dict keys [dict get $pin_arcs clear]]
        } elseif {[dict exists $pin_arcs pass]} {
          set outputs [dict keys [dict get $pin_arcs pass]]
        } elseif {[dict exists $pin_arcs check]} {
          set kind data
        } elseif {[dict exists $pin_arcs clock]} {
          set kind clock
        } elseif {![llength [get_pins -quiet -of_objects $instance -filter "direction == output"]]} {
          set kind sink
        } else {
          set kind open
          dict set unknown [get_full_name $load] "[get_property $instance ref_name]/$port without timing arcs"
        }
        if {$kind ne "" && (![dict exists $ends $load] || $through > [lindex [dict get $ends $load] 1])} {
          dict set ends $load [list $kind $through $instance $driver]
        }
        foreach output $outputs {
          set output_pin [sta::Instance_find_pin $instance $output]
          if {$output_pin eq "NULL" || $output_pin eq ""} {
            continue
          }
          if {![dict exists $state $output_pin] || $through > [dict get $state $output_pin]} {
            dict set state $output_pin $through
            dict set from $output_pin [list $load $driver]
            lappend next $output_pin $through
          }
        }
      }
      foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] ni {output inout}} {
          continue
        }
        if {![dict exists $ends $port] || $crossed > [lindex [dict get $ends $port] 1]} {
          dict set ends $port [list port $crossed "" $driver]
        }
      }
    }
    set queue $next
  }
  return [list $ends $from $unknown]
}

# asynchronous pins on the way back from a driver to the start of the walk
proc clears_behind {from ends driver} {
  set found {}
  while {[dict exists $from $driver]} {
    lassign [dict get $from $driver] load previous
    if {[dict exists $ends $load] && [lindex [dict get $ends $load] 0] eq "clear"} {
      set found [linsert $found 0 [get_full_name $load]]
    }
    set driver $previous
  }
  return $found
}

# clocks at the pins that clock an instance or that its checks refer to: registers, latches,
# clock gates and macros alike
set clocks_by_instance {}
proc clocks_of {instance} {
  if {$instance eq ""} {
    return {}
  }
  if {![dict exists $::clocks_by_instance $instance]} {
    set found {}
    dict for {port arcs} [cell_arcs $instance] {
      if {[dict exists $arcs clock]} {
        set pin [sta::Instance_find_pin $instance $port]
        if {$pin ne "NULL" && $pin ne ""} {
          foreach clock [get_property $pin clocks] {
            lappend found [get_name $clock]
          }
        }
      }
    }
    dict set ::clocks_by_instance $instance [lsort -unique $found]
  }
  return [dict get $::clocks_by_instance $instance]
}

proc in_core {instance} {
  return [expr {$::clock_name in [clocks_of $instance]}]
}

proc short {value} {
  return [format %.3f $value]
}

# worst path to each endpoint from the clock pins, through any of the asynchronous pins, by
# endpoint: launch and capture clock, and the setup slack in ns or "untimed"
proc timed_paths {clock_pins clear_pins endpoints} {
  set timed {}
  if {![llength $endpoints] || ![llength $clear_pins]} {
    return $timed
  }
  set paths [find_timing_paths -from $clock_pins -through $clear_pins -to $endpoints -path_delay max \
    -unconstrained -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    set launch [get_property $path startpoint_clock]
    set capture [get_property $path endpoint_clock]
    set slack [get_property $path slack]
    if {$slack eq "INF" || abs($slack) > 1e20} {
      set slack untimed
    }
    dict set timed [get_property $path endpoint] [list \
      [expr {$launch eq "" || $launch eq "NULL" ? "none" : [get_name $launch]}] \
      [expr {$capture eq "" || $capture eq "NULL" ? "none" : [get_name $capture]}] $slack]
  }
  return $timed
}

# output and clock pins of a register
proc register_pins {cell} {
  set outputs {}
  set clocks {}
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "output"} {
      lappend outputs $pin
    } elseif {[get_property $pin is_register_clock]} {
      lappend clocks $pin
    }
  }
  return [list $outputs $clocks]
}

set report [open $::env(REPORT) w]
puts $report "corner $corner, parasitics $parasitics, $clocks_used clocks, database $::env(DATABASE)"
puts $report "preset and clear arcs enabled, recovery and removal checks enabled"
set status 0

# CONTROL[1:0]
# no clk_core register or macro pin may be reached through an asynchronous pin
set control {}
foreach cell [get_cells -quiet u_core.u_cfg.control*] {
  if {[regexp {^u_core\.u_cfg\.control\[([0-9]+)\]} [get_full_name $cell] -> bit] && $bit in {0 1}} {
    dict lappend control $bit $cell
  }
}
set starts {}
set clock_pins {}
foreach bit {0 1} {
  if {![dict exists $control $bit] || [llength [dict get $control $bit]] != 1} {
    cannot_run "no single register for u_core.u_cfg.control\[$bit\]"
  }
  set cell [dict get $control $bit]
  if {"clk_ring" ni [clocks_of $cell]} {
    cannot_run "[get_full_name $cell] is not clocked by clk_ring"
  }
  lassign [register_pins $cell] outputs clocks
  if {![llength $outputs] || ![llength $clocks]} {
    cannot_run "[get_full_name $cell] has no output or no clock pin"
  }
  foreach edge [get_timing_edges -of_objects $cell] {
    if {[sta::Edge_role $edge] eq "Reg Set/Clr" && [sta::Edge_is_disabled_preset_clear $edge]} {
      cannot_run "the timer keeps the clear arc of [get_full_name $cell] disabled"
    }
  }
  lappend starts {*}$outputs
  lappend clock_pins {*}$clocks
}
lassign [walk $starts] ends from unknown
if {[dict size $unknown]} {
  cannot_run "the walk from CONTROL\[1:0\] cannot pass [lsort -unique [dict values $unknown]]"
}

# Each bit must reach a clk_core register, through data or asynchronous pins, or the walk has
# lost it.
set reached_core 0
set clear_pins {}
set failing {}
set other {}
dict for {pin end} $ends {
  lassign $end kind crossed instance driver
  if {[in_core $instance]} {
    set reached_core 1
  }
  if {$kind eq "clear"} {
    lappend clear_pins $pin
  }
  if {$crossed && ($kind eq "macro" || [in_core $instance])} {
    dict set failing $pin $end
  } elseif {$crossed} {
    dict set other $pin $end
  }
}
if {!$reached_core} {
  cannot_run "the walk from CONTROL\[1:0\] reaches no clk_core register"
}
set timed [timed_paths $clock_pins $clear_pins [dict keys $failing]]
set control_clock_pins $clock_pins
set control_clear_pins $clear_pins

puts $report ""
puts $report "== CONTROL\[1:0\] through asynchronous pins"
puts $report "start pins: [join [lmap pin $starts {get_full_name $pin}] {, }]"
puts $report "[dict size $ends] pins reached, [llength $clear_pins] asynchronous pins among them"
puts $report "[dict size $failing] clk_core register or macro pins reached through an asynchronous pin"
puts $report "[dict size $other] pins of other clocks or ports reached through an asynchronous pin"
puts $report ""
puts $report "endpoint  kind  launch  capture  slack  asynchronous pins on the way"
set rows {}
set counts {}
dict for {pin end} $failing {
  lassign $end kind crossed instance driver
  set clears [clears_behind $from $ends $driver]
  if {$kind eq "clear"} {
    lappend clears [get_full_name $pin]
  }
  if {[dict exists $timed $pin]} {
    lassign [dict get $timed $pin] launch capture slack
  } else {
    lassign {none none untimed} launch capture slack
  }
  if {$slack ne "untimed"} {
    set slack [short $slack]
  }
  set group [expr {$kind eq "clear" ? "asynchronous" : $kind}]
  dict incr counts "$group pins [expr {$launch eq "none" ? "without a timed path" : "on paths launched by $launch"}]"
  lappend rows "[get_full_name $pin]  $kind  $launch  $capture  $slack  [join $clears { > }]"
}
puts $report [expr {[llength $rows] ? [join [lsort $rows] "\n"] : "none"}]
puts $report ""
puts $report "pins reached before any asynchronous pin"
set rows {}
dict for {pin end} $ends {
  lassign $end kind crossed instance driver
  if {!$crossed} {
    lappend rows "[get_full_name $pin]  $kind  [join [clocks_of $instance] ,]"
  }
}
puts $report [join [lsort $rows] "\n"]
if {[dict size $other]} {
  puts $report ""
  puts $report "other pins reached through an asynchronous pin"
  set rows {}
  dict for {pin end} $other {
    lassign $end kind crossed instance driver
    lappend rows "[get_full_name $pin]  $kind  [join [clocks_of $instance] ,]"
  }
  puts $report [join [lsort $rows] "\n"]
}

set control_verdict [expr {[dict size $failing] ? "FAIL" : "pass"}]
set control_summary "[dict size $failing] clk_core register or macro pins behind an asynchronous pin"
if {[dict size $counts]} {
  append control_summary " ([join [lmap {group count} [lsort -stride 2 $counts] {string cat $count " " $group}] {, }])"
}

# soft-reset synchronizer
# every path through an asynchronous pin to a macro pin or to a clk_core register that the soft
# reset does not clear must be timed in clk_core and meet setup
set starts {}
set clock_pins {}
set missing {}
if {$reset ni {core host}} {
  cannot_run "RESET is $reset, not core or host"
}
foreach sync [list u_${reset}_soft_sync] {
  set cells [get_cells -quiet u_core.u_reset.$sync.stage2*]
  if {[llength $cells] != 1 || ![in_core $cells]} {
    lappend missing u_core.u_reset.$sync
    continue
  }
  lassign [register_pins $cells] outputs clocks
  dict set starts $sync $outputs
  lappend clock_pins {*}$clocks
}
set sync_verdict FAIL
set worst_pin ""
puts $report ""
if {[llength $missing]} {
  set sync_summary "no clk_core synchronizer [join $missing { or }]"
  puts $report "== soft-reset synchronizers: $sync_summary"
} else {
  # each synchronizer on its own, so that one whose clears are lost is seen
  set ends {}
  set clear_pins {}
  set cleared {}
  set crossings {}
  dict for {sync outputs} $starts {
    lassign [walk $outputs] sync_ends from unknown
    if {[dict size $unknown]} {
      cannot_run "the walk from u_core.u_reset.$sync cannot pass [lsort -unique [dict values $unknown]]"
    }
    set count 0
    dict for {pin end} $sync_ends {
      lassign $end kind crossed instance driver
      if {$kind eq "clear"} {
        incr count
        dict set clear_pins $pin 1
        dict set cleared $instance 1
      }
      if {![dict exists $ends $pin] || $crossed > [lindex [dict get $ends $pin] 1]} {
        dict set ends $pin $end
      }
    }
    if {!$count} {
      cannot_run "the walk from u_core.u_reset.$sync reaches no asynchronous pin"
    }
    lappend crossings "$sync $count"
  }
  # Scan data and scan enable pins are left out, because the scan multiplexers pass the
  # functional data while scan_en is low.
  set targets {}
  set elsewhere 0
  set scan 0
  dict for {pin end} $ends {
    lassign $end kind crossed instance driver
    if {!$crossed || $kind ni {macro data} || [dict exists $cleared $instance]} {
      continue
    }
    if {$kind eq "data" && [sta::LibertyPort_scan_signal_type [sta::Pin_liberty_port $pin]] in {test_scan_in test_scan_enable}} {
      incr scan
    } elseif {$kind eq "macro" || [in_core $instance]} {
      dict set targets $pin $end
    } else {
      incr elsewhere
    }
  }
  set clear_pins [dict keys $clear_pins]
  set timed [timed_paths $clock_pins $clear_pins [dict keys $targets]]

  # Endpoints whose state the soft reset throws away are listed but not judged: for the core
  # reset the three memories, since it makes every row invalid and discards the full halves of
  # the host band buffer, and the panel pin registers, which it blanks from the pixel step after
  # the one at which it is asserted; for either reset the enables of clock gates whose registers
  # are all held in reset. The host-port reset keeps every memory.
  set discarded {}
  if {$reset eq "core"} {
    set discarded {
      u_core.u_ltab.* "length table, every row invalid after a core reset"
      u_core.u_dbuf.* "display buffer, every row invalid after a core reset"
      u_core.u_hbuf.* "host band buffer, full halves discarded by a core reset"
      u_core.u_scanout.panel_* "panel pins, blank from the second pixel step of a core reset"
    }
  }
  set unjudged {}
  dict for {pin end} $targets {
    set instance [lindex $end 2]
    set instance_name [get_full_name $instance]
    foreach {pattern reason} $discarded {
      if {[string match $pattern $instance_name]} {
        dict set unjudged $pin $reason
      }
    }
    if {[dict exists $unjudged $pin] || [get_name [sta::Pin_port $pin]] ni {GATE}} {
      continue
    }
    # the gated clock through the tree's buffers and inverters to the registers it clocks
    set held 1
    set sinks 0
    set outputs [get_pins -of_objects $instance -filter "direction == output"]
    while {[llength $outputs]} {
      set next {}
      foreach output $outputs {
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
          set cell [sta::Pin_instance $load]
          set master [get_lib_cells -of_objects $cell]
          if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
            lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
            continue
          }
          incr sinks
          if {![dict exists $cleared $cell]} {
            set held 0
          }
        }
      }
      set outputs $next
    }
    if {$held && $sinks} {
      dict set unjudged $pin "clock gate of $sinks registers held in reset"
    }
  }

  set rows {}
  set worst ""
  set worst_pin ""
  set in_clock 0
  set negative 0
  set bad 0
  set macros 0
  set registers 0
  set listed {}
  dict for {pin end} $targets {
    set kind [lindex $end 0]
    if {[dict exists $timed $pin]} {
      lassign [dict get $timed $pin] launch capture slack
    } else {
      lassign {none none untimed} launch capture slack
    }
    if {[dict exists $unjudged $pin]} {
      lappend listed [list [expr {$slack eq "untimed" ? -1e30 : $slack}] \
        "[expr {$slack eq "untimed" ? $slack : [short $slack]}]  [get_full_name $pin]  $kind  $launch  $capture  ([dict get $unjudged $pin])"]
      continue
    }
    if {$slack eq "untimed" || $launch ne $clock_name || $capture ne $clock_name} {
      incr bad
      lappend rows [list -1e30 "$slack  [get_full_name $pin]  $kind  $launch  $capture"]
      continue
    }
    incr in_clock
    incr [expr {$kind eq "macro" ? "macros" : "registers"}]
    if {$slack < 0} {
      incr negative
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin [get_full_name $pin]
      set worst_handle $pin
    }
    lappend rows [list $slack "[short $slack]  [get_full_name $pin]  $kind  $launch  $capture"]
  }

  puts $report "== soft-reset synchronizers through asynchronous pins"
  puts $report "start pins: [join [lmap pin [concat {*}[dict values $starts]] {get_full_name $pin}] {, }]"
  puts $report "asynchronous pins reached: [join $crossings {, }], [dict size $cleared] registers cleared"
  puts $report "[dict size $targets] macro pins and data pins of clk_core registers that the soft resets do not clear"
  puts $report "$in_clock timed in $clock_name ($macros macro pins, $registers register pins), $negative of them with negative setup slack, $bad untimed or in another clock"
  puts $report "left out: $scan scan data and scan enable pins, $elsewhere data pins of registers of other clocks"
  puts $report "listed and not judged: [llength $listed] pins whose state the reset throws away"
  puts $report ""
  puts $report "slack  endpoint  kind  launch  capture"
  foreach row [lsort -real -index 0 $rows] {
    puts $report [lindex $row 1]
  }
  puts $report ""
  puts $report "not judged"
  foreach row [lsort -real -index 0 $listed] {
    puts $report [lindex $row 1]
  }

  if {$in_clock == 0} {
    set sync_summary "no path through an asynchronous pin is timed in $clock_name"
  } elseif {$macros == 0 && $reset eq "host"} {
    set sync_summary "$in_clock paths timed in $clock_name but none to a macro pin"
  } else {
    set sync_summary "$in_clock paths timed in $clock_name ($macros macro pins, $registers register pins), worst setup slack [short $worst] ns at $worst_pin, $negative negative, [llength $listed] not judged"
    if {$bad} {
      append sync_summary ", $bad untimed or in another clock"
    } elseif {$worst >= 0} {
      set sync_verdict pass
    }
  }
}
close $report

# worst paths in full
if {[dict size $failing]} {
  set pins [lmap pin [dict keys $failing] {expr {[lindex [dict get $failing $pin] 0] eq "clear" ? [continue] : $pin}}]
  if {[llength $pins]} {
    report_checks -from $control_clock_pins -through $control_clear_pins -to $pins -unconstrained \
      -format full_clock_expanded >> $::env(REPORT)
  }
}
if {$worst_pin ne ""} {
  report_checks -from $clock_pins -through $clear_pins -to $worst_handle -format full_clock_expanded >> $::env(REPORT)
}

if {$control_verdict ne "pass" || $sync_verdict ne "pass"} {
  set status 1
}
puts "$name: [expr {$status ? "FAIL" : "pass"}], CONTROL\[1:0\] $control_verdict: $control_summary; synchronizers $sync_verdict: $sync_summary"
exit $status

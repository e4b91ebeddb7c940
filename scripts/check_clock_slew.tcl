# clock-path slew limits in the constraints of every mode, following the files they source
proc clock_path_limits {path} {
  set found {}
  set handle [open $path]
  set text [string map [list "\\\n" " "] [read $handle]]
  close $handle
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {[regexp {^set_max_transition\M} $line] && [string match "*-clock_path*" $line]} {
      lappend found "$path: $line"
    } elseif {[regexp {^source\s+(\S+)} $line -> sourced] && [file exists $sourced]} {
      lappend found {*}[clock_path_limits $sourced]
    }
  }
  return $found
}

set modes $::env(MODES)
set limited {}
foreach each $modes {
  set lines [clock_path_limits $::env(SDC_DIR)/$each.sdc]
  if {[llength $lines]} {
    dict set limited $each $lines
  }
}
if {![dict size $limited]} {
  set report [open $::env(REPORT) w]
  puts $report "no set_max_transition -clock_path in the constraints of modes $modes under $::env(SDC_DIR)"
  close $report
  puts "clock_slew: N/A, no mode's constraints ([join $modes {, }]) set set_max_transition -clock_path, so no clock-path slew limit is in force to measure"
  exit 0
}
if {![dict exists $limited $::env(MODE)]} {
  set report [open $::env(REPORT) w]
  puts $report "mode $::env(MODE) sets no clock-path slew limit"
  close $report
  puts "clock_slew $::env(CORNER) $::env(MODE): pass, this mode sets no clock-path slew limit"
  exit 0
}

# the limits as the timer reads them
rename set_max_transition sdc_set_max_transition
set limits {}
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    lappend ::limits $args
  }
  sdc_set_max_transition {*}$args
}
source scripts/clock_session.tcl

set checked {}
foreach call $limits {
  set value ""
  set objects ""
  foreach argument $call {
    if {[string match -* $argument]} {
      continue
    }
    if {$value eq ""} {
      set value $argument
    } else {
      set objects $argument
    }
  }
  foreach clock [get_clocks $objects] {
    set name [get_name $clock]
    if {![dict exists $checked $name] || $value < [dict get $checked $name]} {
      dict set checked $name $value
    }
  }
}
if {![dict size $checked]} {
  puts "clock_slew $corner $mode: FAIL, cannot run: the clock-path limits name no clock: $limits"
  exit 1
}

# every pin of each limited clock's network, from the pad cell's output to the register clock
# pins; the port and the pad's outside pin carry the board's slew, which the pad's own limits hold
set rows {}
set over 0
set pins 0
dict for {clock limit} $checked {
  set sources [get_property [get_clocks $clock] sources]
  foreach pin [get_fanout -from $sources -flat] {
    if {[get_property $pin direction] eq "internal" || [$pin is_top_level_port]} {
      continue
    }
    set cell [get_property [$pin instance] ref_name]
    if {([string match sg13g2_IOPad* $cell] || [string match bondpad* $cell]) && [get_property $pin direction] ne "output"} {
      continue
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    lappend rows [list $slew $limit $clock [get_full_name $pin]]
    incr pins
    if {$slew > $limit} {
      incr over
    }
  }
}
if {!$pins} {
  puts "clock_slew $corner $mode: FAIL, cannot run: no clock network pin found"
  exit 1
}
set rows [lsort -real -decreasing -index 0 $rows]

set report [open $::env(REPORT) w]
puts $report "mode $mode, corner $corner, parasitics: $parasitics"
puts $report "limits: [join [lmap {clock limit} $checked {format {%s %s ns} $clock $limit}] {, }]"
puts $report "$pins clock network pins, $over over their limit"
puts $report ""
foreach row [lrange $rows 0 39] {
  lassign $row slew limit clock pin
  puts $report [format "%8.3f %8.3f  %-10s %s" $slew $limit $clock $pin]
}
close $report

lassign [lindex $rows 0] slew limit clock pin
puts [format "clock_slew %s %s: %s, worst %.3f ns at %s (%s) against %s ns, %d of %d pins over" \
  $corner $mode [expr {$over ? "FAIL" : "pass"}] $slew $pin $clock $limit $over $pins]
exit [expr {$over ? 1 : 0}]

read_db $::env(DATABASE)
set block [ord::get_db_block]
set factor 2.0
proc um {value} { return [ord::dbu_to_microns $value] }

# the clock pad's core-side net
set port [$block findBTerm clk]
if {$port eq "NULL"} {
  puts "clock_trunk_width: FAIL, cannot run: no port clk"
  exit 1
}
set net NULL
foreach iterm [[$port getNet] getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isPad]} {
    set pad $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ni [list NULL [$port getNet]]} {
        set net [$output getNet]
      }
    }
  }
}
if {$net eq "NULL"} {
  puts "clock_trunk_width: FAIL, cannot run: the clk pad drives no net"
  exit 1
}

# trunk: each net with a single sink, from the pad up to the first cell whose output branches;
# a pad that drives several sinks at once makes its own net the trunk
set trunk {}
while {$net ne "NULL"} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] != 1} {
    if {![llength $trunk]} {
      lappend trunk $net
    }
    break
  }
  lappend trunk $net
  set next NULL
  foreach output [[[lindex $sinks 0] getInst] getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      set next [$output getNet]
    }
  }
  set net $next
}

# every routed segment of the trunk against twice its layer's minimum width
set report [open $::env(REPORT) w]
puts $report "clock trunk from [$pad getName], [llength $trunk] nets, limit $factor times the layer's minimum width"
set segments 0
set narrow 0
set vias 0
set patches 0
set unrouted {}
set worst ""
foreach net $trunk {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    puts $report "[$net getName]: not routed"
    lappend unrouted [$net getName]
    continue
  }
  set layers {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      incr vias
      continue
    }
    # the router's patches only add area to a segment that is judged on its own
    if {[$shapes isPatch]} {
      incr patches
      continue
    }
    set layer [$shape getTechLayer]
    set width [expr {min([$shape getDX], [$shape getDY])}]
    set ratio [expr {double($width) / [$layer getWidth]}]
    set name [$layer getName]
    incr segments
    dict lappend layers $name $width
    if {$ratio < $factor} {
      incr narrow
      set length [expr {max([$shape getDX], [$shape getDY]) - $width}]
      puts $report [format "  narrow: %s %s %.3f um (%.2f times %.3f), %.2f um long, at %.2f %.2f %.2f %.2f" [$net getName] $name \
        [um $width] $ratio [um [$layer getWidth]] [um $length] [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]]
    }
    if {$worst eq "" || $ratio < [lindex $worst 0]} {
      set worst [list $ratio $width "[$net getName] on $name"]
    }
  }
  set counts [lmap {name widths} $layers {
    format "%s %d segments %.3f to %.3f um" $name [llength $widths] [um [tcl::mathfunc::min {*}$widths]] [um [tcl::mathfunc::max {*}$widths]]
  }]
  puts $report "[$net getName]: [join $counts {; }]"
}
puts $report "$segments segments, $narrow narrower than the limit, $vias vias and $patches patches not judged"
close $report

if {[llength $unrouted] || !$segments} {
  puts "clock_trunk_width: FAIL, cannot run: [llength $unrouted] of the [llength $trunk] trunk nets are not routed ([join $unrouted {, }])"
  exit 1
}
lassign $worst ratio width where
puts [format "clock_trunk_width: %s, %d nets from the pad to the first branch, narrowest %s at %.2f times the minimum width against %.1f, %d of %d segments narrower" \
  [expr {$narrow ? "FAIL" : "pass"}] [llength $trunk] $where $ratio $factor $narrow $segments]
exit [expr {$narrow ? 1 : 0}]

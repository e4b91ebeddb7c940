#!/usr/bin/env tclsh

if {[llength $argv] < 1 || [llength $argv] > 2} {
  puts stderr "usage: scan_chains.tcl NETLIST \[PLUSARG_FILE\]"
  exit 2
}
set netlist [lindex $argv 0]
set plusarg_file [lindex $argv 1]

set chains 4

proc net_name {text} {
  return [string trimleft [string trim $text] "\\"]
}

# read the instances
set channel [open $netlist r]
set text [read $channel]
close $channel

set scan_flops 0
foreach statement [split $text ";"] {
  if {[regexp {^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$} $statement -> target source]} {
    lappend scan_sink([net_name $source]) [list buffer assign [net_name $target]]
    continue
  }
  if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$} $statement \
          -> cell instance body]} {
    continue
  }
  if {$cell in {module input output inout wire assign}} {
    continue
  }
  set instance [net_name $instance]
  set pins [dict create]
  foreach {-> pin net} [regexp -all -inline {\.([A-Za-z0-9_]+)\s*\(\s*([^(){},]*?)\s*\)} $body] {
    dict set pins $pin [net_name $net]
  }

  if {[dict exists $pins SCD]} {
    incr scan_flops
    lappend scan_sink([dict get $pins SCD]) [list flop $instance [dict get $pins Q]]
    lappend clock_sink([dict get $pins CLK]) [list flop $instance {}]
  } elseif {[regexp {^sg13g2_(buf|dlygate4sd[0-9])_} $cell]} {
    lappend scan_sink([dict get $pins A]) [list buffer $instance [dict get $pins X]]
    lappend clock_sink([dict get $pins A]) [list buffer $instance [dict get $pins X]]
  } elseif {[regexp {^sg13g2_inv_} $cell]} {
    lappend scan_sink([dict get $pins A]) [list inverter $instance [dict get $pins Y]]
    lappend clock_sink([dict get $pins A]) [list inverter $instance [dict get $pins Y]]
  } elseif {[regexp {^sg13g2_dllrq_} $cell]} {
    lappend scan_sink([dict get $pins D]) [list latch $instance [dict get $pins Q]]
  } elseif {$cell eq "sg13g2_slgcp_1"} {
    lappend clock_sink([dict get $pins CLK]) [list buffer $instance [dict get $pins GCLK]]
  } elseif {[regexp {^sg13g2_mux2_} $cell]} {
    lappend clock_sink([dict get $pins A0]) [list buffer $instance [dict get $pins X]]
    lappend clock_sink([dict get $pins A1]) [list buffer $instance [dict get $pins X]]
  } elseif {$instance eq "pad_clk"} {
    set clock_start [dict get $pins p2c]
  } elseif {[regexp {^pad_scan_in\[([0-9])\]\.io$} $instance -> index]} {
    set chain_start($index) [dict get $pins p2c]
  } elseif {[regexp {^pad_scan_out\[([0-9])\]\.io$} $instance -> index]} {
    lappend scan_sink([dict get $pins c2p]) [list output $index {}]
  }
}

# Clock edge of every scan flip-flop in shift, from the clk pad through buffers, inverters,
# delay cells, clock gates and the test clock muxes. A chain whose head takes the falling edge
# shifts one cycle less than its length, because the head takes scan_in in the cycle that
# drives it.
set falling [dict create]
if {![info exists clock_start]} {
  puts "FAIL no clk pad"
  exit 1
}
set frontier [list [list $clock_start 0]]
set clock_seen [dict create]
while {[llength $frontier] > 0} {
  set next_frontier {}
  foreach item $frontier {
    lassign $item net parity
    if {[dict exists $clock_seen $net] || ![info exists clock_sink($net)]} {
      continue
    }
    dict set clock_seen $net 1
    foreach sink $clock_sink($net) {
      lassign $sink kind name output
      if {$kind eq "flop"} {
        dict set falling $name $parity
      } else {
        lappend next_frontier [list $output [expr {$kind eq "inverter" ? 1 - $parity : $parity}]]
      }
    }
  }
  set frontier $next_frontier
}

# Follow each chain from its scan_in pad to its scan_out pad. Buffers, inverters and lockup
# latches in the path are passed through and not counted, because none adds a shift stage.
# Repair puts inverter pairs on long scan connections, so the inversions are counted too.
set failures 0
set visited [dict create]
set lengths {}
set inversions {}
for {set chain 0} {$chain < $chains} {incr chain} {
  if {![info exists chain_start($chain)]} {
    puts "FAIL chain $chain: no scan_in\[$chain\] pad"
    incr failures
    lappend lengths 0
    lappend inversions 0
    continue
  }
  set net $chain_start($chain)
  set inverted 0
  set length 0
  set first {}
  set last {}
  set ending {}
  while {$ending eq {}} {
    set frontier [list [list $net 0]]
    set targets {}
    while {[llength $frontier] > 0} {
      set next_frontier {}
      foreach item $frontier {
        lassign $item frontier_net parity
        if {![info exists scan_sink($frontier_net)]} {
          continue
        }
        foreach sink $scan_sink($frontier_net) {
          lassign $sink kind name output
          if {$kind in {buffer latch}} {
            lappend next_frontier [list $output $parity]
          } elseif {$kind eq "inverter"} {
            lappend next_frontier [list $output [expr {1 - $parity}]]
          } else {
            lappend targets [concat $sink $parity]
          }
        }
      }
      set frontier $next_frontier
    }

    if {[llength $targets] != 1} {
      set names {}
      foreach target $targets {
        lappend names "[lindex $target 0] [lindex $target 1]"
      }
      set ending "FAIL chain $chain: after $length flip-flops net $net reaches [llength $targets] scan inputs ([join $names {, }])"
      break
    }
    lassign [lindex $targets 0] kind name output parity
    set inverted [expr {$inverted ^ $parity}]
    if {$kind eq "output"} {
      if {$name != $chain} {
        set ending "FAIL chain $chain: ends on scan_out\[$name\] after $length flip-flops"
      } else {
        set ending ok
      }
      break
    }
    if {[dict exists $visited $name]} {
      set ending "FAIL chain $chain: $name entered twice (from chain [dict get $visited $name])"
      break
    }
    dict set visited $name $chain
    if {$length == 0} {
      set first $name
    }
    set last $name
    incr length
    set net $output
  }

  set head_falling 0
  if {$ending eq "ok" && ![dict exists $falling $first]} {
    set ending "FAIL chain $chain: head $first is not clocked from the clk pad"
  } elseif {$ending eq "ok"} {
    set head_falling [dict get $falling $first]
  }
  if {$ending ne "ok"} {
    puts $ending
    incr failures
  } else {
    puts "chain $chain: $length flip-flops[expr {$inverted ? ", inverted" : ""}], first $first\
      ([expr {$head_falling ? "falling" : "rising"}] edge), last $last"
  }
  lappend lengths $length
  lappend inversions $inverted
  lappend head_edges $head_falling
}

set unchained [expr {$scan_flops - [dict size $visited]}]
if {$unchained != 0} {
  puts "FAIL $unchained of $scan_flops scan flip-flops are on no chain"
  incr failures
}

if {$plusarg_file ne ""} {
  set channel [open $plusarg_file w]
  for {set chain 0} {$chain < $chains} {incr chain} {
    puts $channel "+chain${chain}_length=[lindex $lengths $chain]"
    puts $channel "+chain${chain}_inverted=[lindex $inversions $chain]"
    puts $channel "+chain${chain}_head_falling=[lindex $head_edges $chain]"
  }
  close $channel
}

if {$failures > 0} {
  puts "scan chains FAIL: [join $lengths { }] of $scan_flops scan flip-flops"
  exit 1
}
puts "scan chains: [join $lengths { }] ($scan_flops scan flip-flops)"

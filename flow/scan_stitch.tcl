source flow/settings.tcl
load_stage $::env(IN).odb
set block [ord::get_db_block]
proc um {value} { return [ord::dbu_to_microns $value] }

proc pad_pin {port pin} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad"} {
      return [[$iterm getInst] findITerm $pin]
    }
  }
  error "no pad for $port"
}

# clock edge of every flip-flop in shift, where all of them run on clk: walk the clock network
# from the clk pad, counting inversions and noting the read delay cells on the way
set scan_masters [dict values $SCAN_FLOP_MAP]
set edge [dict create]
set delayed [dict create]
set queue [list [list [[pad_pin clk p2c] getNet] 0 0]]
set seen [dict create]
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net inverted late
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$master in $scan_masters} {
      if {$pin eq "CLK"} {
        dict set edge [$inst getName] [expr {$inverted ? "fall" : "rise"}]
        dict set delayed [$inst getName] $late
      }
      continue
    }
    set passes [expr {[string match sg13g2_inv_* $master] || [string match sg13g2_buf_* $master]
      || [string match sg13g2_dlygate* $master] || ($master eq "sg13g2_slgcp_1" && $pin eq "CLK")
      || ([string match sg13g2_mux2_* $master] && $pin in {A0 A1})}]
    if {!$passes} {
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend queue [list [$out getNet] [expr {$inverted ^ [string match sg13g2_inv_* $master]}] \
          [expr {$late || [string match sg13g2_dlygate* $master]}]]
      }
    }
  }
}

# the length table's comparator registers, which the tree stage clocks behind a delay cell
set compare [dict create]
foreach name [table_compare_registers] {
  dict set compare $name 1
}
puts "scan stitch: [dict size $compare] comparator registers of the length table, after the falling-edge flops"

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    if {![dict exists $edge [$inst getName]]} {
      error "scan stitch: [$inst getName] is not clocked from clk in shift"
    }
    lappend flops $inst
  }
}

# four chains over four slices of the core, equal in length; each takes its delayed-clock
# flops first and its other falling-edge flops next, so that no chain needs a lockup latch,
# and then runs up and down columns of its slice. The length table's comparator registers,
# rising-edge flops on a delayed clock, follow the falling-edge flops: ahead of one, a rising
# flop's value is taken on in the same cycle and lost, and behind a HyperBus read flop the
# scan input has half a cycle in func less the read delay chain.
set count [llength $flops]
set by_x [lsort -real -index 0 [lmap inst $flops { list [um [lindex [$inst getLocation] 0]] $inst }]]
set core [$block getCoreArea]
set core_top [um [$core yMax]]
set chains {}
set start 0
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
  set length [expr {$count / $SCAN_CHAINS + ($chain < $count % $SCAN_CHAINS)}]
  set members [lmap pair [lrange $by_x $start [expr {$start + $length - 1}]] { lindex $pair 1 }]
  set start [expr {$start + $length}]
  set left [um [lindex [[lindex $members 0] getLocation] 0]]
  set right [um [lindex [[lindex $members end] getLocation] 0]]
  set column_width [expr {max(1.0, ($right - $left) / (2.0 * $SCAN_COLUMN_PAIRS))}]
  set ranked {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    set x [um $x]
    set y [um $y]
    set name [$inst getName]
    if {[dict get $delayed $name]} {
      set group 0
    } elseif {[dict get $edge $name] eq "fall"} {
      set group 1
    } elseif {[dict exists $compare [string map {\\ {}} $name]]} {
      set group 2
    } else {
      set group 3
    }
    set column [expr {int(($x - $left) / $column_width)}]
    set along [expr {$column % 2 ? $y : $core_top - $y}]
    lappend ranked [list $group $column $along $inst]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -real -index 2 $ranked]]] { lindex $item 3 }]
  set groups [lsort -unique [lmap item $ranked { lindex $item 0 }]]
  if {2 in $groups && 0 in $groups && 1 ni $groups} {
    error "scan stitch: chain $chain has no falling-edge flop between its read flops and a comparator register"
  }

  # a chain must not end on a flip-flop whose only reader is another flip-flop's data pin,
  # such as a synchronizer's first stage
  for {set tail [expr {[llength $ordered] - 1}]} {$tail > 0} {incr tail -1} {
    set readers [[[lindex $ordered $tail] findITerm Q] getNet]
    if {$readers eq "NULL"} {
      break
    }
    set loads {}
    foreach iterm [$readers getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {!([llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D")} {
      break
    }
  }
  set last [lindex $ordered $tail]
  set ordered [concat [lreplace $ordered $tail $tail] [list $last]]
  lappend chains $ordered
}

# stitch: scan_in pad, each flop's SCD from the one before, the last Q to the scan_out pad
set chain 0
foreach ordered $chains {
  set previous [[pad_pin "scan_in\[$chain\]" p2c] getNet]
  foreach inst $ordered {
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${chain}_[$inst getId]"]
      $q connect $net
    }
    set previous [$q getNet]
  }
  set out [pad_pin "scan_out\[$chain\]" c2p]
  set tie [$out getNet]
  $out disconnect
  $out connect $previous
  if {$tie ne "NULL" && [llength [$tie getITerms]] == 1} {
    set driver [[lindex [$tie getITerms] 0] getInst]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tie
  }
  puts "scan chain $chain: [llength $ordered] flip-flops, head [[lindex $ordered 0] getName], tail [[lindex $ordered end] getName]"
  incr chain
}

save_stage $::env(OUT)
write_verilog -remove_cells [list $IO_BONDPAD_NAME sg13g2_Corner {*}$IO_FILLER_CELLS] $::env(OUT).v

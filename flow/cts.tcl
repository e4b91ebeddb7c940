source flow/settings.tcl

# the constraints' ideal latencies stand in for the tree only until it exists
set ::clock_tree_built 1
load_stage $::env(IN).odb {slow fast}

estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $CTS_CLUSTER_SIZE -max_skew $CTS_MAX_SKEW \
  -apply_ndr none

# trunk from the clock pad to the first branch
create_ndr -name clock_trunk -width "$MIN_ROUTING_LAYER:$MAX_ROUTING_LAYER *$TRUNK_WIDTH_FACTOR" \
  -spacing "$MIN_ROUTING_LAYER:$MAX_ROUTING_LAYER *$TRUNK_WIDTH_FACTOR"
set block [ord::get_db_block]
set net [[[$block findInst pad_clk] findITerm p2c] getNet]
while {$net ne "NULL"} {
  assign_ndr -ndr clock_trunk -net [$net getName]
  puts "clock trunk: [$net getName]"
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    break
  }
  set next [lindex $loads 0]
  set master [[$next getInst] getMaster]
  if {![string match sg13g2_buf* [$master getName]] && ![string match sg13g2_inv* [$master getName]]} {
    break
  }
  set net "NULL"
  foreach iterm [[$next getInst] getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
}

# hyperbus leaves
# The CK toggle flop, the IO registers and the read capture delay chain of a channel are moved
# onto two buffers on one leaf of the tree, so that only their own cells differ between the
# paths of the write and read windows. The tree builder would otherwise balance the chain's delay
# away and put the registers on leaves up to a nanosecond apart. The toggle flop takes the
# falling edge through an inverter of its own.
proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# a tree cell left without loads goes, and so does its driver if that empties in turn
proc remove_unloaded {net} {
  while {$net ne "NULL" && [load_count $net] == 0} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [$driver isDoNotTouch] || ![string match clk* [$driver getName]] && ![string match clone* [$driver getName]]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    puts "removed tree cell [$driver getName]"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

set leaf_master [[ord::get_db] findMaster $HB_LEAF_CELL]
set inverter_master [[ord::get_db] findMaster $HB_TOGGLE_INVERTER]
foreach channel {0 1} {
  set phy u_core.u_hb$channel.u_phy
  set sinks {}
  set counts [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match "$phy.hb_*" $name] && [$inst findITerm CLK] ne "NULL"} {
      set pin [$inst findITerm CLK]
      lappend sinks $pin
      dict incr counts [[$pin getNet] getName]
    }
  }
  set leaf_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  set leaf [$block findNet $leaf_name]

  set toggle "NULL"
  foreach inst [$block getInsts] {
    if {[string match "$phy.ck_toggle\$*" [$inst getName]]} {
      set toggle $inst
    }
  }
  set toggle_clock [$toggle findITerm CLK]
  set old_nets [list [$toggle_clock getNet]]
  set inverter [odb::dbInst_create $block $inverter_master hb${channel}_toggle_inverter]
  set inverted [odb::dbNet_create $block hb${channel}_toggle_clock]
  $inverted setSigType CLOCK
  $toggle setDoNotTouch 0
  $toggle_clock disconnect
  $toggle_clock connect $inverted
  [$inverter findITerm Y] connect $inverted
  lassign [$toggle_clock getAvgXY] found x y
  $inverter setLocation $x $y
  $inverter setPlacementStatus PLACED
  $inverter setDoNotTouch 1
  lappend sinks [$inverter findITerm A]
  lappend sinks [[$block findInst u_core.u_hb${channel}_rx_delay.first_cell] findITerm A]

  set sinks [lsort -command {apply {{a b} {
    expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}
  }}} $sinks]
  set half [expr {([llength $sinks] + 1) / 2}]
  foreach group [list [lrange $sinks 0 [expr {$half - 1}]] [lrange $sinks $half end]] index {0 1} {
    set buffer [odb::dbInst_create $block $leaf_master hb${channel}_leaf_$index]
    set net [odb::dbNet_create $block hb${channel}_leaf_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $leaf
    [$buffer findITerm X] connect $net
    set xs 0
    set ys 0
    foreach pin $group {
      set inst [$pin getInst]
      if {[$pin getNet] ne "NULL"} {
        lappend old_nets [$pin getNet]
      }
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $pin disconnect
      $pin connect $net
      $inst setDoNotTouch $held
      lassign [$pin getAvgXY] found x y
      incr xs $x
      incr ys $y
    }
    $buffer setLocation [expr {$xs / [llength $group]}] [expr {$ys / [llength $group]}]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    puts "hyperbus leaf: [$buffer getName] on $leaf_name, [llength $group] sinks"
  }
  foreach net [lsort -unique $old_nets] {
    if {$net ne $leaf} {
      remove_unloaded $net
    }
  }
  if {[load_count $leaf] > $CTS_CLUSTER_SIZE} {
    error "hyperbus leaf net $leaf_name drives [load_count $leaf] pins"
  }
}

# output enables
# One register enables all DQ and RWDS pads of a channel, spread over 640 um of the pad row. The
# pads' delay grows with the slew at that pin, and the HyperBus write window at 45% clk duty has
# no room for it, so a strong buffer drives the enables from the middle of the pads, held against
# repair.
set core_bottom [[$block getCoreArea] yMin]
set enables [dict create]
foreach inst [$block getInsts] {
  set iterm [$inst findITerm c2p_en]
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]] && $iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    dict lappend enables [[$iterm getNet] getName] $iterm
  }
}
dict for {net_name iterms} $enables {
  if {[llength $iterms] < 2} {
    continue
  }

  # a buffer that placement put ahead of the pads would stay in series with the strong one
  set driver "NULL"
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "NULL" && [string match sg13g2_buf* [[$driver getMaster] getName]] && ![$driver isDoNotTouch]} {
    set cells [get_cells [$driver getName]]
    if {[llength $cells] != 1} {
      error "pad enable: [$driver getName] not found by name"
    }
    puts "pad enable: removed [$driver getName] ahead of the pads of $net_name"
    remove_buffers $cells
  }

  set pins {}
  set xs 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr xs $x
    lappend pins [get_pins [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/c2p_en"]]
  }
  set x [ord::dbu_to_microns [expr {$xs / [llength $iterms]}]]
  set y [ord::dbu_to_microns [expr {$core_bottom + [ord::microns_to_dbu 5.0]}]]
  set buffer [insert_buffer -buffer_cell $PAD_ENABLE_BUFFER -load_pins $pins -location [list $x $y] \
    -buffer_name pad_enable_drive -net_name pad_enable]
  [$block findInst [get_full_name $buffer]] setDoNotTouch 1
  puts "pad enable: [get_full_name $buffer] drives [llength $pins] pads of $net_name at $x um"
}

# forwarded clocks
# The enables reach their pads about 0.2 ns after the data, since the pads' enable arc is the
# slower one, and at 45% clk duty the write window at the fast corner has no room for that. A
# third delay cell, beside each CK pad, moves CK that much later; the read data then returns
# later too, into the capture window's hold side, which has the room.
foreach channel {hb0 hb1} {
  set pin [get_pins pad_${channel}_ck/c2p]
  lassign [[$block findITerm pad_${channel}_ck/c2p] getAvgXY] found x y
  set buffer [insert_buffer -buffer_cell $HB_CK_EXTRA_DELAY -load_pins $pin \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {$core_bottom + [ord::microns_to_dbu 5.0]}]]] \
    -buffer_name ${channel}_ck_delay -net_name ${channel}_ck_delayed]
  [$block findInst [get_full_name $buffer]] setDoNotTouch 1
  puts "forwarded clock: [get_full_name $buffer] before pad_${channel}_ck"
}

# length-table comparators
# The length table's 1024x64 macros take 7.7 ns to read at the slow corner, and the BIST
# comparator's reduction of their 64 bits takes 1.2 ns more, but the tree clocks the comparator's
# registers about 0.3 ns before the macros. A delay cell ahead of those registers' clock pins
# moves their edge after the macros'. Their own outputs have over 3 ns to spare, and scan
# stitching puts them after the falling-edge flops of their chains.
set clock_pins [dict create]
foreach register [table_compare_registers] {
  set iterm [$block findITerm $register/CLK]
  dict lappend clock_pins [[$iterm getNet] getName] [get_pins [string map {[ \\[ ] \\]} $register/CLK]]
}
set index 0
dict for {net_name pins} $clock_pins {
  set delay [insert_buffer -buffer_cell $TABLE_COMPARE_DELAY -load_pins $pins \
    -buffer_name table_compare_delay_$index -net_name table_compare_clock_$index]
  [$block findInst [get_full_name $delay]] setDoNotTouch 1
  puts "table comparators: [get_full_name $delay] on $net_name ahead of [llength $pins] registers"
  incr index
}

# repair after the tree, hold at both corners
estimate_parasitics -placement
report_clock_latency -include_internal_latency -digits 3
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN
detailed_placement
check_placement -verbose

# supplies of the cells added since the grid was built
global_connect

estimate_parasitics -placement
foreach scene {func shift func_fast shift_fast} {
  report_checks -path_delay min_max -scenes $scene -group_path_count 1 -format end
}

save_stage $::env(OUT)

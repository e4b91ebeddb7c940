source flow/settings.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
proc um {value} { return [ord::dbu_to_microns $value] }

set failures {}
proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL $text"
}

# settings against the targets
if {$CORE_UTILIZATION != 52} {
  fail "settings: CORE_UTILIZATION is $CORE_UTILIZATION, the target is 52"
}
if {$MAX_ROUTING_LAYER ne "Metal5" || $MIN_ROUTING_LAYER ni {Metal1 Metal2}} {
  fail "settings: signals route on $MIN_ROUTING_LAYER to $MAX_ROUTING_LAYER, the target is Metal1 to Metal5"
}
if {$SCAN_CHAINS != 4} {
  fail "settings: $SCAN_CHAINS scan chains, the target is 4"
}

# utilization: standard cells and macros over the core
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set used [expr {$used + $area}]
  } elseif {[$master getType] eq "CORE"} {
    lappend cells $inst
    set used [expr {$used + $area}]
  }
}
set utilization [expr {100.0 * $used / $core_area}]

# the tree and the routed repairs add area after placement, so the band is narrow only once the
# signal nets are routed
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set tolerance [expr {$routed ? 0.5 : 3.0}]
set stage [expr {$routed ? "routed" : "placed"}]
puts [format "utilization %.2f%% of %.0f um2 (%d cells, %d macros), %s, target 52%% +/- %.1f points" \
  $utilization $core_area [llength $cells] [llength $macros] $stage $tolerance]
if {abs($utilization - 52.0) > $tolerance} {
  fail [format "utilization %.2f%% is more than %.1f points from 52%% (%s)" $utilization $tolerance $stage]
}

# outline: the committed core height
set die [$block getDieArea]
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
if {abs([um [$core dy]] - $CORE_HEIGHT) > 0.01} {
  fail [format "core height %.2f um is not the setting's %.2f um" [um [$core dy]] $CORE_HEIGHT]
}
puts [format "die %.2f x %.2f um, %.0f um2; core %.2f x %.2f um" [um [$die dx]] [um [$die dy]] $die_area [um [$core dx]] [um [$core dy]]]

# macros: legal, in the planned orientation, pins towards a logic band
set plan {
  u_core.u_hbuf.macro?0?.* R0 u_core.u_hbuf.macro?1?.* R0 u_core.u_hbuf.macro?2?.* R0
  u_core.u_hbuf.macro?3?.* MX u_core.u_hbuf.macro?4?.* MX u_core.u_hbuf.macro?5?.* MX
  u_core.u_dbuf.*_a?.* R0 u_core.u_dbuf.*_b?.* MX
  u_core.u_ltab.* R0
}
set grid [[ord::get_db_tech] getManufacturingGrid]
lassign $MACRO_PLACE_HALO halo_x halo_y
set boxes {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps $other"
    }
  }
  lappend boxes $name $box
  set wanted ""
  foreach {pattern orient} $plan {
    if {$wanted eq "" && [string match $pattern [string map {\\ {}} $name]]} {
      set wanted $orient
    }
  }
  if {$wanted eq ""} {
    fail "macro $name has no place in the plan"
  } elseif {[$inst getOrient] ne $wanted} {
    fail "macro $name is [$inst getOrient], the plan has $wanted"
  }

  # signal pins lie on one edge; the rows beyond its keep-out face them
  set pins_low 0
  set pins_high 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found px py
    if {abs($py - [$box yMin]) < abs($py - [$box yMax])} {
      incr pins_low
    } else {
      incr pins_high
    }
  }
  set facing [expr {$pins_low >= $pins_high ? "low" : "high"}]
  set probe_y [expr {$facing eq "low" ? [$box yMin] - [ord::microns_to_dbu [expr {$halo_y + 10.0}]] : [$box yMax] + [ord::microns_to_dbu [expr {$halo_y + 10.0}]]}]
  set probe_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set faces_rows 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {$probe_y >= [$row_box yMin] && $probe_y < [$row_box yMax] && $probe_x >= [$row_box xMin] && $probe_x < [$row_box xMax]} {
      set faces_rows 1
    }
  }
  if {!$faces_rows} {
    fail "macro $name faces its pins away from the logic"
  }
}

# keep-outs: no row within the halo of a macro, and once the cells are legal, no cell either
set legal [expr {$::env(STAGE) in {detail routed}}]
foreach {name box} $boxes {
  set left [expr {[$box xMin] - [ord::microns_to_dbu $halo_x]}]
  set right [expr {[$box xMax] + [ord::microns_to_dbu $halo_x]}]
  set bottom [expr {[$box yMin] - [ord::microns_to_dbu $halo_y]}]
  set top [expr {[$box yMax] + [ord::microns_to_dbu $halo_y]}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $right && [$row_box xMax] > $left && [$row_box yMin] < $top && [$row_box yMax] > $bottom} {
      fail "row [$row getName] reaches into the keep-out of $name"
    }
  }
  set inside 0
  foreach inst [expr {$legal ? $cells : {}}] {
    set cell_box [$inst getBBox]
    if {[$cell_box xMin] < $right && [$cell_box xMax] > $left && [$cell_box yMin] < $top && [$cell_box yMax] > $bottom} {
      incr inside
    }
  }
  if {$inside} {
    fail "$inside cells lie in the keep-out of $name"
  }
}

# supplies: every supply pin is on a net, and each core net is whole
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}[expr {$legal ? {} : {-floorplanning}}]} result]} {
    fail "supply net $net: $result"
  }
}

# signal terminals on Metal5 or below
set top_level [[[ord::get_db_tech] findLayer $MAX_ROUTING_LAYER] getRoutingLevel]
foreach port [$block getBTerms] {
  if {[$port getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "terminal [$port getName] lies on [[$box getTechLayer] getName]"
      }
    }
  }
}

# scan chains: traced from each scan_in pad to its scan_out pad, through buffers and inverters
proc pad_pin {port pin} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad"} {
      return [[$iterm getInst] findITerm $pin]
    }
  }
  return NULL
}
proc repeater {master} {
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] || [string match sg13g2_dlygate* $master]}]
}
proc loads_through_repeaters {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[repeater [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

# flip-flops behind the read delay cells, and falling-edge flip-flops, from the clock network
set delayed {}
set falling {}
foreach inst $cells {
  if {![string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [loads_through_repeaters [[$inst findITerm X] getNet]] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      dict set delayed [[$iterm getInst] getName] 1
    }
  }
}
foreach lib $SLOW_LIB_FILES {
  read_liberty $lib
}
read_sdc constraints/shift.sdc
foreach register [all_registers -fall_clock clk_core -cells] {
  dict set falling [get_full_name $register] 1
}

set scan_masters [dict values $SCAN_FLOP_MAP]
set flops 0
foreach inst $cells {
  if {[[$inst getMaster] getName] in $scan_masters} {
    incr flops
  }
}
set lengths {}
set chained 0
for {set chain 0} {$chain < 4} {incr chain} {
  set net [[pad_pin "scan_in\[$chain\]" p2c] getNet]
  set out [pad_pin "scan_out\[$chain\]" c2p]
  set length 0
  set rising_seen 0
  set plain_seen 0
  set lockup 0
  set last NULL
  set reached 0
  while {$length <= $flops} {
    set next NULL
    foreach iterm [loads_through_repeaters $net] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$iterm eq $out} {
        set reached 1
      } elseif {$pin eq "SCD"} {
        set next $inst
      } elseif {$pin eq "D" && [[$inst getMaster] getName] eq $SCAN_LOCKUP_CELL} {
        set next $inst
      }
    }
    if {$reached || $next eq "NULL"} {
      break
    }
    set name [string map {\\ {}} [$next getName]]
    if {[[$next getMaster] getName] eq $SCAN_LOCKUP_CELL} {
      set lockup 1
    } else {
      # a falling-edge flop takes on a value in the cycle that a rising-edge flop ahead of it
      # loaded, delayed clock or not, and a delayed flop behind a plain one races it
      set is_delayed [dict exists $delayed [$next getName]]
      set is_falling [dict exists $falling $name]
      if {!$lockup && (($is_falling && $rising_seen) || ($is_delayed && $plain_seen))} {
        fail "scan chain $chain: [$next getName] runs on a late or falling clock behind a rising-edge flip-flop without a lockup latch"
      }
      if {!$is_falling} {
        set rising_seen 1
        if {!$is_delayed} {
          set plain_seen 1
        }
      }
      set lockup 0
      set last $next
      incr length
    }
    set net [[$next findITerm Q] getNet]
  }
  if {!$reached} {
    fail "scan chain $chain does not reach scan_out\[$chain\]"
  } elseif {$last ne "NULL"} {
    set readers [lmap iterm [loads_through_repeaters [[$last findITerm Q] getNet]] { expr {$iterm eq $out ? [continue] : $iterm} }]
    if {[llength $readers] == 1 && [[[lindex $readers 0] getMTerm] getName] eq "D"} {
      fail "scan chain $chain ends on [$last getName], whose only reader is a flip-flop's data pin"
    }
  }
  lappend lengths $length
  incr chained $length
}
puts "scan chains: $lengths of $flops flip-flops"
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "scan chains differ by more than one flip-flop: $lengths"
}
if {$chained != $flops} {
  fail "[expr {$flops - $chained}] scan flip-flops are on no chain"
}

if {[llength $failures]} {
  puts "floorplan check: [llength $failures] failures"
  exit 1
}
puts "floorplan check at $::env(STAGE) placement: pass"

source flow/settings.tcl
load_stage $::env(IN).odb
set block [ord::get_db_block]
proc um {value} { return [ord::dbu_to_microns $value] }
proc dbu {value} { return [ord::microns_to_dbu $value] }

# io registers: every flip-flop that drives or samples a pad directly, through the fixed
# HyperBus CK delay cells, or through the inverter that synthesis puts behind a register that
# resets to one (the chip selects and panel syncs), is put on the free site nearest its pad pins
# and held there through global placement
proc through_delay_cells {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver "NULL"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL" || ![string match sg13g2_dlygate* [[$driver getMaster] getName]]
        && ![string match sg13g2_inv_* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

set io_flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin {c2p c2p_en p2c} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set data_pins [expr {$pin eq "p2c" ? {D} : {Q Q_N}}]
    set net [expr {$pin eq "p2c" ? [$iterm getNet] : [through_delay_cells $iterm]}]
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {[[$cell getMaster] isSequential] && [[$other getMTerm] getName] in $data_pins} {
        dict lappend io_flops [$cell getName] [list $x $y]
      }
    }
  }
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$row getOrient]]
}
set taken [dict create]
set site [dbu 0.48]
set held {}
dict for {name pins} $io_flops {
  set inst [$block findInst $name]
  set width [[$inst getMaster] getWidth]
  set want_x [expr {round([tcl::mathop::+ {*}[lmap pin $pins { lindex $pin 0 }]] / double([llength $pins])) - $width / 2}]
  set want_y [expr {round([tcl::mathop::+ {*}[lmap pin $pins { lindex $pin 1 }]] / double([llength $pins]))}]
  set best {}
  foreach row $rows {
    lassign $row left bottom right orient
    set x [expr {max($left, min($right - $width, $want_x))}]
    set x [expr {$left + (($x - $left) / $site) * $site}]
    foreach span [expr {[dict exists $taken $bottom] ? [dict get $taken $bottom] : {}}] {
      lassign $span from to
      if {$x < $to && $x + $width > $from} {
        set x $to
      }
    }
    if {$x + $width > $right} {
      continue
    }
    set cost [expr {abs($x - $want_x) + abs($bottom - $want_y)}]
    if {![llength $best] || $cost < [lindex $best 0]} {
      set best [list $cost $x $bottom $orient]
    }
  }
  lassign $best cost x y orient
  $inst setLocation $x $y
  $inst setOrient $orient
  $inst setPlacementStatus FIRM
  dict lappend taken $y [list $x [expr {$x + $width}]]
  dict set taken $y [lsort -integer -index 0 [dict get $taken $y]]
  lappend held $inst
}
puts "io registers: [llength $held] placed beside their pads"

# each HyperBus controller stays in the side column beside its pads and its decode lane, below
# the host buffer rows, as the plan places it; left free, the placer drew both to the middle of
# the core and stretched the receive path from the falling-edge registers over 2 mm
set core [$block getCoreArea]
set rows_left [$core xMax]
set rows_right [$core xMin]
set rows_bottom_host [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[string match u_core.u_dbuf.* [$inst getName]]} {
    set rows_left [expr {min($rows_left, [$box xMin])}]
    set rows_right [expr {max($rows_right, [$box xMax])}]
  } elseif {[string match u_core.u_hbuf.* [$inst getName]]} {
    set rows_bottom_host [expr {min($rows_bottom_host, [$box yMin])}]
  }
}
lassign $MACRO_PLACE_HALO halo_x halo_y
set hyperbus_groups {}
set column_top [expr {$rows_bottom_host - [dbu $halo_y]}]
foreach {unit left right} [list \
    u_hb0 [$core xMin] [expr {$rows_left - [dbu $halo_x]}] \
    u_hb1 [expr {$rows_right + [dbu $halo_x]}] [$core xMax]] {
  set region [odb::dbRegion_create $block ${unit}_column]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left [$core yMin] $right $column_top
  set group [odb::dbGroup_create $region ${unit}_cells]
  lappend hyperbus_groups $group
  set members 0
  foreach inst [$block getInsts] {
    if {([string match "u_core.${unit}.*" [$inst getName]] || [string match "u_core.${unit}_rx_delay.*" [$inst getName]])
        && [$inst getPlacementStatus] ne "FIRM"} {
      $group addInst $inst
      incr members
    }
  }
  puts [format "%s: %d cells in the column %.1f to %.1f um, up to %.1f um" $unit $members [um $left] [um $right] [um $column_top]]
}

global_placement -timing_driven -routability_driven -density $PLACE_DENSITY
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# The regions guide global placement only. The legalizer keeps every other cell out of a region,
# so that it moved a CK toggle flip-flop and a read capture delay chain 700 um away from their
# pads; later tree and repair buffers would fare the same.
foreach group $hyperbus_groups {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# buffer trees for scan enable, resets and other wide nets
estimate_parasitics -placement
repair_design

report_worst_slack -max
report_tns

save_stage $::env(OUT)

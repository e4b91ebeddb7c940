source flow/settings.tcl

read_db $::env(IN).odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# supply nets of cells and macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# electromigration sizing
# peak power is estimated from the cell and macro count until the workload gives it; at 1.25
# times that, the worst single core pad is taken to carry a third of the current, all of it
# through one side of the ring, against the technology's DC limit derated to 70%
set cells 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
  } elseif {[$master getType] eq "CORE"} {
    incr cells
  }
}
set peak_mw [expr {$cells * $PEAK_POWER_PER_CELL_UW / 1000.0 + $macros * $PEAK_POWER_PER_MACRO_MW}]
set current_ma [expr {$POWER_MARGIN * $peak_mw / $SUPPLY_LEAST_V}]
set pad_ma [expr {$current_ma * $PAD_SHARE}]
set current_density {}
set layer ""
set handle [open $TECH_LEF]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.]+)} $line -> value]} {
    dict set current_density $layer $value
  }
}
close $handle
proc limit {layer} {
  global current_density EM_DERATE
  return [expr {$EM_DERATE * [dict get $current_density $layer]}]
}
set ring_least [expr {max($pad_ma / [limit TopMetal1], $pad_ma / [limit TopMetal2])}]
set strap_least [expr {$current_ma * $STRAP_SHARE / [limit TopMetal1]}]
puts [format "power grid: %d cells and %d macros, peak %.1f mW, %.1f mA at 1.25 times peak, %.1f mA at the worst pad" \
  $cells $macros $peak_mw $current_ma $pad_ma]
puts [format "power grid: ring %.1f um against %.2f um needed, straps %.1f um against %.2f um needed" \
  $RING_WIDTH $ring_least $STRAP_TM1_WIDTH $strap_least]
if {$RING_WIDTH < $ring_least || $STRAP_TM1_WIDTH < $strap_least || $STRAP_TM2_WIDTH < $strap_least} {
  error "power grid: the ring or the straps are narrower than the derated current limit allows"
}

# core grid: Metal1 rails, TopMetal1 and TopMetal2 straps, ring on both
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths $RING_WIDTH -spacings $RING_SPACING \
  -core_offsets $RING_CORE_OFFSET -connect_to_pads -connect_to_pad_layers {TopMetal1 TopMetal2}
add_pdn_stripe -grid core -layer Metal1 -width $RAIL_WIDTH -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $STRAP_TM1_WIDTH -pitch $STRAP_TM1_PITCH \
  -offset $STRAP_TM1_OFFSET -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $STRAP_TM2_WIDTH -pitch $STRAP_TM2_PITCH \
  -offset $STRAP_TM2_OFFSET -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# macro grid: Metal5 across the macros' Metal4 supply pins, up to the TopMetal1 straps
define_pdn_grid -name macros -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid macros -layer Metal5 -width $MACRO_M5_WIDTH -pitch $MACRO_M5_PITCH -offset $MACRO_M5_OFFSET
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen

# north and south supply pads: the ring's horizontal sides lie on TopMetal2, across which pdngen
# draws no pad connection, so those pads would feed the core only through the pad ring's own
# rails. VDD, on the outer ring, joins the pad's TopMetal2 rail directly; VSS, on the inner ring,
# climbs on TopMetal1 straps across the VDD ring to the pad's TopMetal1 rail nearest the core.
proc ring_side {net layer pad_box} {
  set nearest ""
  set pad_y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getWireShapeType] eq "RING" && [[$box getTechLayer] getName] eq $layer
          && [$box xMin] <= [$pad_box xMin] && [$box xMax] >= [$pad_box xMax]} {
        set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pad_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
          set nearest $box
          set nearest_distance $distance
        }
      }
    }
  }
  if {$nearest eq ""} {
    error "power grid: no $layer ring of [$net getName] passes [$pad_box xMin]"
  }
  return $nearest
}

proc ring_via {net strap_width ring_width} {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL" && [$box getDX] == $strap_width && [$box getDY] == $ring_width
          && [[[$box getBlockVia] getBottomLayer] getName] eq "TopMetal1"} {
        return $box
      }
    }
  }
  error "power grid: no TopMetal1 to TopMetal2 ring via of [$net getName]"
}

proc other_shapes_near {block net layer x0 y0 x1 y1 gap} {
  foreach other [$block getNets] {
    if {$other eq $net || ![$other isSpecial]} {
      continue
    }
    foreach swire [$other getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer
            && [$box xMin] < $x1 + $gap && [$box xMax] > $x0 - $gap && [$box yMin] < $y1 + $gap && [$box yMax] > $y0 - $gap} {
          return 1
        }
      }
    }
  }
  return 0
}

set core_box [$block getCoreArea]
set strap_width [ord::microns_to_dbu $STRAP_TM1_WIDTH]
set ring_width [ord::microns_to_dbu $RING_WIDTH]
set strap_gap [ord::microns_to_dbu $PAD_STRAP_SPACING]
set pad_strap_most [ord::microns_to_dbu $PAD_STRAP_TM2_MOST]
set grid [$tech getManufacturingGrid]
set pad_straps 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
    continue
  }
  set pad_box [$inst getBBox]
  if {[$pad_box yMin] >= [$core_box yMax]} {
    set north 1
  } elseif {[$pad_box yMax] <= [$core_box yMin]} {
    set north 0
  } else {
    continue
  }
  set net_name [expr {$master eq "sg13g2_IOPadVdd" ? "VDD" : "VSS"}]
  set pin_layer [expr {$net_name eq "VDD" ? "TopMetal2" : "TopMetal1"}]
  set net [$block findNet $net_name]
  set pin_box ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne $net} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getName] ne $pin_layer || [$rect dx] <= [$rect dy]} {
        continue
      }
      # the rail nearest the core, not the bond pad's landing at the outer edge
      if {$pin_box eq "" || ($north && [$rect yMin] < [$pin_box yMin]) || (!$north && [$rect yMax] > [$pin_box yMax])} {
        set pin_box $rect
      }
    }
  }
  if {$pin_box eq ""} {
    error "power grid: [$inst getName] has no $pin_layer rail of $net_name"
  }
  set ring [ring_side $net TopMetal2 $pad_box]
  set from [expr {$north ? [$ring yMin] : [$pin_box yMin]}]
  set to [expr {$north ? [$pin_box yMax] : [$ring yMax]}]
  set swire [odb::dbSWire_create $net ROUTED]

  if {$net_name eq "VDD"} {
    if {[other_shapes_near $block $net TopMetal2 [$pin_box xMin] $from [$pin_box xMax] $to 0]} {
      error "power grid: the VDD strap of [$inst getName] would cross another supply on TopMetal2"
    }
    # the rail is wider than TopMetal2 may be drawn without a slit, so it is joined by several
    # straps with the wide-metal spacing between them
    set span [expr {[$pin_box xMax] - [$pin_box xMin]}]
    set count [expr {int(ceil(double($span + $strap_gap) / ($pad_strap_most + $strap_gap)))}]
    set width [expr {($span - ($count - 1) * $strap_gap) / $count / $grid * $grid}]
    for {set index 0} {$index < $count} {incr index} {
      set x [expr {[$pin_box xMin] + $index * ($width + $strap_gap)}]
      odb::dbSBox_create $swire [$tech findLayer TopMetal2] $x $from [expr {$x + $width}] $to STRIPE
      incr pad_straps
    }
    continue
  }

  set via [ring_via $net $strap_width $ring_width]
  lassign [$via getViaXY] via_x via_y
  set via_dx [expr {$via_x - [$via xMin]}]
  set via_dy [expr {$via_y - [$via yMin]}]
  for {set x [expr {[$pin_box xMin] + $strap_gap}]} {$x + $strap_width + $strap_gap <= [$pin_box xMax]} {incr x [expr {$strap_width + $strap_gap}]} {
    if {[other_shapes_near $block $net TopMetal1 $x $from [expr {$x + $strap_width}] $to $strap_gap]} {
      continue
    }
    odb::dbSBox_create $swire [$tech findLayer TopMetal1] $x $from [expr {$x + $strap_width}] $to STRIPE
    odb::dbSBox_create $swire [$via getBlockVia] [expr {$x + $via_dx}] [expr {[$ring yMin] + $via_dy}] STRIPE
    incr pad_straps
  }
}
puts "power grid: $pad_straps straps from the north and south supply pads to the core ring"

write_db $::env(OUT).odb
write_def $::env(OUT).def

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

write_db $::env(OUT).odb
write_def $::env(OUT).def

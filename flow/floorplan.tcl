source flow/settings.tcl

read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
  read_lef $lef
}
foreach lib $SLOW_LIB_FILES {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $DESIGN_NAME
read_sdc constraints/func.sdc
set_dont_use $DONT_USE_CELLS

set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc um {value} { return [ord::dbu_to_microns $value] }
proc dbu {value} { return [ord::microns_to_dbu $value] }

# pad plan, west to east and south to north
proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}
set south_pads [concat \
  hb0_ck hb0_cs_n hb0_rst_n hb0_rwds [bus hb0_dq 8] \
  pad_iovdd_s0 pad_iovss_s0 \
  panel_pclk panel_de panel_hsync panel_vsync [bus panel_r 8] panel_g\[0\] panel_g\[1\] \
  pad_vdd_s pad_vss_s \
  panel_g\[2\] panel_g\[3\] panel_g\[4\] panel_g\[5\] panel_g\[6\] panel_g\[7\] [bus panel_b 8] \
  pad_iovdd_s1 pad_iovss_s1 \
  hb1_ck hb1_cs_n hb1_rst_n hb1_rwds [bus hb1_dq 8]]
set north_pads [concat \
  pad_vdd_n0 pad_vss_n0 test_mode scan_en [bus scan_in 4] [bus scan_out 4] \
  pad_iovdd_n pad_iovss_n \
  clk rst_n host_sclk host_cs_n [bus host_io 4] host_rdy \
  ring_clk ring_in ring_latch ring_out pad_vdd_n1 pad_vss_n1]
set west_pads {pad_vdd_w pad_vss_w}
set east_pads {pad_vdd_e pad_vss_e}

# a signal pad is found through the port on its pad pin, a supply pad by its name
proc pad_instance {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    set inst [$block findInst $name]
  } else {
    set inst NULL
    foreach iterm [[$port getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "pad"} {
        set inst [$iterm getInst]
      }
    }
  }
  if {$inst eq "NULL"} {
    error "no pad cell for $name"
  }
  return $inst
}

proc is_supply_pad {inst} {
  return [string match "sg13g2_IOPad*V*" [[$inst getMaster] getName]]
}

# offsets of a run of pads packed from zero, with a filler gap on both sides of every supply pad
proc pack_pads {names} {
  global IO_WIDTH IO_SUPPLY_GAP
  set position 0.0
  set previous_supply 0
  set offsets {}
  foreach name $names {
    set supply [is_supply_pad [pad_instance $name]]
    if {$supply || $previous_supply} {
      set position [expr {$position + $IO_SUPPLY_GAP}]
    }
    lappend offsets $position
    set position [expr {$position + $IO_WIDTH}]
    set previous_supply $supply
  }
  if {$previous_supply} {
    set position [expr {$position + $IO_SUPPLY_GAP}]
  }
  return [list $offsets $position]
}

# die width from the south edge
set io_offset [expr {$IO_BONDPAD_SIZE + $IO_SEALRING_OFFSET}]
set ring_inset [expr {$io_offset + $IO_LENGTH}]
lassign [pack_pads $south_pads] south_offsets south_length
set die_width [expr {$south_length + 2 * $ring_inset}]
set core_left [expr {$ring_inset + $CORE_MARGIN}]
set core_width [expr {$die_width - 2 * $core_left}]

# cell and macro area, scan flops included, for the log
set site_width 0.48
set row_height 3.78
set scan_master {}
foreach {plain scan} $SCAN_GROWTH_CELLS {
  dict set scan_master $plain $scan
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    if {[dict exists $scan_master [$master getName]]} {
      set swapped [[ord::get_db] findMaster [dict get $scan_master [$master getName]]]
      set area [expr {[um [$swapped getWidth]] * [um [$swapped getHeight]]}]
    }
    set cell_area [expr {$cell_area + $area}]
  }
}

# macros of each buffer, in the order of their generate index
proc macros_of {unit} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "u_core.$unit.*" [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -index 0 $found] { lindex $pair 1 }]
}
set host_macros [macros_of u_hbuf]
set display_macros [macros_of u_dbuf]
set table_macros [macros_of u_ltab]
set buffer_master [[lindex $host_macros 0] getMaster]
set table_master [[lindex $table_macros 0] getMaster]
set buffer_width [um [$buffer_master getWidth]]
set buffer_height [um [$buffer_master getHeight]]
set table_width [um [$table_master getWidth]]

# four macro rows and two logic bands need at least this height
set least_height [expr {4 * $buffer_height + $MACRO_STACK_GAP + $IO_ROW_STRIP + 4 * [lindex $MACRO_PLACE_HALO 1] + 200.0}]
set core_height $CORE_HEIGHT
if {$core_height < $least_height || abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
  error "core height $core_height um is below $least_height um or not a whole number of rows"
}

set core_left [expr {ceil($core_left / $site_width) * $site_width}]
set core_bottom [expr {ceil(($ring_inset + $CORE_MARGIN) / $row_height) * $row_height}]
set core_width [expr {floor($core_width / $site_width) * $site_width}]
set die_height [expr {$core_height + 2 * $core_bottom}]
initialize_floorplan -site $PLACE_SITE \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom [expr {$core_left + $core_width}] [expr {$core_bottom + $core_height}]]

puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, %.1f%% of the core" \
  $die_width $die_height $core_width $core_height $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# pad ring
make_fake_io_site -name pad_site -width 1 -height $IO_LENGTH
make_fake_io_site -name pad_corner_site -width $IO_LENGTH -height $IO_LENGTH
make_io_sites -horizontal_site pad_site -vertical_site pad_site -corner_site pad_corner_site -offset $io_offset

foreach name $south_pads offset $south_offsets {
  place_pad -row IO_SOUTH -location [expr {$ring_inset + $offset}] [[pad_instance $name] getName]
}

# north pads: clk and rst_n sit over the channel between the first two host buffers, the ring
# pads over the channel east of the last one, and the rest packs around them
set column_gap [expr {($core_width - 2 * $table_width - 3 * $buffer_width - 2 * $MACRO_CHANNEL) / 2.0}]
set buffers_left [expr {$core_left + $table_width + $column_gap}]
set clock_channel [expr {$buffers_left + $buffer_width + $MACRO_CHANNEL / 2.0}]
set ring_channel [expr {$buffers_left + 3 * $buffer_width + 2 * $MACRO_CHANNEL + $column_gap / 2.0}]
set clock_at [lsearch $north_pads clk]
set ring_at [lsearch $north_pads ring_clk]
lassign [pack_pads [lrange $north_pads 0 [expr {$clock_at - 1}]]] offsets length
set start [expr {$clock_channel - $IO_WIDTH - $length}]
foreach name [lrange $north_pads 0 [expr {$clock_at - 1}]] offset $offsets {
  place_pad -row IO_NORTH -location [expr {$start + $offset}] [[pad_instance $name] getName]
}
lassign [pack_pads [lrange $north_pads $clock_at [expr {$ring_at - 1}]]] offsets length
set start [expr {$clock_channel - $IO_WIDTH / 2.0}]
foreach name [lrange $north_pads $clock_at [expr {$ring_at - 1}]] offset $offsets {
  place_pad -row IO_NORTH -location [expr {$start + $offset}] [[pad_instance $name] getName]
}
lassign [pack_pads [lrange $north_pads $ring_at end]] offsets length
set start [expr {$ring_channel - 2 * $IO_WIDTH}]
foreach name [lrange $north_pads $ring_at end] offset $offsets {
  place_pad -row IO_NORTH -location [expr {$start + $offset}] [[pad_instance $name] getName]
}

foreach {row names} [list IO_WEST $west_pads IO_EAST $east_pads] {
  lassign [pack_pads $names] offsets length
  set start [expr {$die_height / 2.0 - $length / 2.0}]
  foreach name $names offset $offsets {
    place_pad -row $row -location [expr {$start + $offset}] [[pad_instance $name] getName]
  }
}

add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_SOUTH IO_WEST IO_EAST} {
  place_io_fill -row $row {*}$IO_FILLER_CELLS
}
connect_by_abutment
set pad_cells {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pad_cells [$inst getName]
  }
}
place_bondpad -bond $IO_BONDPAD_NAME -offset [list [expr {($IO_WIDTH - $IO_BONDPAD_SIZE) / 2.0}] [expr {-$IO_BONDPAD_SIZE}]] $pad_cells
remove_io_rows

# terminals on the bond pads: signals on the top signal layer, supplies on TopMetal2, where
# they feed the grid
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
  }
}
foreach bond [$block getInsts] {
  if {[[$bond getMaster] getName] ne $IO_BONDPAD_NAME} {
    continue
  }
  set net [[$bond findITerm pad] getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    set port [$block findBTerm [$net getName]]
    if {$port eq "NULL"} {
      set port [odb::dbBTerm_create $net [$net getName]]
      $port setSigType [$net getSigType]
      $port setSpecial
    }
    set layer [$tech findLayer TopMetal2]
  } else {
    set port [lindex [$net getBTerms] 0]
    set layer [$tech findLayer $MAX_ROUTING_LAYER]
  }
  set box [$bond getBBox]
  set pin [odb::dbBPin_create $port]
  odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  $pin setPlacementStatus FIRM
}

# macros: the length tables in the top corners, host buffers above and below logic band 1,
# display buffers above and below band 2; every row faces its pins to its band, and a strip of
# rows along the south edge keeps the panel's output registers beside their pads
set halo_x [lindex $MACRO_PLACE_HALO 0]
set halo_y [lindex $MACRO_PLACE_HALO 1]
set core_top [expr {$core_bottom + $core_height}]
set spare [expr {$core_height - 4 * $buffer_height - $MACRO_STACK_GAP - $IO_ROW_STRIP}]
set band1 [expr {round($spare * $BAND_SPLIT / $row_height) * $row_height}]
proc snap {value step} { return [expr {floor($value / $step + 1e-6) * $step}] }
set row_y [dict create \
  host_a [expr {$core_top - $buffer_height}] \
  host_b [expr {$core_top - 2 * $buffer_height - $band1}] \
  display_a [expr {$core_top - 3 * $buffer_height - $band1 - $MACRO_STACK_GAP}] \
  display_b [expr {$core_bottom + $IO_ROW_STRIP}]]
set row_orient [dict create host_a R0 host_b MX display_a R0 display_b MX]
set rows [dict create \
  host_a [lrange $host_macros 0 2] host_b [lrange $host_macros 3 5] \
  display_a [lrange $display_macros 0 2] display_b [lrange $display_macros 3 5]]
dict for {row macros} $rows {
  set column 0
  foreach inst $macros {
    set x [expr {$buffers_left + $column * ($buffer_width + $MACRO_CHANNEL)}]
    set x [expr {$core_left + [snap [expr {$x - $core_left}] $site_width]}]
    set y [expr {$core_bottom + [snap [expr {[dict get $row_y $row] - $core_bottom}] $row_height]}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [dict get $row_orient $row] -exact
    incr column
  }
}
set table_y [expr {$core_top - [um [$table_master getHeight]]}]
set table_y [expr {$core_bottom + [snap [expr {$table_y - $core_bottom}] $row_height]}]
place_macro -macro_name [[lindex $table_macros 0] getName] -location [list $core_left $table_y] -orientation R0 -exact
set east_x [expr {$core_left + $core_width - $table_width}]
set east_x [expr {$core_left + [snap [expr {$east_x - $core_left}] $site_width]}]
if {$east_x + $table_width > $core_left + $core_width} {
  set east_x [expr {$east_x - $site_width}]
}
place_macro -macro_name [[lindex $table_macros 1] getName] -location [list $east_x $table_y] -orientation R0 -exact
foreach inst [concat $host_macros $display_macros $table_macros] {
  $inst setPlacementStatus LOCKED
}

# keep-outs: no rows within the halo, and a density cap in the channels between macros
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
dict for {row macros} $rows {
  set y [dict get $row_y $row]
  for {set column 0} {$column < 2} {incr column} {
    set left [expr {$buffers_left + ($column + 1) * $buffer_width + $column * $MACRO_CHANNEL + $halo_x}]
    set right [expr {$left + $MACRO_CHANNEL - 2 * $halo_x}]
    create_blockage -region [list $left $y $right [expr {$y + $buffer_height}]] -max_density $CHANNEL_DENSITY
  }
}

# synthesis uses no delay cells, so those in the netlist are the RTL's fixed HyperBus delays
# (read capture clock, CK to its pad), which repair must neither size nor remove
foreach inst [$block getInsts] {
  if {[string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

write_db $::env(OUT).odb
write_def $::env(OUT).def

source flow/settings.tcl
read_db $::env(IN).odb
set block [ord::get_db_block]

# the router enters a pin at the layer's own width, even on a net with a non-default rule, so the
# trunk's pin-access stubs are drawn again under the rule; the paths are written back in order,
# each as it was, with the rule added to every stub that has length
set ndr [$block findNonDefaultRule clock_trunk]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne $ndr} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set paths {}
  set path {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch $op \
      $odb::dbWireDecoder_PATH {
        if {[llength $path]} {
          lappend paths $path
        }
        set path [dict create layer [$decoder getLayer] type [$decoder getWireType] rule NULL items {}]
      } $odb::dbWireDecoder_RULE {
        dict set path rule [$decoder getRule]
      } $odb::dbWireDecoder_POINT {
        dict lappend path items [list point {*}[$decoder getPoint]]
      } $odb::dbWireDecoder_POINT_EXT {
        dict lappend path items [list point {*}[$decoder getPoint_ext]]
      } $odb::dbWireDecoder_TECH_VIA {
        dict lappend path items [list via [$decoder getTechVia]]
      } $odb::dbWireDecoder_RECT {
        dict lappend path items [list rect {*}[$decoder getRect]]
      } $odb::dbWireDecoder_ITERM {
        dict lappend path items [list iterm [$decoder getITerm]]
      } $odb::dbWireDecoder_BTERM {
        dict lappend path items [list bterm [$decoder getBTerm]]
      } default {
        puts "trunk width: FAIL, [$net getName] has wire code $op, which this stage does not rewrite"
        exit 1
      }
  }
  lappend paths $path

  set encoder [odb::dbWireEncoder]
  $encoder begin [$net getWire]
  foreach path $paths {
    set layer [dict get $path layer]
    set rule [dict get $path rule]
    set points [lsort -unique [lmap item [dict get $path items] {
      if {[lindex $item 0] ne "point"} continue
      lrange $item 1 2
    }]]
    set layer_rule [$ndr getLayerRule $layer]
    if {$rule eq "NULL" && [llength $points] > 1 && $layer_rule ne "NULL" && [$layer_rule getWidth] > [$layer getWidth]} {
      set rule $layer_rule
      puts "trunk stub widened: [$net getName] [$layer getName] [join $points { to }]"
    }
    if {$rule eq "NULL"} {
      $encoder newPath $layer [dict get $path type]
    } else {
      $encoder newPath $layer [dict get $path type] $rule
    }
    foreach item [dict get $path items] {
      switch [lindex $item 0] {
        point { $encoder addPoint {*}[lrange $item 1 end] }
        via { $encoder addTechVia [lindex $item 1] }
        rect { $encoder addRect {*}[lrange $item 1 end] }
        iterm { $encoder addITerm [lindex $item 1] }
        bterm { $encoder addBTerm [lindex $item 1] }
      }
    }
  }
  $encoder end
}

# a widened stub can crowd a neighbouring wire, which is then drawn again around it
drt::check_drc -output_file $::env(OUT)_crowded.rpt
set crowded {}
set handle [open $::env(OUT)_crowded.rpt]
foreach line [split [read $handle] "\n"] {
  foreach name [regexp -all -inline {net:(\S+)} $line] {
    if {[string match net:* $name]} {
      continue
    }
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getNonDefaultRule] ne $ndr && [$net getSigType] eq "SIGNAL"} {
      lappend crowded $net
    }
  }
}
close $handle
if {[llength $crowded]} {
  set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
  foreach {layer adjustment} $GRT_LAYER_ADJUSTMENTS {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  foreach net [lsort -unique $crowded] {
    puts "trunk neighbour routed again: [$net getName]"
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
    -droute_time_limit $DROUTE_TIME_LIMIT
}

# the widened stubs must leave the layout clean
drt::check_drc -output_file $::env(OUT)_drc.rpt
if {[file size $::env(OUT)_drc.rpt] > 0} {
  puts "trunk width: FAIL, the router's check finds violations, see $::env(OUT)_drc.rpt"
  exit 1
}

save_stage $::env(OUT)
write_verilog -remove_cells $FILL_CELLS $::env(OUT).v

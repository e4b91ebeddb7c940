# the layout exactly as sign-off exported it for the currents, since the flow may have moved on
source flow/settings.tcl
foreach lef [list $TECH_LEF $SC_LEF {*}$ADDITIONAL_LEFS] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
proc um {value} { return [format %.4f [ord::dbu_to_microns $value]] }
proc corners {box} { return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] }
proc touches {one other} {
  return [expr {[$one xMin] <= [$other xMax] && [$other xMin] <= [$one xMax] &&
                [$one yMin] <= [$other yMax] && [$other yMin] <= [$one yMax]}]
}

set out [open $::env(OUT) w]

# grid sizing inputs, counted as the grid script counts them
foreach name {PEAK_POWER_PER_CELL_UW PEAK_POWER_PER_MACRO_MW SUPPLY_LEAST_V POWER_MARGIN PAD_SHARE RING_WIDTH} {
  puts $out [join [list setting $name [set $name]] \t]
}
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
puts $out [join [list count cells $cells] \t]
puts $out [join [list count macros $macros] \t]

foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "supply net $name is missing"
  }

  # straps, rings, rails and via arrays
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        puts $out [join [list wire $name [[$box getTechLayer] getName] {*}[corners $box] [$box getWireShapeType]] \t]
        continue
      }
      set cut ""
      set cuts 0
      set metals {}
      foreach part [$box getViaBoxes] {
        set layer [$part getTechLayer]
        if {[$layer getType] eq "CUT"} {
          set cut [$layer getName]
          incr cuts
        } else {
          lappend metals $layer
          puts $out [join [list wire $name [$layer getName] {*}[corners $part] VIA] \t]
        }
      }
      set metals [lsort -command {apply {{a b} { expr {[$a getRoutingLevel] - [$b getRoutingLevel]} }}} $metals]
      puts $out [join [list via $name [[lindex $metals 0] getName] [[lindex $metals end] getName] $cut $cuts {*}[corners $box]] \t]
    }
  }

  # supply pins of macros, pads, bond pads and standard cells
  set pads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set kind MACRO
    } elseif {[$master isPad] || [$master getType] eq "COVER"} {
      set kind PAD
    } else {
      set kind CELL
    }
    set transform [$inst getTransform]
    foreach pin [[$iterm getMTerm] getMPins] {
      foreach shape [$pin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          continue
        }
        set box [odb::Rect]
        $box init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        $transform apply $box
        puts $out [join [list pin $name [$layer getName] {*}[corners $box] $kind [$inst getName]] \t]
        if {[$master isPad] && [$master getType] ne "PAD_SPACER"} {
          lappend pads [list [$inst getName] $box]
        }
      }
    }
  }

  # chip pins, which sign-off feeds, and the pad cell that each one is bonded to
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        set bonded {}
        foreach pad $pads {
          if {[touches [lindex $pad 1] $box] && [lindex $pad 0] ni $bonded} {
            lappend bonded [lindex $pad 0]
          }
        }
        if {[llength $bonded] != 1} {
          error "the $name pin at [corners $box] touches [llength $bonded] pad cells: $bonded"
        }
        puts $out [join [list pin $name [[$box getTechLayer] getName] {*}[corners $box] PAD [$port getName]] \t]
        puts $out [join [list feed $name [[$box getTechLayer] getName] {*}[corners $box] [lindex $bonded 0]] \t]
      }
    }
  }
}
close $out

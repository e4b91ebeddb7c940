source flow/settings.tcl

foreach lef [concat [list $TECH_LEF $SC_LEF] $ADDITIONAL_LEFS] {
  if {![file exists $lef]} {
    puts "handoff views: FAIL, $lef is missing"
    exit 1
  }
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
proc um {value} { return [ord::dbu_to_microns $value] }

# the database must hold the judged DEF's instances and ports
set def $::env(DEF)
foreach {section count} [list COMPONENTS [llength [$block getInsts]] PINS [llength [$block getBTerms]]] {
  set line [exec grep -m1 "^$section " $def]
  if {[lindex $line 1] != $count} {
    puts "handoff views: FAIL, $def has [lindex $line 1] $section and $::env(DATABASE) $count"
    exit 1
  }
}

# cells without a signal pin: core fill, IO fill, corners and the supply pads
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $physical $name]} {
    dict incr physical $name
    continue
  }
  set signals 0
  foreach pin [$master getMTerms] {
    incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
  }
  if {!$signals} {
    dict set physical $name 1
  }
}
file mkdir $::env(OUT)/netlist $::env(OUT)/lef $::env(OUT)/reports
write_verilog -remove_cells [dict keys $physical] $::env(OUT)/netlist/fbc_chip.v
write_verilog -include_pwr_gnd $::env(OUT)/netlist/fbc_chip.pg.v
set removed [open $::env(OUT)/reports/physical_cells.tsv w]
puts $removed "cell\tinstances"
dict for {name count} $physical {
  puts $removed "$name\t$count"
}
close $removed

# abstract: pins on the bond pads, every used layer blocked over the die
write_abstract_lef -bloat_occupied_layers $::env(OUT)/lef/fbc_chip.lef

# pad list: each bond pad with the IO cell under it, by edge in pad-plan order
set die [$block getDieArea]
set io_cells {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend io_cells $inst
  }
}
set pads {}
foreach bond [$block getInsts] {
  if {[[$bond getMaster] getName] ne $IO_BONDPAD_NAME} {
    continue
  }
  set box [$bond getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gaps [dict create \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}] \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
  set along [expr {$edge in {south north} ? $x : $y}]

  set nearest ""
  set best ""
  foreach cell $io_cells {
    set cell_box [$cell getBBox]
    set cell_x [expr {([$cell_box xMin] + [$cell_box xMax]) / 2}]
    set cell_y [expr {([$cell_box yMin] + [$cell_box yMax]) / 2}]
    set distance [expr {hypot($cell_x - $x, $cell_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $cell
    }
  }
  set net [[$bond findITerm pad] getNet]
  if {$net eq "NULL"} {
    puts "handoff views: FAIL, bond pad [$bond getName] is on no net"
    exit 1
  }
  set pad_pin [$nearest findITerm pad]
  if {[$net getSigType] ni {POWER GROUND} && ($pad_pin eq "NULL" || [$pad_pin getNet] ne $net)} {
    puts "handoff views: FAIL, bond pad [$bond getName] on [$net getName] is not wired to the nearest IO cell [$nearest getName]"
    exit 1
  }
  set signal [$net getName]
  set ports [$net getBTerms]
  if {[$net getSigType] ni {POWER GROUND}} {
    if {[llength $ports] != 1} {
      puts "handoff views: FAIL, bond pad [$bond getName] is on [llength $ports] ports"
      exit 1
    }
    set signal [[lindex $ports 0] getName]
  }
  lappend pads [list [lsearch {south north west east} $edge] $along $edge $signal [string map {\\ ""} [$nearest getName]] \
    [[$nearest getMaster] getName] [string map {\\ ""} [$bond getName]] [format %.3f [um $x]] [format %.3f [um $y]]]
}

set list [open $::env(OUT)/reports/pads.tsv w]
puts $list "edge\tnumber\tsignal\tpad\tcell\tbond_pad\tx_um\ty_um"
set number 0
set previous ""
foreach pad [lsort -index 0 -integer [lsort -index 1 -integer $pads]] {
  lassign $pad order along edge signal cell master bond x y
  if {$edge ne $previous} {
    set number 0
    set previous $edge
  }
  incr number
  puts $list [join [list $edge $number $signal $cell $master $bond $x $y] \t]
}
close $list

# every signal port has exactly one bond pad
set signal_ports 0
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_ports
  set bonds [lsearch -exact -all -index 3 $pads [$port getName]]
  if {[llength $bonds] != 1} {
    puts "handoff views: FAIL, port [$port getName] has [llength $bonds] bond pads"
    exit 1
  }
}
puts "handoff views: [llength $pads] pads ($signal_ports signal ports), netlists without [llength [dict keys $physical]] physical cell types, abstract written"

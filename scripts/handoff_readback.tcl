source flow/settings.tcl
set out $::env(OUT)

# ports expected from the pad list
set handle [open $out/reports/pads.tsv]
gets $handle
set signals {}
set supplies {}
while {[gets $handle line] >= 0} {
  set signal [lindex [split $line \t] 2]
  if {$signal in {VDD VSS IOVDD IOVSS}} {
    lappend supplies $signal
  } else {
    lappend signals $signal
  }
}
close $handle
set supplies [lsort -unique $supplies]
set expected [expr {[llength $signals] + [llength $supplies]}]

# abstract
read_lef $TECH_LEF
read_lef $out/lef/fbc_chip.lef
set master [[ord::get_db] findMaster fbc_chip]
if {$master eq "NULL"} {
  puts "handoff readback: FAIL, the abstract defines no fbc_chip"
  exit 1
}
set pins [lsort [lmap pin [$master getMTerms] { $pin getName }]]
if {$pins ne [lsort [concat $signals $supplies]]} {
  puts "handoff readback: FAIL, the abstract has [llength $pins] pins, the pad list $expected"
  exit 1
}

# timing models, one library each
foreach corner $::env(CORNERS) {
  read_liberty $out/lib/fbc_chip_$corner.lib
  set cell [get_lib_cells -quiet fbc_chip_$corner/fbc_chip]
  if {$cell eq ""} {
    puts "handoff readback: FAIL, lib/fbc_chip_$corner.lib defines no fbc_chip"
    exit 1
  }
  set names [lsort [lmap pin [get_lib_pins -of_objects $cell] { get_name $pin }]]
  if {$names ne [lsort $signals]} {
    puts "handoff readback: FAIL, lib/fbc_chip_$corner.lib has [llength $names] signal pins, the pad list [llength $signals]"
    exit 1
  }
}
puts "handoff readback: abstract with $expected pins, [llength $::env(CORNERS)] timing models with [llength $signals] signal pins"

source flow/settings.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set label "handoff timing $corner $mode"

# views of the corner: the kit's standard cells and SRAMs, and the IO library that sign-off names
set handle [open signoff/fbc_chip.toml]
set toml [read $handle]
close $handle
if {![regexp "name = \"$corner\"\\s*\nextra_lib = \\\[(\[^\]\]*)\\\]" $toml -> extra]} {
  puts "$label: FAIL, signoff/fbc_chip.toml names no IO library for the corner"
  exit 1
}
set libs [list $KIT_DIR/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib]
foreach path [regexp -all -inline {"[^"]+"} $extra] {
  lappend libs [string map [list {$PDK_ROOT} $::env(PDK_ROOT)] [string trim $path {"}]]
}
set role [lindex [split $corner _] 0]
foreach cell $MACRO_CELLS {
  set found [glob -nocomplain $KIT_DIR/sg13g2_sram/lib/${cell}_${role}_*.lib]
  if {[llength $found] != 1} {
    puts "$label: FAIL, [llength $found] $role libraries of $cell"
    exit 1
  }
  lappend libs {*}$found
}
foreach path [concat $libs [list $::env(DATABASE) $::env(SPEF) $::env(SDC)]] {
  if {![file exists $path]} {
    puts "$label: FAIL, $path is missing"
    exit 1
  }
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(DATABASE)

# sign-off's parasitics only; the nets from a port through its bond pad to the pad cell carry no
# wire, so they are the only ones left unannotated
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "$label: setup %.4f ns, hold %.4f ns, from %s" $setup $hold $::env(SDC)]

# views of the session's mode
if {[info exists ::env(FLAT_SDC)]} {
  write_sdc -digits 6 $::env(FLAT_SDC)
}
if {[info exists ::env(LIBERTY)]} {
  write_timing_model -library_name fbc_chip_$corner -cell_name fbc_chip $::env(LIBERTY)
}

# The mode straps are released before the SDF is written, so that the scan and test-clock arcs
# carry delays of their own and the file serves scan simulation as well.
if {[info exists ::env(SDF)]} {
  unset_case_analysis [get_ports {test_mode scan_en scan_in[*]}]
  write_sdf -digits 4 {*}$::env(SDF_OPTIONS) $::env(SDF)
}

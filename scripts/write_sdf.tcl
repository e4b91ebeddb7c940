source flow/settings.tcl
set ::clock_tree_built 1

set corner $::env(CORNER)
set libs [expr {[string match slow* $corner] ? $SLOW_LIB_FILES : $FAST_LIB_FILES}]
foreach lib $libs {
  read_liberty $lib
}
read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $DESIGN_NAME

# board loads and input slews of the functional constraints, with every clock propagated
read_sdc constraints/func.sdc

# The simulation drives the mode straps itself, so no arc may be cut by a constant, and the
# delays are nominal, without the margin for on-chip variation.
unset_case_analysis [get_ports {test_mode scan_en scan_in[*]}]
unset_timing_derate

if {![file exists $::env(SPEF)]} {
  puts "write_sdf $corner: FAIL, no parasitics in $::env(SPEF)"
  exit 1
}
read_spef $::env(SPEF)

# only the wires between the ports and the pads are left without parasitics
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing 0
set port_wires 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  if {[string first / $name] < 0 || [string match */pad $name]} {
    incr port_wires
  } elseif {[llength [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == input"]] == 0} {
    # a driver whose net has no load carries no delay to annotate
    puts "write_sdf $corner: $name drives nothing"
  } else {
    incr missing
  }
}
if {![regexp {Found (\d+) partially unannotated} $annotation -> partial] || $missing > 0 || $partial > 0} {
  puts $annotation
  puts "write_sdf $corner: FAIL, the parasitics do not match the netlist"
  exit 1
}
puts "write_sdf $corner: parasitics on every net but $port_wires port and pad wires"

set sdf $::env(SDF)
write_sdf -divider . -digits 4 -compute_unused_arcs $sdf.timer

# The first flip-flop of every synchronizer samples another clock's signal, and the pad reset
# reaches the first three reset synchronizers at any time. Their data and recovery checks are
# left out, so that a violation that the design expects does not turn the flip-flop unknown.
set unchecked_data {\\\.stage1\\\$}
set unchecked_reset {u_reset\\\.u_(ring|ctl|core)_sync\\\.stage[12]\\\$}

# The Liberty has no arc from A_BIST_CLK to A_DOUT, and the model would give it 1 ns. Both
# clock pins of every macro are on clk and read the same array, so the A_CLK values serve.
set in [open $sdf.timer]
set out [open $sdf w]
set instance ""
set dropped 0
set bist_arcs 0
while {[gets $in line] >= 0} {
  regexp {^\s*\(INSTANCE (.*)\)$} $line -> instance
  if {[regexp "^\\s*\\((SETUP|HOLD) \\((pos|neg)edge D\\)" $line] && [regexp $unchecked_data $instance]} {
    incr dropped
    continue
  }
  if {[regexp {^\s*\((RECOVERY|REMOVAL) \(posedge RESET_B\)} $line] && [regexp $unchecked_reset $instance]} {
    incr dropped
    continue
  }
  puts $out $line
  if {[regexp {^(\s*)\(IOPATH A_CLK (A_DOUT\S*) (.*)$} $line -> indent pin values]} {
    puts $out "$indent\(IOPATH A_BIST_CLK $pin $values"
    incr bist_arcs
  }
}
close $in
close $out
file delete $sdf.timer

# four data checks on every first stage, two reset checks on every reset flip-flop, and a read
# arc on every data output of the macros
set first_stages [llength [get_cells *.stage1\$*]]
set reset_stages [llength [get_cells -regexp {u_core\.u_reset\.u_(ring|ctl|core)_sync\.stage[12]\$.*}]]
set macros [llength [get_cells -filter "ref_name =~ RM_IHPSG13_*"]]
set expected_dropped [expr {4 * $first_stages + 2 * $reset_stages}]
set expected_arcs [expr {64 * $macros}]
puts "write_sdf $corner: $dropped synchronizer checks left out, $bist_arcs BIST read arcs added"
if {$first_stages == 0 || $reset_stages == 0 || $dropped != $expected_dropped || $bist_arcs != $expected_arcs} {
  puts "write_sdf $corner: FAIL, expected $expected_dropped checks left out ($first_stages first stages,\
    $reset_stages reset flip-flops) and $expected_arcs arcs added ($macros macros)"
  file delete $sdf
  exit 1
}
puts "write_sdf $corner: wrote $sdf"

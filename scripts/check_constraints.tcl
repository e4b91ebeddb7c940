source flow/settings.tcl
foreach lib $SLOW_LIB_FILES {
  read_liberty $lib
}
read_db $::env(DATABASE)

# every query of the constraints must find something
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query checked_$query
  proc $query {args} [format {
    set found [checked_%1$s {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "%1$s $args"
    }
    return $found
  } $query]
}
read_sdc constraints/$::env(MODE).sdc
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query {}
  rename checked_$query $query
}
source $PLATFORM_DIR/setRC.tcl
estimate_parasitics -placement

# endpoints that no constraint times, but for the forwarded clocks' own ports
check_setup -verbose -unconstrained_endpoints > $::env(REPORT)
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend sources [get_full_name $source]
  }
}
set unconstrained {}
set handle [open $::env(REPORT)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> name] && $name ni $sources} {
    lappend unconstrained $name
  }
}
close $handle

foreach query $unmatched {
  puts "FAIL $::env(MODE): $query matches nothing"
}
foreach name $unconstrained {
  puts "FAIL $::env(MODE): $name is unconstrained"
}
if {[llength $unmatched] || [llength $unconstrained]} {
  exit 1
}
puts "constraints $::env(MODE): pass"

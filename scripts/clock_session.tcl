source flow/settings.tcl
set corner $::env(CORNER)
set mode $::env(MODE)

# views of the corner: the kit's standard cells and SRAMs, and the IO library that sign-off names
set libs [list $KIT_DIR/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib]
set handle [open signoff/fbc_chip.toml]
set toml [read $handle]
close $handle
if {![regexp "name = \"$corner\"\\s*\nextra_lib = \\\[(\[^\]\]*)\\\]" $toml -> extra]} {
  error "signoff/fbc_chip.toml names no IO library for corner $corner"
}
foreach path [regexp -all -inline {"[^"]+"} $extra] {
  lappend libs [string map [list {$PDK_ROOT} $::env(PDK_ROOT)] [string trim $path {"}]]
}
set role [lindex [split $corner _] 0]
foreach cell $MACRO_CELLS {
  set found [glob -nocomplain $KIT_DIR/sg13g2_sram/lib/${cell}_${role}_*.lib]
  if {[llength $found] != 1} {
    error "corner $corner: [llength $found] $role libraries of $cell"
  }
  lappend libs {*}$found
}
foreach lib $libs {
  if {![file exists $lib]} {
    error "corner $corner: $lib is missing"
  }
  read_liberty $lib
}

read_db $::env(DATABASE)

# parasitics: sign-off's for the corner, else an extraction of our own; either only while it is
# newer than the layout, because the flow may have rebuilt it since. The kit's rules are nominal,
# so the capacitance is scaled by the spread that sign-off takes for the slow and fast corners.
set spef $::env(SPEF_DIR)/$corner.spef
set parasitics "sign-off's, $spef"
if {![file exists $spef] || [file mtime $spef] < [file mtime $::env(DATABASE)]} {
  set spef $::env(EXTRACT_DIR)/$corner.spef
  set parasitics "extracted here, $spef"
  if {![file exists $spef] || [file mtime $spef] < [file mtime $::env(DATABASE)]} {
    file mkdir $::env(EXTRACT_DIR)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $PLATFORM_DIR/IHP_rcx_patterns.rules
    set nominal $spef.[pid]
    write_spef $nominal
    set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $role]
    set input [open $nominal]
    set output [open $spef.[pid].scaled w]
    set header 1
    while {[gets $input line] >= 0} {
      if {$header && $line eq "*C_UNIT 1 PF"} {
        set line "*C_UNIT $scale PF"
        set header 0
      }
      puts $output $line
    }
    close $input
    close $output
    if {$header} {
      error "$nominal has no *C_UNIT 1 PF line to scale"
    }
    file delete $nominal
    file rename -force $spef.[pid].scaled $spef
  }
}
read_spef $spef

set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/$mode.sdc
set_cmd_units -time ns

# latency of a register clock pin: from the source edge of the clock that triggers it, through
# the tree, at the pin; late, or midway between early and late as sign-off takes it for skew;
# empty where that clock does not arrive in this mode
proc latency {pin sources source_edge side} {
  set found {}
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      foreach bound {min max} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $transition $bound]
        if {$path eq "NULL" || $path eq ""} {
          continue
        }
        set start [$path start_path]
        if {[$start edge] ne $source_edge || [get_full_name [$start pin]] ni $sources} {
          continue
        }
        dict lappend found $bound [expr {1e9 * ([$path arrival] - [$start arrival])}]
      }
    }
  }
  if {![dict exists $found max]} {
    return ""
  }
  set late [tcl::mathfunc::max {*}[dict get $found max]]
  if {$side eq "max"} {
    return $late
  }
  return [expr {([tcl::mathfunc::min {*}[dict get $found min]] + $late) / 2}]
}

# latency of every register clock pin that the clock reaches, by pin name, with or without the
# macros' clock pins; from the edge that triggers the register, or from the rising edge at the
# source for every register
proc clock_latencies {clock side {macros 1} {from trigger}} {
  set sources [lmap source [get_property [get_clocks $clock] sources] { get_full_name $source }]
  set found {}
  set edges [expr {$from eq "rise" ? {-rise_clock ^ -fall_clock ^} : {-rise_clock ^ -fall_clock v}}]
  foreach {option edge} $edges {
    foreach pin [all_registers $option $clock -clock_pins] {
      if {!$macros && [get_property [$pin instance] is_macro]} {
        continue
      }
      set value [latency $pin $sources $edge $side]
      set name [get_full_name $pin]
      if {$value ne "" && (![dict exists $found $name] || $value > [dict get $found $name])} {
        dict set found $name $value
      }
    }
  }
  return $found
}

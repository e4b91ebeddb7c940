source flow/settings.tcl

read_db $::env(IN).odb
set block [ord::get_db_block]
set db [ord::get_db]

# scan enable comes from its pad
proc pad_output {port} {
  set block [ord::get_db_block]
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad"} {
      return [[[$iterm getInst] findITerm p2c] getNet]
    }
  }
  error "no pad for $port"
}
set scan_enable [pad_output scan_en]
if {$scan_enable eq "NULL"} {
  error "the scan_en pad drives no net"
}

# every flip-flop becomes its scan twin, with the same name and connections
set scan_master {}
foreach {plain scan} $SCAN_FLOP_MAP {
  dict set scan_master $plain [$db findMaster $scan]
}
set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_master $plain]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [dict get $scan_master $plain] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  $twin setDoNotTouch $dont_touch
  incr swapped
}
puts "scan swap: $swapped flip-flops"

write_db $::env(OUT).odb
write_def $::env(OUT).def

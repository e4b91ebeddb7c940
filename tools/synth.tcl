lassign $argv out_dir file_list threads

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}

set_thread_count $threads

# libraries, macros last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $platform/$macro.lef
}

# cells kept out of mapping
# scan flops come with the scan swap after the floorplan; dfrbp_2 and the latching and hold
# cells are barred by the kit's flow
set_dont_use {sg13g2_sdfrbp* sg13g2_sdfbbp* sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}
set_dont_use {sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_decap* sg13g2_fill*}

# registers stay as written, so that the netlist can be proved against the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set files {}
set handle [open $file_list]
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] ne ""} { lappend files [string trim $line] }
}
close $handle

# pad cells are boxes, so that the bidirectional pads leave the stages that guide eqcheck;
# their bond side only reads the port
set pads {
  sg13g2_IOPadIn {input pad, output p2c}
  sg13g2_IOPadOut4mA {output pad, input c2p}
  sg13g2_IOPadOut16mA {output pad, input c2p}
  sg13g2_IOPadInOut16mA {input pad, input c2p, input c2p_en, output p2c}
  sg13g2_IOPadVdd {} sg13g2_IOPadVss {} sg13g2_IOPadIOVdd {} sg13g2_IOPadIOVss {}
}
set handle [open $out_dir/pad_boxes.v w]
set boxes {}
foreach {cell pins} $pads {
  puts $handle "module $cell ($pins);\nendmodule"
  lappend boxes -blackbox $cell
}
close $handle
read_rtl -top fbc_chip {*}$boxes $out_dir/pad_boxes.v {*}$files
link_design fbc_chip

read_sdc -read_dir /opt/signoff constraints/func.sdc

# every pad stays, also those whose core side waits for the scan chains
set_dont_touch [get_cells {pad_* pad_*.*}]

synthesize -effort high -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate -path_count 20 > $out_dir/estimate.txt
write_netlist $out_dir/fbc_chip.v

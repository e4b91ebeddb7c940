source /opt/signoff/sdc.tcl

# core clock
# with test_mode high every flip-flop runs on clk, through the test clock muxes where needed
create_clock -name clk_core -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# mode strap
# test_mode selects clk at the test clock muxes and takes every reset from the rst_n pad
set_case_analysis 1 [get_ports test_mode]

# board
set_input_transition 1.0 [all_inputs]
set_load 3.0 [get_ports {hb0_* hb1_*}]
set_load 5.0 [get_ports {panel_* host_rdy ring_out scan_out[*]}]

# clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
} else {
  set_clock_latency 2.5 [get_pins u_core.u_hb*.u_phy.capture_*/CLK]
}

# tester
# scan pins and every functional pin are driven and strobed against clk; scan_en is left free
# so that capture is timed too
set tester_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni {clk rst_n test_mode host_sclk ring_clk}} {
    lappend tester_inputs $port
  }
}
set_input_delay -clock clk_core -max 10.0 $tester_inputs
set_input_delay -clock clk_core -min 0.0 $tester_inputs
set_output_delay -clock clk_core -max 10.0 [all_outputs]
set_output_delay -clock clk_core -min 0.0 [all_outputs]

# resets
# in test mode rst_n reaches every flip-flop directly, held high while the chains shift
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

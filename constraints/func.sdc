source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk_core -period 10.0 [get_ports clk]

# host and ring clocks
create_clock -name clk_host -period 20.0 [get_ports host_sclk]
create_clock -name clk_ring -period 100.0 [get_ports ring_clk]

# forwarded clocks
# hb*_ck toggles on the falling clk_core edge, panel_pclk on the rising one
create_generated_clock -name hb0_ck -source [get_ports clk] -edges {2 4 6} [get_ports hb0_ck]
create_generated_clock -name hb1_ck -source [get_ports clk] -edges {2 4 6} [get_ports hb1_ck]
create_generated_clock -name panel_pclk -source [get_ports clk] -edges {1 3 5} [get_ports panel_pclk]

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# mode straps
# the test clock muxes pass host_sclk and ring_clk, scan flops take their functional data, and
# the board holds the scan inputs low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_in[*]]

# board
set_input_transition 1.0 [all_inputs]
set_load 3.0 [get_ports {hb0_* hb1_*}]
set_load 5.0 [get_ports {panel_* host_rdy ring_out scan_out[*]}]

# clock tree
# before the tree is built, a forwarded clock is given the delay of its toggle flop and output
# pad, which its data sees too, and the read capture flops the delay of the cell before them;
# the clock pad passes a falling edge 1.1 ns later than a rising one, which shortens the
# half-cycle paths from falling-edge registers
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
} else {
  set_clock_latency -fall 1.1 [get_clocks clk_core]
  set_clock_latency -source 5.0 [get_clocks {hb0_ck hb1_ck}]
  set_clock_latency -source 3.6 [get_clocks panel_pclk]
  set_clock_latency 2.5 [get_pins u_core.u_hb*.u_phy.capture_*/CLK]
}

# hyperbus
foreach channel {hb0 hb1} {
  set ck ${channel}_ck
  set bus [get_ports "${channel}_dq[*] ${channel}_rwds"]
  set_output_delay {*}[at_mean_arrival $ck] -max 4.5 $bus
  set_output_delay {*}[at_mean_arrival $ck] -min 0.0 $bus
  set_output_delay {*}[at_mean_arrival $ck] -max 4.5 -clock_fall -add_delay $bus
  set_output_delay {*}[at_mean_arrival $ck] -min 0.0 -clock_fall -add_delay $bus
  set_input_delay {*}[at_mean_arrival $ck] -max 5.5 $bus
  set_input_delay {*}[at_mean_arrival $ck] -min 0.0 $bus
  set_input_delay {*}[at_mean_arrival $ck] -max 5.5 -clock_fall -add_delay $bus
  set_input_delay {*}[at_mean_arrival $ck] -min 0.0 -clock_fall -add_delay $bus
  set_output_delay {*}[at_mean_arrival $ck] -max 4.5 [get_ports ${channel}_cs_n]
  set_output_delay {*}[at_mean_arrival $ck] -min 0.0 [get_ports ${channel}_cs_n]
}

# panel
set panel [get_ports {panel_de panel_hsync panel_vsync panel_r[*] panel_g[*] panel_b[*]}]
set_output_delay {*}[at_mean_arrival panel_pclk] -max 9.0 $panel
set_output_delay {*}[at_mean_arrival panel_pclk] -min 0.0 $panel

# The panel registers load on a falling clk_core edge only while panel_pclk is
# high, 5 ns after its rising edge, so every path is launched 15 ns ahead of the
# next rising pclk edge, never 5 ns. The testbench asserts that the panel pins
# change only 5 ns after a rising pclk edge.
set_multicycle_path -setup 2 -start -from [get_clocks clk_core] -to [get_clocks panel_pclk]
set_multicycle_path -hold 1 -start -from [get_clocks clk_core] -to [get_clocks panel_pclk]

# host port
set_input_delay -clock clk_host -max 4.0 [get_ports {host_io[*] host_cs_n}]
set_input_delay -clock clk_host -min 0.0 [get_ports {host_io[*] host_cs_n}]
set_input_delay -clock clk_host -max 4.0 -clock_fall -add_delay [get_ports host_io[*]]
set_input_delay -clock clk_host -min 0.0 -clock_fall -add_delay [get_ports host_io[*]]

# ring
set_input_delay -clock clk_ring -max 40.0 [get_ports {ring_in ring_latch}]
set_input_delay -clock clk_ring -min 0.0 [get_ports {ring_in ring_latch}]
set_output_delay -clock clk_ring -max 45.0 [get_ports ring_out]
set_output_delay -clock clk_ring -min 0.0 [get_ports ring_out]

# clock domain crossings
# the host FIFO pointers are Gray coded and the ring registers are held while
# a synchronized toggle moves them, so each crossing needs only a bounded skew
foreach {from to} {clk_host clk_core clk_core clk_host clk_ring clk_core clk_core clk_ring} {
  set_max_delay 10.0 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

# resets and status
# rst_n is asserted asynchronously and released through a synchronizer in each domain
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# hb*_rst_n is held low for microseconds
set_max_delay 10.0 -ignore_clock_latency -to [get_ports {hb0_rst_n hb1_rst_n}]
set_false_path -hold -to [get_ports {hb0_rst_n hb1_rst_n}]

# host_rdy is sampled by the host at its leisure; its 4 mA pad alone takes about
# 9 ns into 5 pF, so the bound is two clk_core periods
set_max_delay 20.0 -ignore_clock_latency -to [get_ports host_rdy]
set_false_path -hold -to [get_ports host_rdy]

# the scan outputs show the chains' last flops, which nothing reads outside
# shift; they leave through 4 mA pads as host_rdy does
set_max_delay 20.0 -ignore_clock_latency -to [get_ports scan_out[*]]
set_false_path -hold -to [get_ports scan_out[*]]

# kit views
set KIT_DIR $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set PLATFORM_DIR $::env(FLOW_HOME)/platforms/ihp-sg13g2
set MACRO_CELLS {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}

# the physical views are the platform's, which sign-off reads too
set TECH_LEF $PLATFORM_DIR/lef/sg13g2_tech.lef
set SC_LEF $PLATFORM_DIR/lef/sg13g2_stdcell.lef
set ADDITIONAL_LEFS [list $PLATFORM_DIR/lef/sg13g2_io.lef $PLATFORM_DIR/lef/bondpad_70x70.lef]
foreach cell $MACRO_CELLS {
  lappend ADDITIONAL_LEFS $PLATFORM_DIR/lef/$cell.lef
}

set SLOW_LIB_FILES [list $KIT_DIR/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $KIT_DIR/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
foreach cell $MACRO_CELLS {
  lappend SLOW_LIB_FILES $KIT_DIR/sg13g2_sram/lib/${cell}_slow_1p08V_125C.lib
}

set FAST_LIB_FILES [list $KIT_DIR/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $KIT_DIR/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach cell $MACRO_CELLS {
  lappend FAST_LIB_FILES $KIT_DIR/sg13g2_sram/lib/${cell}_fast_1p32V_m55C.lib
}

set DESIGN_NAME fbc_chip
set PLACE_SITE CoreSite

# cells that no step may add
set DONT_USE_CELLS {sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner sg13g2_dfrbp_2 sg13g2_lgcp_1
  sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlhq* sg13g2_dlhr* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp}

# floorplan
set CORE_UTILIZATION 52
# 417 rows: 52% of the routed cell and macro area expected of the clock-gated lanes at the die
# width of the south pad row, with the derivation in the specification's floorplan section
set CORE_HEIGHT 1576.26
set IO_LENGTH 180
set IO_WIDTH 80
set IO_BONDPAD_NAME bondpad_70x70
set IO_BONDPAD_SIZE 70
set IO_SEALRING_OFFSET 70
set IO_FILLER_CELLS {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set IO_SUPPLY_GAP 10
set CORE_MARGIN 50
set MACRO_PLACE_HALO {10 20}
set MACRO_CHANNEL 100
set MACRO_STACK_GAP 20
set IO_ROW_STRIP 60
set CHANNEL_DENSITY 30
set BAND_SPLIT 0.66
set SCAN_GROWTH_CELLS {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1}

# power grid
set PEAK_POWER_PER_CELL_UW 1.0
set PEAK_POWER_PER_MACRO_MW 4.0
set SUPPLY_LEAST_V 1.08
set POWER_MARGIN 1.25
set EM_DERATE 0.7
set PAD_SHARE 0.33
set STRAP_SHARE 0.1
set RING_WIDTH 10.0
set RING_SPACING 5.0
set RING_CORE_OFFSET 10.0
set RAIL_WIDTH 0.44
set STRAP_TM1_WIDTH 6.0
set STRAP_TM1_PITCH 150.0
set STRAP_TM1_OFFSET 40.0
set PAD_STRAP_SPACING 5.0
# widest TopMetal2 strap without a slit is 30 um
set PAD_STRAP_TM2_MOST 25.0
set STRAP_TM2_WIDTH 6.0
set STRAP_TM2_PITCH 150.0
set STRAP_TM2_OFFSET 40.0
set MACRO_M5_WIDTH 4.0
set MACRO_M5_PITCH 30.0
set MACRO_M5_OFFSET 10.0

# scan
set SCAN_CHAINS 4
set SCAN_COLUMN_PAIRS 12
set SCAN_FLOP_MAP {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1}
set SCAN_LOCKUP_CELL sg13g2_dllrq_1

# placement
set PLACE_DENSITY 0.62
set MIN_ROUTING_LAYER Metal2
set MAX_ROUTING_LAYER Metal5
# repair keeps 0.1 ns in hand: the flow's parasitics read up to 60 ps apart from sign-off's, and
# the duty-cycle extremes must keep 50 ps
set SETUP_SLACK_MARGIN 0.1

# clock tree
set CTS_CLUSTER_SIZE 8
set CTS_MAX_SKEW 0.3
set TRUNK_WIDTH_FACTOR 2
set HOLD_SLACK_MARGIN 0.1
# repair times the paths between the two clk_core edges at the duty-cycle extremes of the
# integration notes (45% and 55% high, 0.5 ns each way)
set HALF_CYCLE_UNCERTAINTY 0.8
set HB_LEAF_CELL sg13g2_buf_8
set HB_TOGGLE_INVERTER sg13g2_inv_2
set PAD_ENABLE_BUFFER sg13g2_buf_16
set HB_CK_EXTRA_DELAY sg13g2_dlygate4sd1_1
set TABLE_COMPARE_DELAY sg13g2_dlygate4sd1_1

# routing
set MIN_CLOCK_LAYER Metal3
set GRT_LAYER_ADJUSTMENTS {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set DIODE_CELL sg13g2_antennanp
set ANTENNA_MARGIN 10
set FILL_CELLS {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set DROUTE_TIME_LIMIT 5400

# repair on the routed database
# one round: the router's repair stops with an internal error (a row index past the last row) in
# its second round on this placement, and in its third on earlier ones
set ECO_ROUNDS 1
set ECO_HOLD_MARGIN 0.05
set ECO_HOLD_CELL sg13g2_dlygate4sd3_1
set ECO_HOLD_SETUP_MIN 1.0
set ECO_HOLD_ROUNDS 3
set ECO_CAP_MARGIN 15
set ECO_SLEW_MARGIN 10

# a stage starts from the last one's database, timed in the functional and the shift mode at the
# slow corner, and from the clock tree on at the fast corner too; bist has the functional
# constraints
proc load_stage {database {corners slow}} {
  global SLOW_LIB_FILES FAST_LIB_FILES PLATFORM_DIR DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER
  foreach lib $SLOW_LIB_FILES {
    read_liberty $lib
  }
  if {"fast" in $corners} {
    foreach lib $FAST_LIB_FILES {
      read_liberty $lib
    }
  }
  read_db $database
  read_sdc -mode func constraints/func.sdc
  read_sdc -mode shift constraints/shift.sdc
  global HALF_CYCLE_UNCERTAINTY
  set clock [get_clocks clk_core]
  set_clock_uncertainty -setup $HALF_CYCLE_UNCERTAINTY -rise_from $clock -fall_to $clock
  set_clock_uncertainty -setup $HALF_CYCLE_UNCERTAINTY -fall_from $clock -rise_to $clock

  # With both corners loaded the forwarded clocks' latency mixes them, slow data against a fast
  # strobe, and repair then chases read capture misses that no single corner has. Repair leaves
  # the HyperBus pins to the hand-built leaves and delay cells of the clock tree stage; sign-off
  # times them one corner at a time.
  set forwarded [get_clocks -quiet {hb0_ck hb1_ck}]
  if {[llength $forwarded]} {
    set_false_path -from $forwarded
    set_false_path -to $forwarded
  }
  define_scene func -mode func -liberty $SLOW_LIB_FILES
  define_scene shift -mode shift -liberty $SLOW_LIB_FILES
  if {"fast" in $corners} {
    define_scene func_fast -mode func -liberty $FAST_LIB_FILES
    define_scene shift_fast -mode shift -liberty $FAST_LIB_FILES
  }
  source $PLATFORM_DIR/setRC.tcl
  set_dont_use $DONT_USE_CELLS
  set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
}

proc save_stage {name} {
  write_db $name.odb
  write_def $name.def
}

# The BIST comparator registers that the length table's macro outputs reach. The tree stage
# clocks them behind a delay cell, so scan stitching orders them apart.
proc table_compare_registers {} {
  set registers {}
  foreach pin [get_fanout -from [get_pins u_core.u_ltab.*.macro/A_DOUT*] -endpoints_only] {
    set name [get_full_name $pin]
    if {[string match u_core.u_mbist.*/D $name]} {
      lappend registers [string range $name 0 end-2]
    }
  }
  if {[llength $registers] == 0} {
    error "no BIST register is reached from the length table's macro outputs"
  }
  return [lsort -unique $registers]
}

include = "signoff/fbc_chip.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/synth/fbc_chip.v"
def = "build/layout/final.def"
gds = "build/layout/fbc_chip.gds"

# the extra-rule tables are left out, as sign-off's release run leaves them out over 10,000
# cells, because one of them did not end within 100 minutes on one thread on this die
[decks]
extra_rules = false

# the layout's physical views, with the pads and bond pads
[platform]
lef = [
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
]

# power at the peak workload: incompressible host bands at the full port rate during refresh,
# at the typical corner; signoff/fbc_chip_power_fast.toml runs the same window at the fast one.
# The SRAMs' Liberty gives almost no access energy, so each macro type adds the datasheet's
# power per MHz of access at the access rate of its busiest instance in the window, and its
# leakage; the derivation is in the run record of supply EM and IR.
[power]
corner = "typ_1p20V_25C"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 0.453
macro_mw.RM_IHPSG13_1P_1024x64_c2_bm_bist = 0.0051

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]
[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]
[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# board loads of the integration notes: 3 pF on the HyperBus lines, 5 pF elsewhere
[[timing.port]]
name = "hb*"
load_ff = 3000
[[timing.port]]
name = "*"
load_ff = 5000

# scan shift at 25 MHz: the tester's budgets, a quarter of the 40 ns period each way
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# clock-domain crossings, by the scheme of the specification's clocks and resets
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n"]
reason = "in test mode the pad reset bypasses every reset synchroniser, and the tester holds it high while the chains shift"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the pad reset asserts every domain at once and is released through each domain's two-stage reset synchroniser"

[[crossing]]
scheme = "other"
from = ["u_core.u_reset.host_n", "u_core.u_reset.framing_n"]
reason = "the host-path resets are released from clk_core only while host_cs_n is high, when host_sclk does not run"

[[crossing]]
scheme = "synchroniser"
from = ["host_cs_n"]
to = ["u_core.u_reset.u_cs_sync.stage1"]
reason = "host_cs_n is sampled in clk_core to time the host-path reset release"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_cfg.ack_toggle", "u_core.u_cfg.snap_toggle", "u_core.u_cfg.update_toggle", "u_core.u_host_fifo.read_gray", "u_core.u_host_fifo.write_gray", "u_core.u_host_fifo.write_overflow"]
reason = "toggle handshakes of the configuration ring, the host FIFO's Gray pointers and its sticky overflow flag"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_host_fifo.memory"]
reason = "FIFO words are read only behind the synchronised Gray write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_cfg.mask", "u_core.u_cfg.control", "u_core.u_cfg.burst", "u_core.u_cfg.start_toggle"]
to = ["u_core.u_cfg.mask_core", "u_core.u_cfg.display_core", "u_core.u_cfg.burst_core", "u_core.u_cfg.start_pulse", "u_core.u_cfg.start_seen"]
reason = "the held ring registers are copied into clk_core when the synchronised update toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_cfg.snap_underflows", "u_core.u_cfg.snap_tiles", "u_core.u_cfg.snap_status", "u_core.u_cfg.snap_lane0", "u_core.u_cfg.snap_lane1", "u_core.u_cfg.snap_frames", "u_core.u_cfg.snap_bist_status"]
reason = "the status snapshot is copied into clk_ring when the synchronised snapshot toggle changes, and is held until it is acknowledged"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_cfg.control"]
to = ["u_core.u_reset.u_core_soft_sync.stage1", "u_core.u_reset.u_host_soft_sync.stage1"]
reason = "the soft-reset bits of the control register are taken into clk_core by two-stage synchronisers before they reach the reset logic"

# the board loads of the integration notes lie above the output pads' own Liberty limits, whose
# delay tables reach 30 pF
[[timing.macro_pin]]
name = ["pad_*/pad"]
reason = "the pad drives the board: 3 pF on the HyperBus lines and 5 pF elsewhere, within its delay tables"

# port registers clocked apart from the rest of their clock by design
[[timing.offset]]
name = ["u_core.u_hb0.u_phy.capture_dq*", "u_core.u_hb0.u_phy.capture_rwds*", "u_core.u_hb1.u_phy.capture_dq*", "u_core.u_hb1.u_phy.capture_rwds*"]
reason = "the read capture flip-flops take a copy of clk_core delayed by the fixed chain that places their edge in the read window"

[[timing.offset]]
name = ["u_core.u_hb0.u_phy.ck_toggle*", "u_core.u_hb1.u_phy.ck_toggle*", "u_core.u_hb0.u_phy.rx_dq*", "u_core.u_hb0.u_phy.rx_rwds*", "u_core.u_hb1.u_phy.rx_dq*", "u_core.u_hb1.u_phy.rx_rwds*", "u_core.u_scanout.panel_r*", "u_core.u_scanout.panel_g*", "u_core.u_scanout.panel_b*", "u_core.u_scanout.panel_de*", "u_core.u_scanout.panel_hsync*", "u_core.u_scanout.panel_vsync*"]
reason = "falling-edge registers of clk_core: the clock pad passes a falling edge about 1.1 ns after a rising one, and the HyperBus and panel windows are derived with that"

[[timing.offset]]
name = ["u_core.u_host_rx.high_nibble*"]
reason = "the rising-edge half of the host port's DDR capture; the other half and the rest of the host domain load on the falling host_sclk edge, which the pad passes later"

[[timing.offset]]
name = ["u_core.u_host_fifo.memory*", "u_core.u_host_fifo.write_gray*", "u_core.u_host_fifo.write_binary*", "u_core.u_host_fifo.write_overflow*", "u_core.u_host_rx.pixel_count*", "u_core.u_host_rx.row*", "u_core.u_host_rx.red*", "u_core.u_host_rx.green*", "u_core.u_host_rx.state*", "u_core.u_host_rx.color*"]
reason = "falling-edge registers of the host domain, which in shift mode run on clk_core through the test clock mux and keep their falling edge"

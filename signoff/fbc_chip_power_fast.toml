include = "signoff/fbc_chip.limits.toml"
name = "fbc_chip"
design = "design.json"
patience = 6

# power and IR of the peak workload at the fast corner, where the supply current is the higher,
# run with --only power,ir beside the main configuration, which runs them at the typical corner;
# the macros take the datasheet's fast-corner power at the same access rates

[files]
synth = "build/synth/fbc_chip.v"
def = "build/layout/final.def"
gds = "build/layout/fbc_chip.gds"

[platform]
lef = [
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
]

[power]
corner = "fast_1p32V_m40C"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 0.537
macro_mw.RM_IHPSG13_1P_1024x64_c2_bm_bist = 0.0072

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


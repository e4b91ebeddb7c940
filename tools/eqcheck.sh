#!/bin/sh
set -e
netlist=$1
file_list=$2
stages=$3
out=$4
threads=$5
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
for macro in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist; do
  libs="$libs $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib"
done

# eqcheck reads no input through a link or from its own folder
rm -rf "$out"
mkdir -p "$out/in"
work=$(realpath "$out")

lib_args=""
for lib in $libs; do
  lib_args="$lib_args --lib $lib"
done

# input and output pads pass their signal straight through; bidirectional pads are boxes,
# compared at their core pins, whose bond side only reads the port, since the reference can't
# hold a port that the design drives and reads
cat > "$work/in/pads.v" <<PADS
module sg13g2_IOPadIn (input pad, output p2c); assign p2c = pad; endmodule
module sg13g2_IOPadOut4mA (output pad, input c2p); assign pad = c2p; endmodule
module sg13g2_IOPadOut16mA (output pad, input c2p); assign pad = c2p; endmodule
PADS
cat > "$work/boxes.v" <<PADS
module sg13g2_IOPadInOut16mA (input pad, input c2p, input c2p_en, output p2c); endmodule
module sg13g2_IOPadVdd (); endmodule
module sg13g2_IOPadVss (); endmodule
module sg13g2_IOPadIOVdd (); endmodule
module sg13g2_IOPadIOVss (); endmodule
PADS
box_args=""
for cell in IOPadInOut16mA IOPadVdd IOPadVss IOPadIOVdd IOPadIOVss; do
  box_args="$box_args --blackbox sg13g2_$cell"
done

# the reference, without the scan outputs, which the RTL ties low
gatesyn ref --top fbc_chip $lib_args $box_args --three-state --all-boxes --threads "$threads" --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$work/in/pads.v" "$work/boxes.v" $(cat "$file_list") > "$work/ref.log" 2>&1

# the netlist, likewise without them, and with their pads driven low as in the RTL
python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"\n\s*output\s+\[3:0\]\s+scan_out;", "", text, count=1)
text = re.sub(r",\s*scan_out\)", ")", text, count=1)
text = re.sub(r"(\\pad_scan_out\[\d\]\.io\s+\(\.c2p\()(\\\S+ |[^)\s]+)\),\s*\.pad\(scan_out\[\d\]\)", r"\g<1>1'b0), .pad()", text)
open(sys.argv[2], "w").write(text)
PYTHON
cp -r "$stages" "$work/in/stages"

quoted=$(for lib in $libs; do printf "'%s', " "$lib"; done | sed 's/, $//')
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/pads.v', 'in/ref.v.boxes']
verilog_design1_top: 'fbc_chip'
verilog_design2_top: 'fbc_chip'
liberty_files: [$quoted]
mode: replace
golden_x: free
coarse_cells: true
three_state: logic
clock: ['clk', 'host_sclk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
cd "$work"
eqcheck --config job.yaml

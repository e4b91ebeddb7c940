#!/bin/sh
set -e
netlist=$1
file_list=$2
synth=$3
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

# pads are boxes, as in synthesis, compared at their core pins
box_args=""
for cell in $(sed -n 's/^module \([A-Za-z0-9_]*\) .*/\1/p' "$synth/pad_boxes.v"); do
  box_args="$box_args --blackbox $cell"
done

# the reference, without the scan outputs, which the RTL ties low
gatesyn ref --top fbc_chip $lib_args $box_args --three-state --all-boxes --threads "$threads" --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$synth/pad_boxes.v" $(cat "$file_list") > "$work/ref.log" 2>&1

# the netlist, likewise without them and with their pads driven low as in the RTL; on both sides
# scan enable is tied off behind its pad, whose box hides the port from the job's constants
python3 - "$netlist" "$work/in/net.v" "$work/in/ref.v" <<'PYTHON'
import re, sys

def tie_off_scan_enable(text):
    pad = re.search(r"\bpad_scan_en\s*\((.*?)\);", text, re.S)
    net = re.search(r"\.p2c\(\s*(\\\S+ |[^)\s]+)\s*\)", pad.group(1)).group(1)
    text = re.sub(r"\(\s*" + re.escape(net) + r"\s*\)", "(1'b0)", text)
    text = re.sub(r"=\s*" + re.escape(net) + r"\s*;", "= 1'b0;", text)
    return text.replace(".p2c(1'b0)", ".p2c()")

text = open(sys.argv[1]).read()
text = re.sub(r"\n\s*output\s+\[3:0\]\s+scan_out;", "", text, count=1)
text = re.sub(r",\s*scan_out\)", ")", text, count=1)
text = re.sub(r"(\\pad_scan_out\[\d\]\.io\s+\(\.c2p\()(\\\S+ |[^)\s]+)\),\s*\.pad\(scan_out\[\d\]\)", r"\g<1>1'b0), .pad()", text)
open(sys.argv[2], "w").write(tie_off_scan_enable(text))
reference = open(sys.argv[3]).read()
open(sys.argv[3], "w").write(tie_off_scan_enable(reference))
PYTHON
cp -r "$synth/stages" "$work/in/stages"

quoted=$(for lib in $libs; do printf "'%s', " "$lib"; done | sed 's/, $//')

# where the reference leaves values open (x, undriven nets, full or parallel cases), any value
# of the netlist serves there
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/findings.txt"; then
  golden_x=dont_care
fi
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'fbc_chip'
verilog_design2_top: 'fbc_chip'
liberty_files: [$quoted]
mode: replace
golden_x: $golden_x
unset_registers: chosen_after_reset
coarse_cells: true
three_state: logic
clock: ['clk', 'host_sclk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
reset: {rst_n: 0}
reset_cycles: 4
hints: ['in/stages']
threads: $threads
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
cd "$work"
eqcheck --config job.yaml

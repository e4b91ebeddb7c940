#!/bin/sh
set -e
netlist=$1
file_list=$2
synth=$3
out=$4
threads=$5

# exit codes are the checker's own; 3 also stands for a netlist that could not be prepared
[ -s "$netlist" ] || { echo "mutant proof: no netlist $netlist"; exit 3; }

# The synthesized netlist lists scan_out among the ports and names the pad pins in another order
# than a netlist written by the router, so eqcheck.sh would keep the port. Take it off here and
# drive the scan output pads low, as eqcheck.sh does for a routed netlist.
mkdir -p "$out"
python3 - "$netlist" "$out/netlist.v" <<'PYTHON' || exit 3
import re, sys

text = open(sys.argv[1]).read()
text, ports = re.subn(r"(module fbc_chip\s*\([^)]*?)\bscan_out,\s*", r"\1", text, count=1)
text, declarations = re.subn(r"\n\s*output\s+\[3:0\]\s+scan_out;", "", text, count=1)
text, pads = re.subn(r"(\\pad_scan_out\[\d\]\.io\s+)\(\s*\.pad\(scan_out\[\d\]\),\s*\.c2p\([^)]*\)\s*\);",
                     r"\1(.c2p(1'b0), .pad());", text)
if (ports, declarations, pads) != (1, 1, 4):
    sys.exit(f"mutant proof: scan_out not found as expected (port {ports}, declaration {declarations}, pads {pads})")
open(sys.argv[2], "w").write(text)
PYTHON

status=0
sh "$(dirname "$0")/eqcheck.sh" "$out/netlist.v" "$file_list" "$synth" "$out/check" "$threads" || status=$?

# the checker's verdict and what it left open, without time stamps
sed -e 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] //' "$out/check/eqcheck.log" 2>/dev/null \
  | grep -E '^(Verdict|No difference|diagnosis: (points|suspect|no trace))' | cut -c1-300 > "$out/verdict.txt" || true
python3 - "$out/check/report.json" >> "$out/verdict.txt" <<'PYTHON' || true
import json, sys
report = json.load(open(sys.argv[1]))
print(f"report: verdict {report['verdict']}, exit {report['exit_code']}, end {report['end']}, "
      f"{report['comparison']['compare_points_compared']} compare points, "
      f"{report['comparison']['differences_found']} differences, {report['resources']['wall_s']:.0f} s")
PYTHON
exit $status

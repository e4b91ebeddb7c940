#!/bin/sh
# LOG, REPORT, DELAYS (min or max), SCOPE, SDF, SETTLE_NS and TIME_LIMIT come from the caller,
# and the arguments are the file list, the top and the testbench's own options
files=$1
top=$2
shift 2
threads=${SIM_THREADS:-1}

# -tchk_report alone makes the checks report-only, so -tchk_xgen is given to keep the notifiers,
# which turn a violating flip-flop unknown
timeout "$TIME_LIMIT" poppy sim --timescale 1ns/1ps --threads "$threads" --build-threads "$threads" \
  -sdf "$DELAYS:$SCOPE=$SDF" +neg_tchk -tchk_xgen -tchk_report "$REPORT" \
  -f "$files" --top "$top" "$@" > "$LOG" 2>&1
status=$?
if [ $status -eq 124 ]; then
  echo "simulation stopped after $TIME_LIMIT s"
fi

# annotation
summary=$(grep '^\[sdf\] ' "$LOG" | tail -1)
if [ -z "$summary" ]; then
  echo "annotation: none, the SDF was not read"
  exit 1
fi
echo "$summary" | awk '
  {
    match($0, /cells [0-9]+\/[0-9]+ matched \([0-9]+ not found, [0-9]+ CELLTYPE mismatch\)/)
    split(substr($0, RSTART, RLENGTH), cell, /[ \/(]+/)
    match($0, /IOPATH [0-9]+ \([0-9]+ applied\)/)
    split(substr($0, RSTART, RLENGTH), path, /[ (]+/)
    match($0, /INTERCONNECT\/PORT [0-9]+ \([0-9]+ applied/)
    split(substr($0, RSTART, RLENGTH), wire, /[ (]+/)
    match($0, /TIMINGCHECK [0-9]+ \([0-9]+ applied\)/)
    split(substr($0, RSTART, RLENGTH), check, /[ (]+/)
    match($0, /parse errors [0-9]+/)
    split(substr($0, RSTART, RLENGTH), parse, / /)
    if (cell[3] == "" || path[2] == "" || wire[2] == "" || check[2] == "" || parse[3] == "") {
      print "annotation: unreadable summary"
      exit 1
    }
    printf "annotation: %d of %d cells, %d of %d delay paths, %d of %d interconnects, %d of %d checks, %d parse errors\n",
      cell[2], cell[3], path[3], path[2], wire[3], wire[2], check[3], check[2], parse[3]
    exit (cell[2] == cell[3] && cell[5] == 0 && cell[8] == 0 && check[2] == check[3] && parse[3] == 0) ? 0 : 1
  }' || status=1

# timing checks after the netlist has settled from unknown values
if [ ! -s "$REPORT" ]; then
  echo "timing checks: no report"
  exit 1
fi
unit=$(grep -o '^\[tchk\] .*unit [0-9]*[munpf]s' "$LOG" | tail -1 | sed 's/.*unit //')
case "$unit" in
  1ps) scale=1000 ;;
  1fs) scale=1000000 ;;
  "") echo "timing checks: no summary, the run did not finish"; exit 1 ;;
  *) echo "timing checks: unknown unit $unit"; exit 1 ;;
esac
total=$(grep -o '^\[tchk\] .*: [0-9]* violation' "$LOG" | tail -1 | sed 's/.*: \([0-9]*\) violation/\1/')
awk -F '\t' -v settle="$SETTLE_NS" -v scale="$scale" -v total="$total" '
  NR == 1 { next }
  NF < 8 { bad++; next }
  $1 < settle * scale { early++; next }
  { late++; kind[$4 " " $3]++ }
  END {
    if (bad) { print "timing checks: " bad " unreadable rows"; exit 1 }
    if (early + late != total) { print "timing checks: " early + late " rows in the report, " total " counted"; exit 1 }
    text = ""
    for (k in kind) text = text ", " kind[k] " " k
    printf "timing checks: %d violations after %g ns, %d before%s\n", late, settle, early, text
  }' "$REPORT" || status=1

exit $status

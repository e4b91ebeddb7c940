#!/bin/sh
set -e
unit=$1
gated_file=$2
file_list=$3
out=$4
pairs=$5
seconds=${6:-600}
release=${7:-f5cd038}
depth=${8:-24}

# exit 0 proved, 1 a difference, 2 no answer, 3 the proof could not run
fail() { echo "gating proof: $*"; exit 3; }
. "$(dirname "$0")/proof_steps.sh"
[ -s "$gated_file" ] && [ -s "$file_list" ] || fail "missing input"
grep -q "^module $unit\b" "$gated_file" || fail "no module $unit in $gated_file"
rm -rf "$out"
mkdir -p "$out/release"

# The release copy reads every file as committed in the release, the gated copy the work tree
# with the unit taken from gated_file. The SRAM wrappers are read as black boxes.
release_files=""
release_macros=""
gated_files=""
gated_macros=""
for file in $(cat "$file_list"); do
  copy=$out/release/$(basename "$file")
  git show "$release:$file" > "$copy" 2>> "$out/release.log" || fail "no $file in $release"
  grep -q "^module $unit\b" "$file" && file=$gated_file
  case $(basename "$file") in
    sram_*) release_macros="$release_macros $copy"; gated_macros="$gated_macros $file" ;;
    *) release_files="$release_files $copy"; gated_files="$gated_files $file" ;;
  esac
done
gate_cell_model > "$out/gate_cell.v"
resets=$(sed -n 's/^ *input *wire *\([a-z_]*rst_n\),.*/\1/p' "$gated_file")
[ -n "$resets" ] || fail "no reset input"

# Both copies are flattened on one clock. The SRAM wrappers stay black boxes, turned into
# ports of the same names on both sides, so their inputs are compared and their outputs shared.
# Test_enable is tied low, so every clock gate passes its enable only.
prepare() {
  cat <<YOSYS
read_verilog -lib $2
read_verilog $out/gate_cell.v $1
hierarchy -check -top $unit
proc
flatten
memory -nomap
memory_map
opt_clean
cd $unit
YOSYS
  if [ "$3" = gated ]; then
    echo "delete -port w:test_enable"
    echo "connect -set test_enable 1'b0"
  else
    for pair in $pairs; do
      echo "rename ${pair%%=*} ${pair#*=}"
    done
  fi
  cat <<YOSYS
cd ..
opt_clean
formalff -declockgate
opt_clean
select -assert-none t:\$dlatch
expose -evert t:sram_*
tee -q -o $out/$3_inputs.txt select -list i:*
tee -q -o $out/$3_outputs.txt select -list o:*
tee -q -o $out/$3_registers.txt select -list t:*ff* %co w:* %i
async2sync
rename $unit $3
design -stash $3
YOSYS
}
{ prepare "$release_files" "$release_macros" release
  prepare "$gated_files" "$gated_macros" gated
  echo "design -copy-from release -as release release"
  echo "design -copy-from gated -as gated gated"
  echo "write_rtlil $out/copies.il"; } > "$out/copies.ys"
yosys -q -l "$out/copies.log" -s "$out/copies.ys" > /dev/null 2>&1 || fail "see $out/copies.log"
for list in inputs outputs; do
  sed 's|^[^/]*/||' "$out/release_$list.txt" | sort > "$out/release_$list.sorted"
  sed 's|^[^/]*/||' "$out/gated_$list.txt" | sort > "$out/gated_$list.sorted"
  cmp -s "$out/release_$list.sorted" "$out/gated_$list.sorted" || fail "the copies differ in their $list"
done
echo "ports: $(wc -l < "$out/release_inputs.sorted") inputs, $(wc -l < "$out/release_outputs.sorted") outputs, test_enable low"
for copy in release gated; do
  sed 's|^[^/]*/||' "$out/${copy}_registers.txt" | sort > "$out/${copy}_registers.sorted"
done
echo "registers: $(comm -12 "$out/release_registers.sorted" "$out/gated_registers.sorted" | wc -l) paired by name"
comm -23 "$out/release_registers.sorted" "$out/gated_registers.sorted" | sed 's/^/registers: release only /'
comm -13 "$out/release_registers.sorted" "$out/gated_registers.sorted" | sed 's/^/registers: gated only /'

# Every name found in both copies is paired, at least each output and each register that kept
# its name. The pairs must agree in the cycle in which every reset is asserted.
{ echo "read_rtlil $out/copies.il"
  echo "equiv_make -make_assert release gated reset_state"
  echo "hierarchy -top reset_state"
  echo "tee -q -o $out/pairs.txt select -count t:\$assert"
  printf 'sat -seq 1 -prove-asserts -verify -show-inputs'
  for reset in $resets; do printf ' -set %s 0' "$reset"; done
  echo; } > "$out/base.ys"
status=0
prlimit --cpu="$seconds" yosys -q -l "$out/base.log" -s "$out/base.ys" > /dev/null 2>&1 || status=$?
grep -o '[0-9]* objects' "$out/pairs.txt" | sed 's/objects/pairs/; s/^/base: /'
if grep -q 'model found: FAIL' "$out/base.log"; then
  echo "base: pairs differ under reset"
elif [ $status -eq 0 ] && grep -q 'SAT proof finished - no model found: SUCCESS' "$out/base.log"; then
  echo "base: pairs agree under reset"

  # With every pair assumed equal in one cycle, no pair can part in the next, so none ever parts.
  { echo "read_rtlil $out/copies.il"
    echo "equiv_make release gated equiv"
    echo "hierarchy -top equiv"
    echo "equiv_simple"
    echo "equiv_induct -seq 1"
    echo "equiv_status"
    echo "equiv_status -assert"; } > "$out/step.ys"
  status=0
  prlimit --cpu="$seconds" yosys -q -l "$out/step.log" -s "$out/step.ys" > /dev/null 2>&1 || status=$?
  equiv_summary "$out/step.log" 5
  if [ $status -eq 0 ] && grep -q ' and 0 are unproven' "$out/step.log"; then
    echo "proved"
    exit 0
  fi
  grep -q 'Of those cells' "$out/step.log" || {
    grep -q '^ERROR' "$out/step.log" && fail "see $out/step.log"
    echo "step: no answer within $seconds s"
    exit 2
  }
elif grep -q -e '^ERROR' -e 'End of script' "$out/base.log"; then
  fail "see $out/base.log"
else
  echo "base: no answer within $seconds s"
  exit 2
fi

# An unproven pair may still lie outside the reachable states. Only a trace from reset that
# parts an output counts as a difference.
{ echo "read_rtlil $out/copies.il"
  echo "miter -equiv -flatten -make_outputs -ignore_gold_x release gated miter"
  echo "hierarchy -top miter"
  printf 'sat -seq %s -prove trigger 0 -show-inputs -show-outputs -dump_vcd %s' "$depth" "$out/trace.vcd"
  for reset in $resets; do printf ' -set-at 1 in_%s 0' "$reset"; done
  echo; } > "$out/trace.ys"
prlimit --cpu="$seconds" yosys -q -l "$out/trace.log" -s "$out/trace.ys" > /dev/null 2>&1 || true
if grep -q 'model found: FAIL' "$out/trace.log"; then
  counterexample "$out/trace.log"
  echo "counterexample: inputs in $out/trace.log, waves in $out/trace.vcd"
  exit 1
fi
grep -q '^ERROR' "$out/trace.log" && fail "see $out/trace.log"
grep -q 'no model found: SUCCESS' "$out/trace.log" && echo "trace: no difference within $depth cycles of reset"
echo "no answer"
exit 2

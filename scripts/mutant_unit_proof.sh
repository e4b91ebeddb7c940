#!/bin/sh
set -e
top=$1
parameters=$2
file_list=$3
mutated=$4
invariant=$5
out=$6
probes=$7
mutated_nets=$8
seconds=${9:-600}
masks=${10}
depth=${11:-0}

# exit 0 proved, 1 a broken invariant or open pairs (with or without a trace from reset),
# 2 no answer, 3 the proof could not run
fail() { echo "mutant unit proof: $*"; exit 3; }
. "$(dirname "$0")/proof_steps.sh"
[ -s "$file_list" ] && [ -s "$mutated" ] && [ -n "$invariant" ] || fail "missing input"
rm -rf "$out"
mkdir -p "$out"

golden_files=$(cat "$file_list")
unit_file=$(grep -l "^module $top\b" $golden_files) || fail "no module $top"
mutant_plain=$(for file in $golden_files; do
  if [ "$(basename "$file")" = "$(basename "$mutated")" ]; then echo "$mutated"; else echo "$file"; fi
done)
if cmp -s "$(grep "/$(basename "$mutated")\$" "$file_list")" "$mutated"; then
  fail "$mutated is the committed file"
fi

# The unit's own file with the invariant stated on the committed RTL, once as a property to
# prove and once as an assumption for the step. A probe (name=path) is a one-bit wire of the
# unit that is tied to a signal of a submodule once the unit is flattened. Masks are wires added
# to the unit in both copies and paired like the rest, for nets that differ only while unread.
declarations=""
connections=""
for probe in $probes; do
  declarations="$declarations  wire ${probe%%=*};"
  connections="$connections connect -set ${probe%%=*} \\${probe#*=};"
done
instrument() {
  awk -v extra="$2" '
    { lines[NR] = $0 } /^endmodule/ { last = NR }
    END { for (i = 1; i <= NR; i++) { if (i == last && extra != "") print extra; print lines[i] } }' "$1"
}
for kind in assert assume; do
  instrument "$unit_file" "$masks
$declarations
  always @* $kind ($invariant);" > "$out/${kind}_$(basename "$unit_file")"
done
if [ "$(basename "$unit_file")" = "$(basename "$mutated")" ]; then
  instrument "$mutated" "$masks" > "$out/mutant_$(basename "$unit_file")"
else
  instrument "$unit_file" "$masks" > "$out/mutant_$(basename "$unit_file")"
fi
mutant_files=$(for file in $mutant_plain; do
  if [ "$(basename "$file")" = "$(basename "$unit_file")" ]; then echo "$out/mutant_$(basename "$file")"; else echo "$file"; fi
done)
with() {
  for file in $golden_files; do
    if [ "$file" = "$unit_file" ]; then echo "$out/${1}_$(basename "$file")"; else echo "$file"; fi
  done | tr '\n' ' '
}

chparam=""
for parameter in $parameters; do
  chparam="$chparam chparam -set ${parameter%%=*} ${parameter#*=} $top;"
done

# The clock gates are read as their library function. A unit with a test_enable port is proved
# with it held low, as in operation, so every gate passes its enable only and each register
# behind a gate becomes a register with an enable on clk. Scan shift is not covered.
gate_cell_model > "$out/gate_cell.v"
operation=""
if grep -q '^ *input *wire *test_enable\b' "$unit_file"; then
  operation="cd $top; delete -port w:test_enable; connect -set test_enable 1'b0; cd ..;"
  echo "ports: test_enable held low, scan shift not covered"
fi
declock="opt_clean; formalff -declockgate; opt_clean; select -assert-none t:\$dlatch;"

# Step 1: the invariant holds in every state that the committed unit reaches from its reset,
# under any inputs. One cycle of reset is simulated and kept as the start state; rst_n stays free.
cat > "$out/invariant.ys" <<YOSYS
read_verilog -formal $out/gate_cell.v $(with assert)
$chparam
hierarchy -top $top
proc
chformal -lower
flatten
cd $top
$connections
cd ..
$operation
$declock
select -assert-none t:\$dff t:\$dffe t:\$aldff
sim -clock clk -resetn rst_n -rstlen 1 -n 1 -w $top
delete -output o:*
YOSYS
aiger_commands "$out/invariant.aig" >> "$out/invariant.ys"
yosys -q -l "$out/invariant.log" -s "$out/invariant.ys" > /dev/null 2>&1 || fail "see $out/invariant.log"
pdr "$out/invariant.aig" "$out/invariant_pdr.log" invariant "$seconds" || exit $?

# Step 2: with every register and net paired with its namesake and the invariant assumed, no
# register and no output of the mutant can part from the committed unit in one cycle. The nets
# that the mutant changes are left unpaired, since their pairing would be assumed in the step.
# Both start from the same reset state, in which the invariant holds, so by step 1 they never part;
# a register without reset in either copy would break that start, and stops the proof.
(set -f; printf '%s\n' $mutated_nets) > "$out/mutated_nets.txt"
cat > "$out/step.ys" <<YOSYS
read_verilog -formal $out/gate_cell.v $(with assume)
$chparam
hierarchy -top $top
proc
chformal -lower
flatten
cd $top
$connections
cd ..
$operation
$declock
async2sync
rename $top golden
design -stash golden
read_verilog -formal $out/gate_cell.v $(echo $mutant_files)
$chparam
hierarchy -top $top
proc
flatten
$operation
$declock
select -assert-none t:\$dff t:\$dffe t:\$aldff
async2sync
rename $top mutant
design -stash mutant
design -copy-from golden -as golden golden
design -copy-from mutant -as mutant mutant
equiv_make -blacklist $out/mutated_nets.txt golden mutant equiv
hierarchy -top equiv
equiv_simple
equiv_induct -seq 1 -set-assumes
equiv_status
equiv_status -assert
YOSYS
status=0
prlimit --cpu="$seconds" yosys -q -l "$out/step.log" -s "$out/step.ys" > /dev/null 2>&1 || status=$?
equiv_summary "$out/step.log" 3
if [ $status -eq 0 ] && grep -q ' and 0 are unproven' "$out/step.log"; then
  exit 0
fi
if ! grep -q 'unproven \$equiv' "$out/step.log"; then
  grep -q -e '^ERROR' -e 'End of script' "$out/step.log" && fail "see $out/step.log"
  echo "step: no answer within $seconds s"
  exit 2
fi
[ "$depth" -gt 0 ] || exit 1

# Step 3, where a depth is given: an open pair may lie outside the reachable states, so the two
# units are run from reset under any inputs for that many cycles, looking for a trace that parts
# an output.
prepare() {
  cat <<YOSYS
read_verilog -formal $out/gate_cell.v $1
$chparam
hierarchy -top $top
proc
chformal -remove
flatten
$operation
$declock
async2sync
rename $top $2
design -stash $2
YOSYS
}
{ prepare "$(echo $golden_files)" golden
  prepare "$(echo $mutant_plain)" mutant
  cat <<YOSYS
design -copy-from golden -as golden golden
design -copy-from mutant -as mutant mutant
miter -equiv -flatten -make_outputs golden mutant miter
hierarchy -top miter
sat -seq $depth -prove trigger 0 -set-at 1 in_rst_n 0 -show-inputs -show-outputs -dump_vcd $out/trace.vcd
YOSYS
} > "$out/trace.ys"
prlimit --cpu="$seconds" yosys -q -l "$out/trace.log" -s "$out/trace.ys" > /dev/null 2>&1 || true
if grep -q 'model found: FAIL' "$out/trace.log"; then
  counterexample "$out/trace.log"
  echo "counterexample: inputs in $out/trace.log, waves in $out/trace.vcd"
elif grep -q 'no model found: SUCCESS' "$out/trace.log"; then
  echo "trace: no difference within $depth cycles of reset"
else
  grep -q '^ERROR' "$out/trace.log" && fail "see $out/trace.log"
  echo "trace: no answer within $seconds s"
fi
exit 1

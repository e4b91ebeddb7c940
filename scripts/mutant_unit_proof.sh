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

# exit 0 proved, 1 a difference or a broken invariant, 2 no answer, 3 the proof could not run
fail() { echo "mutant unit proof: $*"; exit 3; }
. "$(dirname "$0")/proof_steps.sh"
[ -s "$file_list" ] && [ -s "$mutated" ] && [ -n "$invariant" ] || fail "missing input"
rm -rf "$out"
mkdir -p "$out"

golden_files=$(cat "$file_list")
unit_file=$(grep -l "^module $top\b" $golden_files) || fail "no module $top"
mutant_files=$(for file in $golden_files; do
  if [ "$(basename "$file")" = "$(basename "$mutated")" ]; then echo "$mutated"; else echo "$file"; fi
done)
if cmp -s "$(grep "/$(basename "$mutated")\$" "$file_list")" "$mutated"; then
  fail "$mutated is the committed file"
fi

# The unit's own file with the invariant stated on the committed RTL, once as a property to
# prove and once as an assumption for the step. A probe (name=path) is a wire of the unit that
# is tied to a signal of a submodule once the unit is flattened.
declarations=""
connections=""
for probe in $probes; do
  declarations="$declarations  wire ${probe%%=*};"
  connections="$connections connect -set ${probe%%=*} \\${probe#*=};"
done
for kind in assert assume; do
  awk -v probes="$declarations" -v line="  always @* $kind ($invariant);" '
    { lines[NR] = $0 } /^endmodule/ { last = NR }
    END { for (i = 1; i <= NR; i++) { if (i == last) { if (probes != "") print probes; print line } print lines[i] } }' \
    "$unit_file" > "$out/${kind}_$(basename "$unit_file")"
done
with() {
  for file in $golden_files; do
    if [ "$file" = "$unit_file" ]; then echo "$out/${1}_$(basename "$file")"; else echo "$file"; fi
  done | tr '\n' ' '
}

chparam=""
for parameter in $parameters; do
  chparam="$chparam chparam -set ${parameter%%=*} ${parameter#*=} $top;"
done

# Step 1: the invariant holds in every state that the committed unit reaches from its reset,
# under any inputs. One cycle of reset is simulated and kept as the start state; rst_n stays free.
cat > "$out/invariant.ys" <<YOSYS
read_verilog -formal $(with assert)
$chparam
hierarchy -top $top
proc
chformal -lower
flatten
cd $top
$connections
cd ..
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
printf '%s\n' $mutated_nets > "$out/mutated_nets.txt"
cat > "$out/step.ys" <<YOSYS
read_verilog -formal $(with assume)
$chparam
hierarchy -top $top
proc
chformal -lower
flatten
cd $top
$connections
cd ..
async2sync
rename $top golden
design -stash golden
read_verilog -formal $(echo $mutant_files)
$chparam
hierarchy -top $top
proc
flatten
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
yosys -q -l "$out/step.log" -s "$out/step.ys" > /dev/null 2>&1 || status=$?
equiv_summary "$out/step.log" 3
if [ $status -eq 0 ] && grep -q ' and 0 are unproven' "$out/step.log"; then
  exit 0
fi
grep -q 'unproven \$equiv' "$out/step.log" && exit 1
fail "see $out/step.log"

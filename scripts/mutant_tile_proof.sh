#!/bin/sh
set -e
file_list=$1
mutated=$2
out=$3
predictors=${4:-2}
seconds=${5:-3600}

# exit 0 proved, 1 a difference or a broken invariant, 2 no answer, 3 the proof could not run
fail() { echo "mutant tile proof: $*"; exit 3; }
. "$(dirname "$0")/proof_steps.sh"
[ -s "$file_list" ] && [ -s "$mutated" ] || fail "missing input"
rm -rf "$out"
mkdir -p "$out"

golden_files=$(cat "$file_list")
reader_file=$(grep -l '^module enc_tile_reader\b' $golden_files) || fail "no module enc_tile_reader"
lane_file=$(grep -l '^module enc_pred_lane\b' $golden_files) || fail "no module enc_pred_lane"
cmp -s "$reader_file" "$mutated" && fail "$mutated is the committed file"
encoder_files=""
for module in clock_gate enc_predictor enc_select enc_burst encoder; do
  encoder_files="$encoder_files $(grep -l "^module $module\b" $golden_files)" || fail "no module $module"
done

# formalff turns every register behind a clock gate into a register with an enable on clk
gate_cell_model > "$out/gate_cell.v"

# Registers that carry pixel data are compared through a mask that keeps them only while the
# stage holds a valid pixel, and history entries only while their shadow bit says that a valid
# pixel wrote them. The running widths count once the pixel before them was valid.
cat > "$out/reader_masks.v" <<'VERILOG'
  (* keep *) reg [32:0] proof_written;
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      proof_written <= 33'd0;
    end else begin
      proof_written <= {proof_written[31:0], current_valid};
    end
  end
  (* keep *) wire [6:0]  proof_count   = (state == RUN) ? pixel_count : 7'd0;
  (* keep *) wire [30:0] proof_select  = select_valid ? {select_x, select_y, select_pixel} : 31'd0;
  (* keep *) wire [31:0] proof_orange  = orange_valid ? {orange_x, orange_y, orange, orange_green, orange_blue} : 32'd0;
  (* keep *) wire [32:0] proof_green   = green_valid ? {green_x, green_y, green_orange, green, green_base} : 33'd0;
  (* keep *) wire [32:0] proof_current = current_valid ? {current_x, current_y, current} : 33'd0;
  genvar proof_position;
  generate
    for (proof_position = 0; proof_position < 33; proof_position = proof_position + 1) begin : proof_history
      (* keep *) wire [25:0] value = proof_written[proof_position] ? history[proof_position] : 26'd0;
    end
  endgenerate
VERILOG

cat > "$out/lane_masks.v" <<'VERILOG'
  (* keep *) wire [27:0] proof_predict    = predict_valid ? {predict_phase, predict_current} : 28'd0;
  (* keep *) wire [25:0] proof_prediction = predict_valid ? predict_value : 26'd0;
  (* keep *) wire [39:0] proof_residual   = residual_valid ? {residual_phase, residual, width_y, width_co, width_cg} : 40'd0;
  (* keep *) wire [11:0] proof_running    = delay[0][28] ? {running_y, running_co, running_cg} : 12'd0;
  (* keep *) wire [37:0] proof_field      = field_valid ? field : 38'd0;
  genvar proof_stage;
  generate
    for (proof_stage = 0; proof_stage < 4; proof_stage = proof_stage + 1) begin : proof_delay
      (* keep *) wire [28:0] value = delay[proof_stage][28] ? delay[proof_stage] : {2'b00, delay[proof_stage][26], 26'd0};
    end
  endgenerate
VERILOG

# Invariants of the committed RTL: pixels leave the stages in raster order without gaps, a
# valid pixel at raster position k has valid pixels in the k history entries behind it (so
# every neighbour that its position lets it read), and the residual stage follows the same order.
cat > "$out/reader_invariant.v" <<'VERILOG'
  always @* begin
    KIND ((state != RUN) || (pixel_count == 7'd0) || (select_valid && ({select_y, select_x} == pixel_count - 7'd1)));
    KIND (!select_valid || ({select_y, select_x} == 7'd0) || (orange_valid && ({orange_y, orange_x} == {select_y, select_x} - 7'd1)));
    KIND (!orange_valid || ({orange_y, orange_x} == 7'd0) || (green_valid && ({green_y, green_x} == {orange_y, orange_x} - 7'd1)));
    KIND (!green_valid || ({green_y, green_x} == 7'd0) || (current_valid && ({current_y, current_x} == {green_y, green_x} - 7'd1)));
  end
  generate
    for (proof_position = 0; proof_position < 33; proof_position = proof_position + 1) begin : proof_behind
      always @* KIND (!current_valid || ({current_y, current_x} <= proof_position) || proof_written[proof_position]);
    end
  endgenerate
VERILOG

cat > "$out/lane_invariant.v" <<'VERILOG'
  always @* begin
    KIND (!pixel_valid || (pixel_x[1:0] == 2'd0) || (predict_valid && (predict_phase == pixel_x[1:0] - 2'd1)));
    KIND (!predict_valid || (predict_phase == 2'd0) || (residual_valid && (residual_phase == predict_phase - 2'd1)));
    KIND (!residual_valid || (residual_phase == 2'd0) || delay[0][28]);
  end
VERILOG

# copy of a module file with lines added before its endmodule
instrument() {
  awk -v extra="$2" '
    { lines[NR] = $0 } /^endmodule/ { last = NR }
    END { for (i = 1; i <= NR; i++) { if (i == last) { while ((getline line < extra) > 0) print line } print lines[i] } }' "$1"
}
instrument "$mutated" "$out/reader_masks.v" > "$out/mutant_enc_tile_reader.v"
instrument "$lane_file" "$out/lane_masks.v" > "$out/mutant_enc_pred_lane.v"
for kind in assert assume; do
  sed "s/KIND/$kind/" "$out/reader_masks.v" "$out/reader_invariant.v" > "$out/reader_extra.v"
  instrument "$reader_file" "$out/reader_extra.v" > "$out/${kind}_enc_tile_reader.v"
  sed "s/KIND/$kind/" "$out/lane_masks.v" "$out/lane_invariant.v" > "$out/lane_extra.v"
  instrument "$lane_file" "$out/lane_extra.v" > "$out/${kind}_enc_pred_lane.v"
done

# the encoder from its reset, flat, on one clock; a register without reset keeps a free start
prepare() {
  cat <<YOSYS
read_verilog -formal $out/gate_cell.v $encoder_files $1
chparam -set NUM_PREDICTORS $predictors encoder
hierarchy -top encoder
proc
chformal -lower
flatten
memory -nomap
memory_map
opt_clean
formalff -declockgate
opt_clean
select -assert-none t:\$dlatch
sim -clock clk -resetn rst_n -rstlen 2 -n 1 -w encoder
YOSYS
}
# Step 1: the invariants hold in every state that the committed encoder reaches from reset.
{ prepare "$out/assert_enc_tile_reader.v $out/assert_enc_pred_lane.v"
  echo "delete -output o:*"
  aiger_commands "$out/invariant.aig"; } > "$out/invariant.ys"
yosys -q -l "$out/invariant.log" -s "$out/invariant.ys" > /dev/null 2>&1 || fail "see $out/invariant.log"
pdr "$out/invariant.aig" "$out/invariant_pdr.log" invariant "$seconds" || exit $?

# Test_enable is test_mode and scan_en together, both held low in operation. It opens every
# clock gate, and the code buffer's top row would then take packer data of invalid cycles.
echo '  always @* assume (!test_enable);' > "$out/operation.v"
sed "s/KIND/assume/" "$out/reader_masks.v" "$out/reader_invariant.v" "$out/operation.v" > "$out/operation_extra.v"
instrument "$reader_file" "$out/operation_extra.v" > "$out/operation_enc_tile_reader.v"

# Step 2: two encoders from reset, the committed one with the invariants assumed, under the
# same inputs. Every register is compared with its namesake, except the data registers above,
# which are compared through their masks, and the encoder's own ports.
data="u_reader.pixel_count u_reader.select_x u_reader.select_y u_reader.select_pixel
  u_reader.orange_x u_reader.orange_y u_reader.orange u_reader.orange_green u_reader.orange_blue
  u_reader.green_x u_reader.green_y u_reader.green_orange u_reader.green u_reader.green_base
  u_reader.current_x u_reader.current_y u_reader.current u_reader.history*
  predictor*u_lane.predict_phase predictor*u_lane.predict_current predictor*u_lane.predict_value
  predictor*u_lane.residual_phase predictor*u_lane.residual predictor*u_lane.width_*
  predictor*u_lane.running_* predictor*u_lane.delay* predictor*u_lane.field"
for copy in golden mutant; do
  if [ $copy = golden ]; then
    files="$out/operation_enc_tile_reader.v $out/assume_enc_pred_lane.v"
  else
    files="$out/mutant_enc_tile_reader.v $out/mutant_enc_pred_lane.v"
  fi
  { prepare "$files"
    echo "select -set data $(set -f; for name in $data; do printf 'w:%s ' "$name"; done)"
    echo "select -set data @data %a"
    echo "tee -q -o $out/${copy}_data.txt select -list @data"
    echo "expose -dff w:* @data %d"
    echo "expose w:u_reader.proof_* w:predictor*u_lane.proof_*"
    echo "tee -q -o $out/${copy}_ports.txt select -count o:*"
    echo "rename encoder $copy"
    echo "write_rtlil $out/$copy.il"; } > "$out/$copy.ys"
  yosys -q -l "$out/$copy.log" -s "$out/$copy.ys" > /dev/null 2>&1 || fail "see $out/$copy.log"
  free=$(awk '/attribute .init .*x/ { getline; print $NF }' "$out/$copy.il" | tr -d '\\' | tr '\n' ' ')
  echo "step: $copy registers free at the start: ${free:-none}"
done
grep -o '[0-9]* objects' "$out/golden_ports.txt" | sed 's/^/step: outputs compared, /'

# The model starts a register without reset free. In the committed reader the count is 0
# whenever the reader is idle, and where the mutated count is free that must fail at once.
for copy in golden mutant; do
  if [ $copy = golden ]; then reader=$reader_file; else reader=$mutated; fi
  echo '  always @* assert ((state != IDLE) || (pixel_count == 7'"'"'d0));' > "$out/start_check.v"
  instrument "$reader" "$out/start_check.v" > "$out/start_${copy}_enc_tile_reader.v"
  { prepare "$lane_file $out/start_${copy}_enc_tile_reader.v"
    echo "delete -output o:*"
    aiger_commands "$out/start_$copy.aig"; } > "$out/start_$copy.ys"
  yosys -q -l "$out/start_$copy.log" -s "$out/start_$copy.ys" > /dev/null 2>&1 || fail "see $out/start_$copy.log"
  status=0
  pdr "$out/start_$copy.aig" "$out/start_${copy}_pdr.log" "start $copy" "$seconds" || status=$?
  case $copy.$status in
    golden.0) ;;
    mutant.0) [ -z "$free" ] || fail "mutated count not free at the start" ;;
    mutant.1) [ -n "$free" ] && grep -q 'asserted in frame 0' "$out/start_${copy}_pdr.log" || fail "mutated count not free at the start" ;;
    *) fail "start check of the $copy reader gave $status" ;;
  esac
done

# The pairs agree in the start state, for any start of the mutated count and any inputs.
{ echo "read_rtlil $out/golden.il"
  echo "read_rtlil $out/mutant.il"
  echo "miter -equiv -flatten -make_assert golden mutant miter"
  echo "hierarchy -top miter"
  aiger_commands "$out/start.aig"; } > "$out/start.ys"
yosys -q -l "$out/start.log" -s "$out/start.ys" > /dev/null 2>&1 || fail "see $out/start.log"
prlimit --cpu="$seconds" yosys-abc -c "read_aiger $out/start.aig; fold; strash; orpos; bmc3 -F 1" \
  > "$out/start_bmc.log" 2>&1 || true
grep -E 'No output asserted|was asserted' "$out/start_bmc.log" | sed 's/^/base: /'
grep -q 'No output asserted in 1 frames' "$out/start_bmc.log" || {
  grep -q 'was asserted' "$out/start_bmc.log" && exit 1
  exit 2
}

# With the pairs merged by name and the invariants assumed, no pair can part in one cycle, so
# none ever parts. Other names are hidden, so the data registers stay unpaired. The masks are
# left to the induction, since a mask proved alone would lose its tie to the mutated register.
{ echo "read_rtlil $out/golden.il"
  echo "read_rtlil $out/mutant.il"
  echo "rename -hide golden/w:* golden/i:* golden/o:* %u %d"
  echo "rename -hide mutant/w:* mutant/i:* mutant/o:* %u %d"
  echo "async2sync"
  echo "equiv_make golden mutant equiv"
  echo "hierarchy -top equiv"
  echo "select -set masks w:*proof_* %ci1:+\$equiv[Y]"
  echo "select -set masks @masks t:\$equiv %i"
  echo "equiv_simple t:\$equiv @masks %d"
  echo "equiv_induct -set-assumes -seq 1"
  echo "equiv_status"
  echo "equiv_status -assert"; } > "$out/step.ys"
status=0
prlimit --cpu="$seconds" yosys -q -l "$out/step.log" -s "$out/step.ys" > /dev/null 2>&1 || status=$?
equiv_summary "$out/step.log" 3
if [ $status -eq 0 ] && grep -q ' and 0 are unproven' "$out/step.log"; then
  exit 0
fi
grep -q 'Unproven \$equiv' "$out/step.log" && exit 1
grep -q 'Of those cells' "$out/step.log" || exit 2
fail "see $out/step.log"

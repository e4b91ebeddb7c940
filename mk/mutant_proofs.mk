ifndef SYNTH_RUN
include tools/tools.mk
.DEFAULT_GOAL := mutant-proofs
endif
BUILD ?= build
MUTANT_DIR ?= $(BUILD)/mutant_proofs
MUTANT_CHIP_PROOF_RUN ?= tools/mutant_proof.sh
MUTANT_UNIT_PROOF_RUN ?= scripts/mutant_unit_proof.sh
MUTANT_PROOF_SECONDS ?= 600
MUTANT_PROOFS := band_zero_lane1 take_byte_pulled

.PHONY: mutant-proofs mutant-proof-control mutant-proof-excerpt
.PRECIOUS: $(MUTANT_DIR)/%/files.txt $(MUTANT_DIR)/%/fbc_chip.v

mutant-proofs: $(foreach mutant,$(MUTANT_PROOFS),mutant-proof-$(mutant))

mutant-proof-control: mutant-proof-band_zero_low_lane1

ifndef FILE_LIST
FILE_LIST := $(MUTANT_DIR)/rtl_files.txt
$(FILE_LIST): design.json
	@mkdir -p $(@D)
	@jq -r '.files[]' design.json > $@
endif

# Surviving mutants of the sign-off draw, each an edit of one committed RTL line. The control
# stops the lane 1 band count, which the configuration ring reads out, so its proof must fail.
band_zero_lane1_FILE := rtl/dec_lane.v
band_zero_lane1_EDIT := 188s/(lane_band == 7'd0);/(LANE == 1) | (lane_band == 7'd0);/

pixel_count_no_reset_FILE := rtl/enc_tile_reader.v
pixel_count_no_reset_EDIT := 45{/^ *pixel_count <= 7'd0;/d}

band_zero_low_lane1_FILE := rtl/dec_lane.v
band_zero_low_lane1_EDIT := 188s/(lane_band == 7'd0);/(LANE != 1) \& (lane_band == 7'd0);/

# The unit proof takes the unit that holds the mutant, its parameters, an invariant of the
# committed RTL, probes that bring submodule signals into it, and the nets that the mutant changes.
# A mutant may add masks to both copies, its own time limit and a depth for a trace from reset.
# band_zero matters only while armed, and armed falls at the write that ends band 0, one cycle
# before band_done can move lane_band on.
band_zero_lane1_UNIT := dec_lane LANE=1
band_zero_lane1_INVARIANT := !armed || (lane_band == 7'd0 && !band_done && !band_finished_probe)
band_zero_lane1_PROBES := band_finished_probe=u_fetch.band_finished
band_zero_lane1_NETS := band_zero

band_zero_low_lane1_UNIT := $(band_zero_lane1_UNIT)
band_zero_low_lane1_INVARIANT := $(band_zero_lane1_INVARIANT)
band_zero_low_lane1_PROBES := $(band_zero_lane1_PROBES)
band_zero_low_lane1_NETS := $(band_zero_lane1_NETS)

# Control mutant 101 of the sign-off draw holds the select of take_byte's multiplexer on line 91 at 1.
# That condition also steers the counts, so the edit adds the same load of take_byte on line 87.
# take_byte then moves on while take is low, which parts the ports of enc_burst (the burst run
# must fail with a trace), but every reader in the encoder waits for take, so the proof is at the
# encoder's ports with take_byte compared through a mask. The control holds the select at 0.
take_byte_pulled_FILE := rtl/enc_burst.v
take_byte_pulled_EDIT := 87s/take <= pulled;/take <= pulled; if (!start) take_byte <= pull_byte;/
take_byte_pulled_UNIT := encoder NUM_PREDICTORS=2
take_byte_pulled_INVARIANT := !stream_start || !pulled_probe
take_byte_pulled_PROBES := pulled_probe=u_burst.pulled
take_byte_pulled_NETS := take_byte u_burst.take_byte predictor[0].u_lane.take_byte \
  predictor[1].u_lane.take_byte predictor[0].u_lane.byte_out predictor[1].u_lane.byte_out \
  lane_byte lane_bytes take_data u_burst.take_data
take_byte_pulled_MASKS := (* keep *) wire [3:0] take_byte_taken = take ? take_byte : 4'd0;
take_byte_pulled_SECONDS := 1800

take_byte_pulled_low_FILE := rtl/enc_burst.v
take_byte_pulled_low_EDIT := 94s/take_byte <= pull_byte;/take_byte <= take_byte;/
take_byte_pulled_low_UNIT := $(take_byte_pulled_UNIT)
take_byte_pulled_low_INVARIANT := $(take_byte_pulled_INVARIANT)
take_byte_pulled_low_PROBES := $(take_byte_pulled_PROBES)
take_byte_pulled_low_NETS := $(take_byte_pulled_NETS)
take_byte_pulled_low_MASKS := $(take_byte_pulled_MASKS)
take_byte_pulled_low_SECONDS := $(take_byte_pulled_SECONDS)

# the burst run needs no invariant and takes the parity of the two counts
take_byte_pulled_burst_FILE := $(take_byte_pulled_FILE)
take_byte_pulled_burst_EDIT := $(take_byte_pulled_EDIT)
take_byte_pulled_burst_UNIT := enc_burst
take_byte_pulled_burst_INVARIANT := pull_left[0] == pull_byte[0]
take_byte_pulled_burst_TRACE := 8

# the mutated copy of the RTL, which must differ from the committed file in one line
$(MUTANT_DIR)/%/files.txt: $(FILE_LIST) mk/mutant_proofs.mk $(wildcard rtl/*.v)
	@test -n "$($*_FILE)" || { echo "no mutant named $*"; exit 1; }
	@rm -rf $(MUTANT_DIR)/$*/rtl && mkdir -p $(MUTANT_DIR)/$*/rtl
	@for file in $$(cat $(FILE_LIST)); do \
	  cp $$file $(MUTANT_DIR)/$*/rtl/ && echo $(MUTANT_DIR)/$*/rtl/$$(basename $$file); \
	done > $@.new
	@sed -e "$($*_EDIT)" $($*_FILE) > $(MUTANT_DIR)/$*/rtl/$(notdir $($*_FILE))
	@diff $($*_FILE) $(MUTANT_DIR)/$*/rtl/$(notdir $($*_FILE)) | sed -n 's/^[<>]/  &/p' > $(MUTANT_DIR)/$*/edit.txt; \
	changed=$$(wc -l < $(MUTANT_DIR)/$*/edit.txt); \
	case $$changed in \
	  1|2) cat $(MUTANT_DIR)/$*/edit.txt ;; \
	  *) echo "mutant $* changed $$changed lines of $($*_FILE)"; exit 1 ;; \
	esac
	@mv $@.new $@

# at the outputs of the unit, which holds every path from the mutant to the pins
mutant-proof-%: $(MUTANT_DIR)/%/files.txt
	@test -n "$($*_UNIT)" || { echo "no unit for mutant $*"; exit 1; }
	@status=0; start=$$(date +%s); \
	$(MUTANT_UNIT_PROOF_RUN) $(firstword $($*_UNIT)) "$(wordlist 2,9,$($*_UNIT))" $(FILE_LIST) \
	  $(MUTANT_DIR)/$*/rtl/$(notdir $($*_FILE)) "$($*_INVARIANT)" $(MUTANT_DIR)/$*/unit \
	  "$($*_PROBES)" "$($*_NETS)" $(or $($*_SECONDS),$(MUTANT_PROOF_SECONDS)) "$($*_MASKS)" $(or $($*_TRACE),0) \
	  > $(MUTANT_DIR)/$*/unit.log 2>&1 || status=$$?; \
	sed 's/^/  /' $(MUTANT_DIR)/$*/unit.log; \
	echo "mutant $*: unit proof exit $$status, $$(( $$(date +%s) - start )) s"; \
	echo $$status > $(MUTANT_DIR)/$*/unit.status; \
	exit $$status

# the whole chip: synthesis of the mutated copy, then the equivalence check against the
# committed RTL; only exit code 0 is a proof
$(MUTANT_DIR)/%/fbc_chip.v: $(MUTANT_DIR)/%/files.txt tools/synth.tcl constraints/func.sdc
	$(SYNTH_RUN) $(MUTANT_DIR)/$* $< $(THREADS) > $(MUTANT_DIR)/$*/synth.log 2>&1 || \
	  (tail -20 $(MUTANT_DIR)/$*/synth.log; exit 1)

mutant-chip-proof-%: $(MUTANT_DIR)/%/fbc_chip.v
	@status=0; \
	$(MUTANT_CHIP_PROOF_RUN) $< $(FILE_LIST) $(MUTANT_DIR)/$* $(MUTANT_DIR)/$*/proof $(THREADS) \
	  > $(MUTANT_DIR)/$*/proof.log 2>&1 || status=$$?; \
	sed 's/^/  /' $(MUTANT_DIR)/$*/proof/verdict.txt 2>/dev/null | cut -c1-200; \
	echo "mutant $*: chip proof exit $$status"; \
	echo $$status > $(MUTANT_DIR)/$*/proof.status; \
	exit $$status

# what the last proofs printed, for the excerpt kept beside the tools
mutant-proof-excerpt:
	@for mutant in band_zero_lane1 band_zero_low_lane1 take_byte_pulled take_byte_pulled_low take_byte_pulled_burst \
	  pixel_count_no_reset; do \
	  echo "mutant $$mutant"; \
	  cat $(MUTANT_DIR)/$$mutant/edit.txt; \
	  if [ -f $(MUTANT_DIR)/$$mutant/proof.status ]; then \
	    echo "chip proof, exit $$(cat $(MUTANT_DIR)/$$mutant/proof.status)"; \
	    sed 's/^/  /' $(MUTANT_DIR)/$$mutant/proof/verdict.txt; \
	  fi; \
	  if [ -f $(MUTANT_DIR)/$$mutant/unit.status ]; then \
	    echo "unit proof, exit $$(cat $(MUTANT_DIR)/$$mutant/unit.status)"; \
	    sed 's/^/  /' $(MUTANT_DIR)/$$mutant/unit.log; \
	  fi; \
	done

# The tile reader's count mutant is proved at the encoder's ports, with two predictor lanes as
# in the chip. Its control is mutant 110 of the sign-off control draw (the raw head is never
# marked valid), which the bench catches, so its proof must fail.
MUTANT_TILE_PROOF_RUN ?= scripts/mutant_tile_proof.sh
MUTANT_TILE_PREDICTORS ?= 2
MUTANT_TILE_PROOF_SECONDS ?= 3600

pixel_count_control_FILE := rtl/enc_tile_reader.v
pixel_count_control_EDIT := 133s/head_valid <= 1'b1;/head_valid <= 1'b0;/

# a second control, on pixel data only: LOAD starts the count at 1
pixel_count_load_one_FILE := rtl/enc_tile_reader.v
pixel_count_load_one_EDIT := 55s/pixel_count <= 7'd0;/pixel_count <= 7'd1;/

.PHONY: mutant-tile-proof mutant-tile-proof-control

mutant-tile-proof: mutant-tile-proof-pixel_count_no_reset

mutant-tile-proof-control: mutant-tile-proof-pixel_count_control

mutant-tile-proof-%: $(MUTANT_DIR)/%/files.txt
	@status=0; \
	$(MUTANT_TILE_PROOF_RUN) $(FILE_LIST) $(MUTANT_DIR)/$*/rtl/enc_tile_reader.v $(BUILD)/tile_proof/$* \
	  $(MUTANT_TILE_PREDICTORS) $(MUTANT_TILE_PROOF_SECONDS) > $(MUTANT_DIR)/$*/tile.log 2>&1 || status=$$?; \
	sed 's/^/  /' $(MUTANT_DIR)/$*/tile.log; \
	echo "mutant $*: tile proof exit $$status"; \
	echo $$status > $(MUTANT_DIR)/$*/tile.status; \
	exit $$status

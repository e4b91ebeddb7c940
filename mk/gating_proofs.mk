BUILD ?= build
GATING_DIR ?= $(BUILD)/gating_proofs
GATING_PROOF_RUN ?= scripts/gating_proof.sh
GATING_RELEASE ?= f5cd038
GATING_PROOF_SECONDS ?= 600
GATING_TRACE_DEPTH ?= 24
GATING_UNITS := dec_fifo dec_pixel dec_output ltab scanout host_band_writer

.PHONY: gating-proofs gating-proof-control

gating-proofs: $(foreach unit,$(GATING_UNITS),gating-proof-$(unit))

ifndef FILE_LIST
FILE_LIST := $(GATING_DIR)/rtl_files.txt
$(FILE_LIST): design.json
	@mkdir -p $(@D)
	@jq -r '.files[]' design.json > $@
endif

# The FIFO words were a memory in the release and are registers of their own slots now.
dec_fifo_GATING_PAIRS := $(foreach entry,$(shell seq 0 31),\
  even_bank[$(entry)]=slot[$(entry)].even_word odd_bank[$(entry)]=slot[$(entry)].odd_word)

# Each step of a proof has its own limit of GATING_PROOF_SECONDS processor seconds, and a step
# that reaches it leaves the proof without an answer, so the target fails.
define gating_proof
	@mkdir -p $(GATING_DIR)
	@start=$$(date +%s); status=0; \
	$(GATING_PROOF_RUN) $(1) $(2) $(FILE_LIST) $(GATING_DIR)/$(3) "$($(1)_GATING_PAIRS)" \
	  $(GATING_PROOF_SECONDS) $(GATING_RELEASE) $(GATING_TRACE_DEPTH) > $(GATING_DIR)/$(3).log 2>&1 || status=$$?; \
	sed 's/^/  /' $(GATING_DIR)/$(3).log; \
	echo "gating proof $(3): exit $$status, $$(( $$(date +%s) - start )) s" | tee $(GATING_DIR)/$(3).status
endef

gating-proof-%: $(FILE_LIST)
	$(call gating_proof,$*,rtl/$*.v,$*)
	@grep -q ': exit 0,' $(GATING_DIR)/$*.status

# The control loads the output word during a flush as well. The word is a port, so the proof
# must end in a trace from reset, never in a crash or a time-out.
GATING_CONTROL_UNIT := dec_output
GATING_CONTROL_EDIT := s/\.enable      (word_ready & ~flush),/.enable      (word_ready),/

gating-proof-control: $(FILE_LIST)
	@mkdir -p $(GATING_DIR)/control_rtl
	@sed -e '$(GATING_CONTROL_EDIT)' rtl/$(GATING_CONTROL_UNIT).v > $(GATING_DIR)/control_rtl/$(GATING_CONTROL_UNIT).v
	@diff rtl/$(GATING_CONTROL_UNIT).v $(GATING_DIR)/control_rtl/$(GATING_CONTROL_UNIT).v | sed -n 's/^[<>]/  &/p' \
	  > $(GATING_DIR)/control_edit.txt; \
	cat $(GATING_DIR)/control_edit.txt; \
	test $$(wc -l < $(GATING_DIR)/control_edit.txt) -eq 2 || { echo "control edit changed no single line"; exit 1; }
	$(call gating_proof,$(GATING_CONTROL_UNIT),$(GATING_DIR)/control_rtl/$(GATING_CONTROL_UNIT).v,control)
	@grep -q ': exit 1,' $(GATING_DIR)/control.status && grep -q '^counterexample: cycle' $(GATING_DIR)/control.log

LONG := $(BUILD)/long_tests
LONG_TESTS := late_lane late_frame bist_blanking completion_sweep
LONG_SEED ?= 1
LONG_JOBS ?= 4
LONG_TIMEOUT ?= 1200
LONG_BENCH := tb/hyperram.sv tb/qspi_host.sv tb/ring_host.sv tb/panel_monitor.sv tb/fbc_codec.sv tb/fbc_bands.sv \
  tb/fbc_long_tb.sv

.PHONY: long-tests long-tests-faults $(LONG_TESTS:%=long_%) $(LONG_TESTS:%=long_fault_%)

# Every test runs, side by side on one thread each, and the target fails if one fails or ends
# without its result line.
long-tests:
	@mkdir -p $(LONG)
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k -j$(LONG_JOBS) --output-sync=target \
	  $(LONG_TESTS:%=long_%) SIM_THREADS=1; \
	status=$$?; \
	for test in $(LONG_TESTS); do \
	  cat $(LONG)/$$test.result 2> /dev/null || echo "$$test FAIL: no result"; \
	done > $(LONG)/summary.txt; \
	grep -q -v ' PASS' $(LONG)/summary.txt && status=1; \
	[ $$status -eq 0 ] && echo "long tests: all passed" || echo "long tests: FAIL"; \
	exit $$status

# Run one test into its own log and print its result line with the run time.
# $(1) run name, $(2) test, $(3) RTL files
define long_run
	@mkdir -p $(LONG)
	@rm -f $(LONG)/$(1).result
	@printf '%s\n' $(RTL_MODELS) $(3) $(LONG_BENCH) > $(LONG)/$(1).f
	@start=$$(date +%s); \
	timeout $(LONG_TIMEOUT) $(SIM_RUN) $(SIM_OPTIONS) -DFUNCTIONAL -f $(LONG)/$(1).f --top fbc_long_tb \
	  +test=$(2) +seed=$(LONG_SEED) > $(LONG)/$(1).log 2>&1; \
	status=$$?; \
	line=$$(grep -E '^$(2) (PASS|FAIL)' $(LONG)/$(1).log | tail -1); \
	if [ -z "$$line" ]; then \
	  tail -20 $(LONG)/$(1).log; \
	  line="$(2) FAIL: no result (exit $$status), see $(LONG)/$(1).log"; \
	  status=1; \
	fi; \
	echo "$$line ($$(( $$(date +%s) - start )) s)" | tee $(LONG)/$(1).result; \
	case "$$line" in *" PASS"*) exit $$status ;; *) exit 1 ;; esac
endef

$(LONG_TESTS:%=long_%): long_%:
	$(call long_run,$*,$*,$(RTL_FILES))

# Each test once more on a copy of the RTL with the fault that its case was written for. An edit
# that changes nothing stops the run, and the target passes only if every run ends with the
# bench's own FAIL line.
LONG_FAULTS := $(LONG)/faults

# late_lane: the input buffer takes the bytes of a burst acknowledged in the frame_go cycle as
# data of the new frame
FAULT_late_lane := dec_fifo.v
SED_late_lane := \
  -e '/else if (flush) begin/,/end else begin/ s/pending <= 8.d0;/pending <= (burst_live | burst_dead) ? accepted : 8'"'"'d0;/' \
  -e 's/discard <= discard_after + pending_after + ((burst_live | burst_dead) ? accepted : 8.d0);/discard <= discard_after + pending_after;/'

# late_frame: frame_go three cycles after the swap
FAULT_late_frame := frame_ctrl.v
SED_late_frame := -e 's/^  reg        swap_delayed;/&\n  reg        swap_late;/' \
  -e 's/^      swap_delayed <= 1.b0;/&\n      swap_late    <= 1'"'"'b0;/' \
  -e 's/^      frame_go     <= swap_delayed;/      swap_late    <= swap_delayed;\n      frame_go     <= swap_late;/'

# bist_blanking: the length table applies a swap while the core is quiesced
FAULT_bist_blanking := ltab.v
SED_bist_blanking := -e 's/^  wire swap_now = swap & ~quiesce;/  wire swap_now = swap;/'

# completion_sweep: channel writes are not held while the writes drain before the swap
FAULT_completion_sweep := frame_ctrl.v
SED_completion_sweep := -e 's/hold_writes <= draining | swap/hold_writes <= swap/'

long-tests-faults:
	@mkdir -p $(LONG_FAULTS)
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k -j$(LONG_JOBS) --output-sync=target \
	  $(LONG_TESTS:%=long_fault_%) SIM_THREADS=1; \
	status=$$?; \
	[ $$status -eq 0 ] && echo "long test faults: all caught" || echo "long test faults: FAIL"; \
	exit $$status

$(LONG_TESTS:%=long_fault_%): long_fault_%:
	@mkdir -p $(LONG_FAULTS)/$*
	@sed $(SED_$*) rtl/$(FAULT_$*) > $(LONG_FAULTS)/$*/$(FAULT_$*)
	@if cmp -s rtl/$(FAULT_$*) $(LONG_FAULTS)/$*/$(FAULT_$*); then \
	  echo "fault $*: rtl/$(FAULT_$*) not changed by its edit"; exit 1; \
	fi
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory long_fault_run_$* \
	  FAULT_FILES="$(patsubst rtl/$(FAULT_$*),$(LONG_FAULTS)/$*/$(FAULT_$*),$(RTL_FILES))" || true
	@grep -E '^$* FAIL: [0-9]+ errors' $(LONG)/fault_$*.result > /dev/null \
	  || { echo "fault $*: NOT CAUGHT"; exit 1; }
	@echo "fault $*: caught, first error:"; grep -m1 'ERROR' $(LONG)/fault_$*.log | sed 's/^/  /'

long_fault_run_%:
	$(call long_run,fault_$*,$*,$(FAULT_FILES))

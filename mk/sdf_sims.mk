SDFSIM := $(BUILD)/sdfsim
NETLIST ?= $(LAYOUT)/final.v
SPEF_DIR ?= $(or $(SIGNOFF_FULL),$(BUILD)/signoff/fbc_chip.full)/parasitics
SDF_CORNERS := slow_1p08V_125C fast_1p32V_m40C
# seconds a run may take
SDF_TIME_LIMIT ?= 3600

include tools/sdf_sim.mk

# the slow corner runs on its late delays and the fast corner on its early ones
delays_slow_1p08V_125C := max
delays_fast_1p32V_m40C := min

# Violations in the first 20 ns are not counted. The netlist settles from unknown values then,
# under reset or before the first shift edge, and a settling input can meet an inverted clock.
SETTLE_NS := 20

SDF_FILES := $(addprefix sdf_file_,$(SDF_CORNERS))
SDF_RUNS := $(foreach corner,$(SDF_CORNERS),sdf_bist_$(corner) sdf_scan_$(corner))

.PHONY: sdf-sims sdf-files sdf-runs $(SDF_FILES) $(SDF_RUNS)

# The kit's flip-flop models check D, SCD and SCE against CLK also while RESET_B holds the
# flip-flop in reset and no value is taken, so a reset that moves a flip-flop's input near its
# clock edge reports a violation. The runs read a copy whose data checks hold only out of reset.
KIT_CELL_MODEL = $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SDF_MODELS = $(subst $(KIT_CELL_MODEL),$(SDFSIM)/sg13g2_stdcell.v,$(NETLIST_MODELS))

# The SDF files and chain lengths are written from the netlist first, then the four runs go side
# by side on one thread each. The netlist is read as it stands and never made.
sdf-sims:
	@$(MAKE) --no-print-directory sdf-files
	@$(MAKE) --no-print-directory sdf-runs

sdf-files:
	@mkdir -p $(SDFSIM)
	@rm -f $(SDFSIM)/chains.f
	@test -s $(NETLIST) || { echo "sdf-sims: FAIL, no netlist $(NETLIST)"; exit 1; }
	@tclsh scripts/scan_chains.tcl $(NETLIST) $(SDFSIM)/chains.f > $(SDFSIM)/scan_chains.log; \
	status=$$?; tail -1 $(SDFSIM)/scan_chains.log; \
	[ $$status -eq 0 ] || { grep '^FAIL' $(SDFSIM)/scan_chains.log; exit 1; }
	@awk '/^module / { reset = 0 } /delayed_RESET_B/ { reset = 1 } \
	  reset && /\$$setuphold \(posedge CLK, / { sub(/posedge CLK,/, "posedge CLK \\&\\&\\& delayed_RESET_B,"); conditioned++ } \
	  { print } END { exit conditioned == 0 }' $(KIT_CELL_MODEL) > $(SDFSIM)/sg13g2_stdcell.v || \
	  { echo "sdf-sims: FAIL, no check conditioned in $(KIT_CELL_MODEL)"; exit 1; }
	@$(MAKE) --no-print-directory -k -j2 --output-sync=target $(SDF_FILES)

$(SDF_FILES): THREADS = 2
$(SDF_FILES): sdf_file_%:
	@rm -f $(SDFSIM)/$*.sdf
	@CORNER=$* NETLIST=$(NETLIST) SPEF=$(SPEF_DIR)/$*.spef SDF=$(SDFSIM)/$*.sdf \
	  $(PNR_RUN) scripts/write_sdf.tcl > $(SDFSIM)/write_sdf_$*.log 2>&1; \
	status=$$?; grep '^write_sdf' $(SDFSIM)/write_sdf_$*.log | grep -v ' wrote '; \
	if [ $$status -ne 0 ] || [ ! -s $(SDFSIM)/$*.sdf ]; then \
	  grep -q '^write_sdf' $(SDFSIM)/write_sdf_$*.log || tail -5 $(SDFSIM)/write_sdf_$*.log; echo "write_sdf $*: FAIL, see $(SDFSIM)/write_sdf_$*.log"; exit 1; \
	fi

sdf-runs:
	@$(MAKE) --no-print-directory -k -j4 --output-sync=target $(SDF_RUNS)

# Run one annotated simulation and print the testbench's result line with the annotation, the
# timing checks and the run time. The run fails on a failed testbench, a missing result line, an
# incomplete annotation or any violation after the settling time.
# $(1) run name, $(2) corner, $(3) result name, $(4) files, $(5) top and arguments
define sdf_simulate
	@printf '%s\n' $(4) > $(SDFSIM)/$(1).f
	@test -s $(SDFSIM)/$(2).sdf || { echo "sdf_sim $(1) FAIL: no SDF $(SDFSIM)/$(2).sdf"; exit 1; }
	@start=$$(date +%s); \
	LOG=$(SDFSIM)/$(1).log REPORT=$(SDFSIM)/$(1)_violations.tsv DELAYS=$(delays_$(2)) SCOPE=$(firstword $(5)).dut \
	  SDF=$(SDFSIM)/$(2).sdf SETTLE_NS=$(SETTLE_NS) TIME_LIMIT=$(SDF_TIME_LIMIT) SIM_THREADS=1 \
	  $(SDF_SIM_RUN) $(SDFSIM)/$(1).f $(5) > $(SDFSIM)/$(1).summary 2>&1; \
	status=$$?; \
	line=$$(grep -E '^$(3) (PASS|FAIL)' $(SDFSIM)/$(1).log | tail -1); \
	checks=$$(grep '^timing checks:' $(SDFSIM)/$(1).summary); \
	if [ -z "$$line" ]; then tail -20 $(SDFSIM)/$(1).log; line="$(3) FAIL: no result"; status=1; fi; \
	case "$$line" in *" PASS"*) ;; *) status=1 ;; esac; \
	case "$$checks" in "timing checks: 0 violations"*) ;; *) status=1 ;; esac; \
	[ $$status -eq 0 ] && verdict=PASS || verdict=FAIL; \
	echo "sdf_sim $(1) $$verdict: $$line"; \
	sed 's/^/  /' $(SDFSIM)/$(1).summary; \
	echo "  $$(( $$(date +%s) - start )) s, log $(SDFSIM)/$(1).log"; \
	[ $$verdict = PASS ]
endef

# the macro models keep their specify blocks only without FUNCTIONAL, which is therefore not set
SDF_BIST_FILES = $(SDF_MODELS) $(NETLIST) tb/ring_host.sv tb/netlist/bist_netlist_tb.sv
SDF_SCAN_FILES = $(SDF_MODELS) $(NETLIST) tb/netlist/scan_shift_tb.sv

$(filter sdf_bist_%,$(SDF_RUNS)): sdf_bist_%:
	$(call sdf_simulate,bist_$*,$*,bist_netlist_sim,$(SDF_BIST_FILES),bist_netlist_tb -DNETLIST)

$(filter sdf_scan_%,$(SDF_RUNS)): sdf_scan_%:
	$(call sdf_simulate,scan_$*,$*,scan_shift_sim,$(SDF_SCAN_FILES),scan_shift_tb -f $(SDFSIM)/chains.f +seed=$(SIM_SEED))

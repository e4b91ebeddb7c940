CHECKS := $(BUILD)/checks
PYTHON ?= $(or $(PYTHON_EXE),python3)
TECH_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
STDCELL_LIBS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
CHECK_DATABASE ?= $(LAYOUT)/final.odb
CHECK_GDS ?= $(LAYOUT)/fbc_chip.gds
CHECK_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
SDC_DIR ?= constraints

# the full sign-off run if it has the supply currents, else a power and IR run of its own
SIGNOFF_FULL ?= $(BUILD)/signoff/fbc_chip.full
IR_RUN ?= $(firstword $(foreach run,$(SIGNOFF_FULL) $(CHECKS)/signoff_ir,$(if $(wildcard $(run)/ir/VDD.current.csv),$(if $(wildcard $(run)/report.json),$(run)))) $(SIGNOFF_FULL))
SPEF_DIR ?= $(SIGNOFF_FULL)/parasitics

OWN_CHECKS := em_supply ir_peak tm2_spacing clock_trunk_width insertion_delay port_skew utilization floorplan_routed clock_slew

.PHONY: own-checks signoff-ir $(OWN_CHECKS)

# every check runs, and the list fails if one fails or cannot run
own-checks:
	@mkdir -p $(CHECKS)
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -s $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks: none failed"

signoff-ir:
	$(SIGNOFF_RUN) signoff/fbc_chip.toml --only power,ir --out $(CHECKS)/signoff_ir

# The checks read the layout as it stands and never name it as a prerequisite, so that they do
# not start the flow. A missing input fails the check.

# supply electromigration and static IR at 1.25 times peak power
em_supply:
	@mkdir -p $(CHECKS)
	@DEF=$(IR_RUN)/layout/final.def OUT=$(CHECKS)/supply_shapes.tsv $(PNR_RUN) scripts/supply_shapes.tcl \
	  > $(CHECKS)/supply_shapes.log 2>&1 || { echo "em_supply: FAIL, cannot read $(IR_RUN)/layout/final.def"; exit 1; }
	@$(PYTHON) scripts/check_em_supply.py --run $(IR_RUN) --shapes $(CHECKS)/supply_shapes.tsv --lef $(TECH_LEF) \
	  --report $(CHECKS)/em_supply.txt > $(CHECKS)/em_supply.log; status=$$?; tail -1 $(CHECKS)/em_supply.log; exit $$status

ir_peak:
	@mkdir -p $(CHECKS)
	@$(PYTHON) scripts/check_ir_peak.py --run $(IR_RUN) --liberty-dir $(STDCELL_LIBS) --report $(CHECKS)/ir_peak.txt

# TopMetal2 wide-line spacing on the GDS
tm2_spacing:
	@mkdir -p $(CHECKS)
	@$(PYTHON) scripts/check_tm2_spacing.py --gds $(CHECK_GDS) --report $(CHECKS)/tm2_spacing.txt

# layout figures
clock_trunk_width utilization:
	@mkdir -p $(CHECKS)
	@DATABASE=$(CHECK_DATABASE) REPORT=$(CHECKS)/$@.txt $(PNR_RUN) \
	  scripts/check_$@.tcl > $(CHECKS)/$@.log 2>&1; status=$$?; \
	  grep "^$@:" $(CHECKS)/$@.log || { tail -3 $(CHECKS)/$@.log; echo "$@: FAIL, cannot run"; status=1; }; \
	  exit $$status

# the floorplan targets on the routed database, where the utilization band is 0.5 points
floorplan_routed:
	@mkdir -p $(CHECKS)
	@DATABASE=$(CHECK_DATABASE) STAGE=routed $(PNR_RUN) scripts/check_floorplan.tcl > $(CHECKS)/$@.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|utilization|die|floorplan check)' $(CHECKS)/$@.log || { tail -3 $(CHECKS)/$@.log; echo "$@: FAIL, cannot run"; status=1; }; \
	  exit $$status

# clock timing at each corner, one session per corner
insertion_delay port_skew:
	@mkdir -p $(CHECKS)
	@status=0; for corner in $(CHECK_CORNERS); do \
	  DATABASE=$(CHECK_DATABASE) CORNER=$$corner MODE=func SDC_DIR=$(SDC_DIR) SPEF_DIR=$(SPEF_DIR) EXTRACT_DIR=$(CHECKS)/parasitics \
	    REPORT=$(CHECKS)/$@_$$corner.txt $(PNR_RUN) scripts/check_$@.tcl > $(CHECKS)/$@_$$corner.log 2>&1 || status=1; \
	  grep "^$@ $$corner:" $(CHECKS)/$@_$$corner.log || { tail -3 $(CHECKS)/$@_$$corner.log; echo "$@ $$corner: FAIL, cannot run"; status=1; }; \
	done; \
	echo "$@: $$([ $$status -eq 0 ] && echo "pass at every one of" || echo "FAIL at one or more of") $(words $(CHECK_CORNERS)) corners"; exit $$status

# clock-tree slew, at each corner and mode if the constraints limit it
clock_slew:
	@mkdir -p $(CHECKS)
	@status=0; for corner in $(CHECK_CORNERS); do for mode in $(MODES); do \
	  log=$(CHECKS)/clock_slew_$${corner}_$$mode.log; \
	  MODES="$(MODES)" DATABASE=$(CHECK_DATABASE) CORNER=$$corner MODE=$$mode SDC_DIR=$(SDC_DIR) SPEF_DIR=$(SPEF_DIR) EXTRACT_DIR=$(CHECKS)/parasitics \
	    REPORT=$(CHECKS)/clock_slew_$${corner}_$$mode.txt $(PNR_RUN) scripts/check_clock_slew.tcl > $$log 2>&1 || status=1; \
	  grep "^clock_slew" $$log || { tail -3 $$log; echo "clock_slew $$corner $$mode: FAIL, cannot run"; status=1; }; \
	  if grep -q "^clock_slew: N/A" $$log; then exit $$status; fi; \
	done; done; \
	echo "clock_slew: $$([ $$status -eq 0 ] && echo "pass at every one of" || echo "FAIL at one or more of") $(words $(CHECK_CORNERS)) corners and $(words $(MODES)) modes"; exit $$status

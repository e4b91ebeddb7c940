CHECKS := $(BUILD)/checks
PYTHON ?= $(or $(PYTHON_EXE),python3)
TECH_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
STDCELL_LIBS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
CHECK_DATABASE ?= $(LAYOUT)/final.odb
CHECK_GDS ?= $(LAYOUT)/fbc_chip.gds
CHECK_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
SDC_DIR ?= constraints

# the sign-off run named by SIGNOFF_OUT if it has the supply currents, else a power and IR run
# of its own
SIGNOFF_OUT ?= $(BUILD)/signoff/fbc_chip.full
SIGNOFF_FULL ?= $(SIGNOFF_OUT)
IR_RUN ?= $(firstword $(foreach run,$(SIGNOFF_FULL) $(CHECKS)/signoff_ir,$(if $(wildcard $(run)/ir/VDD.current.csv),$(if $(wildcard $(run)/report.json),$(run)))) $(SIGNOFF_FULL))
SPEF_DIR ?= $(SIGNOFF_FULL)/parasitics

# the same window at the fast corner, where the supply current is the higher
FAST_POWER_RUN ?= $(CHECKS)/signoff_ir_fast


OWN_CHECKS := em_supply ir_peak em_supply_fast ir_peak_fast tm2_spacing clock_trunk_width insertion_delay port_skew utilization floorplan_routed clock_slew soft_reset_timing

.PHONY: own-checks signoff-ir signoff-ir-fast $(OWN_CHECKS)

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

signoff-ir-fast:
	$(SIGNOFF_RUN) signoff/fbc_chip_power_fast.toml --only power,ir --out $(FAST_POWER_RUN)

# EM and IR on the fast corner's run, reported apart
em_supply_fast ir_peak_fast:
	@$(MAKE) --no-print-directory -s $(subst _fast,,$@) IR_RUN=$(FAST_POWER_RUN) CHECKS=$(CHECKS)/fast

# The checks read the layout as it stands and never name it as a prerequisite, so that they do
# not start the flow. A missing input fails the check.

# supply electromigration and static IR at 1.25 times peak power, with a picture of the rings and straps
em_supply:
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/em_segments.tsv $(CHECKS)/em_ratio.png
	@DEF=$(IR_RUN)/layout/final.def OUT=$(CHECKS)/supply_shapes.tsv $(PNR_RUN) scripts/supply_shapes.tcl \
	  > $(CHECKS)/supply_shapes.log 2>&1 || { tail -1 $(CHECKS)/supply_shapes.log; \
	  echo "em_supply: FAIL, cannot read the supply shapes of $(IR_RUN)/layout/final.def"; exit 1; }
	@$(PYTHON) scripts/check_em_supply.py --run $(IR_RUN) --shapes $(CHECKS)/supply_shapes.tsv --lef $(TECH_LEF) \
	  --report $(CHECKS)/em_supply.txt --segments $(CHECKS)/em_segments.tsv > $(CHECKS)/em_supply.log; status=$$?; \
	  if [ -f $(CHECKS)/em_segments.tsv ]; then \
	    $(PYTHON) scripts/em_picture.py --segments $(CHECKS)/em_segments.tsv --png $(CHECKS)/em_ratio.png \
	      > $(CHECKS)/em_picture.log 2>&1 || { tail -1 $(CHECKS)/em_picture.log; status=1; }; \
	  fi; \
	  tail -1 $(CHECKS)/em_supply.log; exit $$status

# The EM check must fail on the same currents once TopMetal1's limit is cut to what a ring of
# 0.4 um would carry, must refuse the currents against a layout whose rings were narrowed after
# the solver ran, and must not run without the VSS currents.
EM_BAD := $(CHECKS)/em_bad
.PHONY: em_supply_bad
em_supply_bad:
	@rm -rf $(EM_BAD) && mkdir -p $(EM_BAD)/run/ir $(EM_BAD)/run/layout $(EM_BAD)/short/ir
	@for file in report.json ir/VDD.current.csv ir/VSS.current.csv; do \
	  ln -s $(abspath $(IR_RUN))/$$file $(EM_BAD)/run/$$file; done
	@ln -s $(abspath $(IR_RUN))/report.json $(EM_BAD)/short/report.json
	@ln -s $(abspath $(IR_RUN))/ir/VDD.current.csv $(EM_BAD)/short/ir/VDD.current.csv
	@DEF=$(IR_RUN)/layout/final.def OUT=$(EM_BAD)/supply_shapes.tsv $(PNR_RUN) scripts/supply_shapes.tcl \
	  > $(EM_BAD)/supply_shapes.log 2>&1 || { echo "em_supply_bad: FAIL, cannot read the layout"; exit 1; }
	@sed -f tests/cases/em_low_limit.sed $(TECH_LEF) > $(EM_BAD)/low_limit.lef
	@grep -q "DCCURRENTDENSITY AVERAGE 0.6 ;" $(EM_BAD)/low_limit.lef || { echo "em_supply_bad: FAIL, no limit was cut"; exit 1; }
	@$(PYTHON) scripts/check_em_supply.py --run $(EM_BAD)/run --shapes $(EM_BAD)/supply_shapes.tsv --lef $(EM_BAD)/low_limit.lef \
	  --report $(EM_BAD)/low_limit.txt > $(EM_BAD)/low_limit.log; status=$$?; tail -1 $(EM_BAD)/low_limit.log; \
	  if [ $$status -eq 1 ] && grep -Eq "^em_supply: FAIL, worst .* [1-9][0-9]* of [0-9]+ items over$$" $(EM_BAD)/low_limit.log \
	    && grep -Eq "^(VDD|VSS)  TopMetal1 .* [1-9][0-9]*\.[0-9]+$$" $(EM_BAD)/low_limit.txt; then \
	    echo "em_supply_bad: TopMetal1 is over the cut limit, as it must be"; \
	  else echo "em_supply_bad: FAIL, the check passed TopMetal1 at a 25 times lower limit"; exit 1; fi
	@sed -f tests/cases/em_narrow_ring.sed $(IR_RUN)/layout/final.def > $(EM_BAD)/run/layout/final.def
	@grep -q "TopMetal1 400 + SHAPE RING" $(EM_BAD)/run/layout/final.def && grep -q "TopMetal2 400 + SHAPE RING" $(EM_BAD)/run/layout/final.def \
	  || { echo "em_supply_bad: FAIL, no ring was narrowed"; exit 1; }
	@DEF=$(EM_BAD)/run/layout/final.def OUT=$(EM_BAD)/narrow_shapes.tsv $(PNR_RUN) scripts/supply_shapes.tcl \
	  > $(EM_BAD)/narrow_shapes.log 2>&1 || { echo "em_supply_bad: FAIL, cannot read the narrowed layout"; exit 1; }
	@$(PYTHON) scripts/check_em_supply.py --run $(EM_BAD)/run --shapes $(EM_BAD)/narrow_shapes.tsv --lef $(TECH_LEF) \
	  --report $(EM_BAD)/narrow.txt > $(EM_BAD)/narrow.log; status=$$?; tail -1 $(EM_BAD)/narrow.log; \
	  if [ $$status -eq 1 ] && grep -Eq "^em_supply: FAIL, cannot run: .*: no TopMetal[12] shape of (VDD|VSS) holds the segment" $(EM_BAD)/narrow.log; then \
	    echo "em_supply_bad: the currents do not fit the narrowed rings, and the check refuses them"; \
	  elif [ $$status -eq 1 ] && grep -Eq "^em_supply: FAIL, worst .* [1-9][0-9]* of [0-9]+ items over$$" $(EM_BAD)/narrow.log \
	    && grep -Eq "^(VDD|VSS)  TopMetal[12] +0.4 um .* [1-9][0-9]*\.[0-9]+$$" $(EM_BAD)/narrow.txt; then \
	    echo "em_supply_bad: the narrowed rings are over their limit"; \
	  else echo "em_supply_bad: FAIL, the check passed rings narrowed to 0.4 um"; exit 1; fi
	@$(PYTHON) scripts/check_em_supply.py --run $(EM_BAD)/short --shapes $(EM_BAD)/supply_shapes.tsv --lef $(TECH_LEF) \
	  --report $(EM_BAD)/short.txt > $(EM_BAD)/short.log; status=$$?; tail -1 $(EM_BAD)/short.log; \
	  if [ $$status -eq 1 ] && grep -q "^em_supply: FAIL, cannot run: .*VSS.current.csv is missing" $(EM_BAD)/short.log; then \
	    echo "em_supply_bad: pass, the check fails at a cut limit and on rings narrowed to 0.4 um, and cannot run without the VSS currents"; \
	  else echo "em_supply_bad: FAIL, the check ran without the VSS currents"; exit 1; fi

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

# Soft-reset assertion paths at the slow and fast corners, for each soft reset: none from the ring-domain CONTROL bits
# through an asynchronous pin into clk_core, and those from the clk_core synchronizers timed and
# met. The routed database goes with sign-off's parasitics. An earlier one is timed on placement
# estimates with SOFT_RESET_SPEF_DIR left empty, for example
# make soft_reset_timing CHECK_DATABASE=build/layout/6_place_detail.odb SOFT_RESET_SPEF_DIR=
SOFT_RESET_CORNERS := slow_1p08V_125C fast_1p32V_m40C
SOFT_RESET_SPEF_DIR ?= $(SPEF_DIR)
soft_reset_timing:
	@mkdir -p $(CHECKS)
	@status=0; for corner in $(SOFT_RESET_CORNERS); do for reset in core host; do \
	  log=$(CHECKS)/soft_reset_timing_$${corner}_$$reset.log; \
	  DATABASE=$(CHECK_DATABASE) CORNER=$$corner RESET=$$reset SPEF=$(if $(SOFT_RESET_SPEF_DIR),$(SOFT_RESET_SPEF_DIR)/$$corner.spef) \
	    REPORT=$(CHECKS)/soft_reset_timing_$${corner}_$$reset.txt $(PNR_RUN) scripts/check_soft_reset_timing.tcl > $$log 2>&1 || status=1; \
	  grep "^soft_reset_timing $$corner $$reset:" $$log || { tail -3 $$log; echo "soft_reset_timing $$corner $$reset: FAIL, cannot run"; status=1; }; \
	done; done; exit $$status

CHECKS := $(BUILD)/checks
PYTHON ?= $(or $(PYTHON_EXE),python3)
TECH_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
CHECK_DATABASE ?= $(LAYOUT)/final.odb
CHECK_GDS ?= $(LAYOUT)/fbc_chip.gds

# the full sign-off run if it has the supply currents, else a power and IR run of its own
SIGNOFF_FULL ?= $(BUILD)/signoff/fbc_chip.full
IR_RUN ?= $(firstword $(foreach run,$(SIGNOFF_FULL) $(CHECKS)/signoff_ir,$(if $(wildcard $(run)/ir/VDD.current.csv),$(run))) $(SIGNOFF_FULL))
SPEF_DIR ?= $(SIGNOFF_FULL)/parasitics

OWN_CHECKS := em_supply ir_peak tm2_spacing clock_trunk_width insertion_delay port_skew utilization clock_slew

.PHONY: own-checks signoff-ir $(OWN_CHECKS)

# every check runs, and the list fails if one fails or cannot run
own-checks:
	@mkdir -p $(CHECKS)
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks: none failed"

signoff-ir:
	$(SIGNOFF_RUN) signoff/fbc_chip.toml --only power,ir --out $(CHECKS)/signoff_ir

# The checks read the layout as it stands and never name it as a prerequisite, so that they do
# not start the flow. A missing input fails the check.

# supply electromigration
em_supply:
	@mkdir -p $(CHECKS)
	DATABASE=$(CHECK_DATABASE) OUT=$(CHECKS)/supply_shapes.tsv $(PNR_RUN) scripts/supply_shapes.tcl \
	  > $(CHECKS)/supply_shapes.log 2>&1 || (tail -5 $(CHECKS)/supply_shapes.log; echo "em_supply: FAIL, cannot read $(CHECK_DATABASE)"; exit 1)
	$(PYTHON) scripts/check_em_supply.py --run $(IR_RUN) --shapes $(CHECKS)/supply_shapes.tsv --lef $(TECH_LEF) \
	  --report $(CHECKS)/em_supply.txt

# TopMetal2 wide-line spacing
tm2_spacing:
	@mkdir -p $(CHECKS)
	$(PYTHON) scripts/check_tm2_spacing.py --gds $(CHECK_GDS) --report $(CHECKS)/tm2_spacing.txt

include tools/handoff.mk

HANDOFF := $(BUILD)/handoff
HANDOFF_LAYOUT ?= $(LAYOUT)
HANDOFF_CHECKS ?= $(BUILD)/checks
HANDOFF_MANIFEST ?= runs/handoff_manifest.txt
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_DUTY_CORNERS := slow_1p08V_125C fast_1p32V_m40C
HANDOFF_MODES := func shift bist
SIGNOFF_OUT ?= $(BUILD)/signoff/fbc_chip.full
PYTHON ?= $(or $(PYTHON_EXE),python3)

HANDOFF_SNAPSHOT := $(HANDOFF)/logs/layout
HANDOFF_VIEWS := gds/fbc_chip.gds def/fbc_chip.def netlist/fbc_chip.v netlist/fbc_chip.pg.v lef/fbc_chip.lef \
  $(foreach corner,$(HANDOFF_CORNERS),spef/fbc_chip_$(corner).spef sdf/fbc_chip_$(corner).sdf lib/fbc_chip_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),sdc/$(mode).sdc sdc/source/$(mode).sdc) \
  $(foreach corner,$(HANDOFF_DUTY_CORNERS),reports/duty_cycle_$(corner).txt) \
  $(foreach name,pads.tsv physical_cells.tsv signoff_run.txt timing.txt drc.txt lvs.txt power.txt em_supply.txt ir_peak.txt tm2_spacing.txt,reports/$(name))

.PHONY: handoff

# The views are made from the released layout as it stands and never name it as a prerequisite,
# so that the target does not start the flow. The layout is copied first, and every session reads
# the copies, because the flow may rewrite build/layout while the views are made.
handoff:
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/gds $(HANDOFF)/def $(HANDOFF)/spef $(HANDOFF)/sdf $(HANDOFF)/lib $(HANDOFF)/reports \
	  $(HANDOFF)/logs/sdc $(HANDOFF_SNAPSHOT)
	@cp $(HANDOFF_LAYOUT)/fbc_chip.gds $(HANDOFF)/gds/fbc_chip.gds
	@cp $(HANDOFF_LAYOUT)/final.def $(HANDOFF)/def/fbc_chip.def
	@cp $(HANDOFF_LAYOUT)/final.odb $(HANDOFF_LAYOUT)/final.v $(HANDOFF_SNAPSHOT)/
	@for corner in $(HANDOFF_CORNERS); do \
	  cp $(SIGNOFF_OUT)/parasitics/$$corner.spef $(HANDOFF)/spef/fbc_chip_$$corner.spef || exit 1; \
	done
	@$(PYTHON) scripts/handoff_check.py --gds $(HANDOFF)/gds/fbc_chip.gds --def $(HANDOFF)/def/fbc_chip.def \
	  --database $(HANDOFF_SNAPSHOT)/final.odb --netlist $(HANDOFF_SNAPSHOT)/final.v --run $(SIGNOFF_OUT) \
	  --checks $(HANDOFF_CHECKS) --corners $(HANDOFF_CORNERS) --duty-corners $(HANDOFF_DUTY_CORNERS) \
	  --report $(HANDOFF)/reports/signoff_run.txt

	@DATABASE=$(HANDOFF_SNAPSHOT)/final.odb DEF=$(HANDOFF)/def/fbc_chip.def OUT=$(HANDOFF) \
	  $(PNR_RUN) scripts/handoff_views.tcl > $(HANDOFF)/logs/views.log 2>&1; status=$$?; \
	  grep "^handoff views" $(HANDOFF)/logs/views.log || { tail -5 $(HANDOFF)/logs/views.log; status=1; }; \
	  exit $$status

	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  log=$(HANDOFF)/logs/timing_$${mode}_$$corner.log; \
	  views=""; \
	  if [ $$mode = func ]; then \
	    views="SDF=$(HANDOFF)/sdf/fbc_chip_$$corner.sdf LIBERTY=$(HANDOFF)/lib/fbc_chip_$$corner.lib"; \
	  fi; \
	  env $$views SDF_OPTIONS="$(HANDOFF_SDF_OPTIONS)" CORNER=$$corner MODE=$$mode DATABASE=$(HANDOFF_SNAPSHOT)/final.odb \
	    SPEF=$(HANDOFF)/spef/fbc_chip_$$corner.spef SDC=constraints/$$mode.sdc \
	    FLAT_SDC=$(HANDOFF)/logs/sdc/$${mode}_$$corner.sdc $(PNR_RUN) scripts/handoff_corner.tcl > $$log 2>&1; \
	  status=$$?; \
	  grep "^handoff timing" $$log || { tail -5 $$log; status=1; }; \
	  [ $$status -eq 0 ] || exit 1; \
	done; done
	@$(PYTHON) scripts/handoff_reports.py sdc --flat $(HANDOFF)/logs/sdc --source constraints --out $(HANDOFF)/sdc \
	  --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS)

# the resolved constraints, read back at the first corner
	@corner=$(firstword $(HANDOFF_CORNERS)); for mode in $(HANDOFF_MODES); do \
	  log=$(HANDOFF)/logs/verify_$$mode.log; \
	  CORNER=$$corner MODE=$$mode DATABASE=$(HANDOFF_SNAPSHOT)/final.odb SPEF=$(HANDOFF)/spef/fbc_chip_$$corner.spef \
	    SDC=$(HANDOFF)/sdc/$$mode.sdc $(PNR_RUN) scripts/handoff_corner.tcl > $$log 2>&1; \
	  status=$$?; \
	  grep "^handoff timing" $$log || { tail -5 $$log; status=1; }; \
	  [ $$status -eq 0 ] || exit 1; \
	done

	@OUT=$(HANDOFF) CORNERS="$(HANDOFF_CORNERS)" $(PNR_RUN) scripts/handoff_readback.tcl > $(HANDOFF)/logs/readback.log 2>&1; \
	  status=$$?; grep "^handoff readback" $(HANDOFF)/logs/readback.log || { tail -5 $(HANDOFF)/logs/readback.log; status=1; }; \
	  exit $$status
	@$(PYTHON) scripts/handoff_reports.py summary --run $(SIGNOFF_OUT) --checks $(HANDOFF_CHECKS) \
	  --logs $(HANDOFF)/logs --netlist $(HANDOFF_SNAPSHOT)/final.v --integration doc/integration.rst \
	  --interface doc/interface.rst --out $(HANDOFF) --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) \
	  --duty-corners $(HANDOFF_DUTY_CORNERS)
	@$(PYTHON) scripts/handoff_manifest.py --views $(HANDOFF) --skip logs --expect $(HANDOFF_VIEWS) \
	  --manifest $(HANDOFF_MANIFEST)

.DEFAULT_GOAL := all
include tools/tools.mk

BUILD ?= build
SYNTH := $(BUILD)/synth
LAYOUT := $(BUILD)/layout
STAMPS := $(BUILD)/stamps
MODES := func shift bist

FILE_LIST ?= $(SYNTH)/files.txt
ifeq ($(FILE_LIST),$(SYNTH)/files.txt)
RTL_FILES := $(shell jq -r '.files[]' design.json 2>/dev/null)
else
RTL_FILES := $(shell cat $(FILE_LIST))
endif
SDC := $(foreach mode,$(MODES),constraints/$(mode).sdc)
FLOW_COMMON := flow/settings.tcl $(SDC)

.PHONY: all ci synth floorplan place cts route signoff drc-extra duty_cycle ci-flow equivalence early model picture timing check-place tools-check clean FORCE
all: place

# a stamp holds the sum of its inputs' contents and changes only when they do
define stamp
	@mkdir -p $(@D)
	@cat $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# a stage runs its script on the previous stage's database and saves its own
define run_stage
	@mkdir -p $(LAYOUT)
	@date +%s > $(LAYOUT)/$(1).start
	IN=$(basename $(2)) OUT=$(LAYOUT)/$(1) NETLIST=$(SYNTH)/fbc_chip.v \
	  $(PNR_RUN) flow/$(3).tcl > $(LAYOUT)/$(1).log 2>&1 || (tail -30 $(LAYOUT)/$(1).log; exit 1)
	@echo "$(1) $$(( $$(date +%s) - $$(cat $(LAYOUT)/$(1).start) )) s" | tee -a $(LAYOUT)/stage_times.txt
endef

# synthesis
$(SYNTH)/files.txt: design.json
	@mkdir -p $(@D)
	@jq -r '.files[]' design.json > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/synth.sum: $(FILE_LIST) $(RTL_FILES) tools/synth.tcl constraints/func.sdc FORCE
	$(stamp)

$(SYNTH)/fbc_chip.v: $(STAMPS)/synth.sum
	@mkdir -p $(SYNTH)
	@date +%s > $(SYNTH)/synth.start
	$(SYNTH_RUN) $(SYNTH) $(FILE_LIST) $(THREADS) > $(SYNTH)/synth.log 2>&1 || (tail -30 $(SYNTH)/synth.log; exit 1)
	@echo "synthesis $$(( $$(date +%s) - $$(cat $(SYNTH)/synth.start) )) s" | tee -a $(SYNTH)/synth_time.txt
	@grep -E '^(cells|registers|area|worst slack)' $(SYNTH)/results.txt

synth: $(SYNTH)/fbc_chip.v

# layout stages
$(STAMPS)/1_floorplan.sum: $(SYNTH)/fbc_chip.v flow/floorplan.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(LAYOUT)/1_floorplan.odb: $(STAMPS)/1_floorplan.sum
	$(call run_stage,1_floorplan,,floorplan)

$(STAMPS)/2_scan_swap.sum: $(LAYOUT)/1_floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(LAYOUT)/2_scan_swap.odb: $(STAMPS)/2_scan_swap.sum
	$(call run_stage,2_scan_swap,$(LAYOUT)/1_floorplan.odb,scan_swap)

$(STAMPS)/3_pdn.sum: $(LAYOUT)/2_scan_swap.odb flow/pdn.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(LAYOUT)/3_pdn.odb: $(STAMPS)/3_pdn.sum
	$(call run_stage,3_pdn,$(LAYOUT)/2_scan_swap.odb,pdn)

$(STAMPS)/4_place_global.sum: $(LAYOUT)/3_pdn.odb flow/place_global.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(LAYOUT)/4_place_global.odb: $(STAMPS)/4_place_global.sum
	$(call run_stage,4_place_global,$(LAYOUT)/3_pdn.odb,place_global)

$(STAMPS)/5_scan_stitch.sum: $(LAYOUT)/4_place_global.odb flow/scan_stitch.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(LAYOUT)/5_scan_stitch.odb: $(STAMPS)/5_scan_stitch.sum
	$(call run_stage,5_scan_stitch,$(LAYOUT)/4_place_global.odb,scan_stitch)

$(STAMPS)/6_place_detail.sum: $(LAYOUT)/5_scan_stitch.odb flow/place_detail.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(LAYOUT)/6_place_detail.odb: $(STAMPS)/6_place_detail.sum
	$(call run_stage,6_place_detail,$(LAYOUT)/5_scan_stitch.odb,place_detail)

$(STAMPS)/7_cts.sum: $(LAYOUT)/6_place_detail.odb flow/cts.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(LAYOUT)/7_cts.odb: $(STAMPS)/7_cts.sum
	$(call run_stage,7_cts,$(LAYOUT)/6_place_detail.odb,cts)

$(STAMPS)/8_route_global.sum: $(LAYOUT)/7_cts.odb flow/route_global.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(LAYOUT)/8_route_global.odb: $(STAMPS)/8_route_global.sum
	$(call run_stage,8_route_global,$(LAYOUT)/7_cts.odb,route_global)

$(STAMPS)/9_route_detail.sum: $(LAYOUT)/8_route_global.odb flow/route_detail.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(LAYOUT)/9_route_detail.odb: $(STAMPS)/9_route_detail.sum
	$(call run_stage,9_route_detail,$(LAYOUT)/8_route_global.odb,route_detail)

$(STAMPS)/10_eco.sum: $(LAYOUT)/9_route_detail.odb flow/eco.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(LAYOUT)/10_eco.odb: $(STAMPS)/10_eco.sum
	$(call run_stage,10_eco,$(LAYOUT)/9_route_detail.odb,eco)

$(STAMPS)/11_trunk.sum: $(LAYOUT)/10_eco.odb flow/trunk_width.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(LAYOUT)/11_trunk.odb: $(STAMPS)/11_trunk.sum
	$(call run_stage,11_trunk,$(LAYOUT)/10_eco.odb,trunk_width)

# the final database, DEF and netlist are those of the last stage
$(LAYOUT)/final.def: $(LAYOUT)/11_trunk.odb
	cp $(LAYOUT)/11_trunk.odb $(LAYOUT)/final.odb
	cp $(LAYOUT)/11_trunk.v $(LAYOUT)/final.v
	cp $(LAYOUT)/11_trunk.def $@

floorplan: $(LAYOUT)/3_pdn.odb
place: $(LAYOUT)/6_place_detail.odb timing
cts: $(LAYOUT)/7_cts.odb
route: $(LAYOUT)/final.def

# timing of the placed design in every mode
$(LAYOUT)/timing_%.log: $(LAYOUT)/6_place_detail.odb flow/report_timing.tcl $(FLOW_COMMON)
	IN=$(LAYOUT)/6_place_detail MODE=$* $(PNR_RUN) flow/report_timing.tcl > $@ 2>&1 || (tail -30 $@; exit 1)
	@grep '^timing' $@

timing: $(foreach mode,$(MODES),$(LAYOUT)/timing_$(mode).log)

# project checks on the design through global placement and on the placed one
ci-flow: $(LAYOUT)/5_scan_stitch.odb
	@for mode in $(MODES); do \
	  DATABASE=$(LAYOUT)/5_scan_stitch.odb MODE=$$mode REPORT=$(LAYOUT)/unconstrained_$$mode.txt \
	    $(PNR_RUN) scripts/check_constraints.tcl > $(LAYOUT)/check_constraints_$$mode.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|constraints)' $(LAYOUT)/check_constraints_$$mode.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done
	@DATABASE=$(LAYOUT)/5_scan_stitch.odb STAGE=global $(PNR_RUN) scripts/check_floorplan.tcl \
	  > $(LAYOUT)/check_floorplan_global.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|utilization|scan chains|floorplan check)' $(LAYOUT)/check_floorplan_global.log; exit $$status

check-place: $(LAYOUT)/6_place_detail.odb
	@DATABASE=$(LAYOUT)/6_place_detail.odb STAGE=detail $(PNR_RUN) scripts/check_floorplan.tcl \
	  > $(LAYOUT)/check_floorplan_detail.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|utilization|scan chains|floorplan check)' $(LAYOUT)/check_floorplan_detail.log; exit $$status

# the last netlist of ci-flow against the RTL
equivalence: $(LAYOUT)/5_scan_stitch.odb
	$(EQUIV_RUN) $(LAYOUT)/5_scan_stitch.v $(FILE_LIST) $(SYNTH) $(BUILD)/equivalence $(THREADS)

# sign-off's constraint and tap checks on the placed design, or in CI on the design through
# global placement
EARLY_STAGE ?= 6_place_detail
early: $(LAYOUT)/$(EARLY_STAGE).odb
	$(SIGNOFF_RUN) signoff/fbc_chip.toml --early $(LAYOUT)/$(EARLY_STAGE).def --out $(BUILD)/signoff/fbc_chip.early

# full sign-off of the routed, filled chip, then the project's own scripts; --record renews
# runs/signoff.csv
SIGNOFF_OUT ?= $(BUILD)/signoff/fbc_chip.full
SIGNOFF_ARGS ?=
signoff: $(LAYOUT)/final.def $(LAYOUT)/fbc_chip.gds
	$(SIGNOFF_RUN) signoff/fbc_chip.toml --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS); status=$$?; \
	  $(MAKE) -k signoff-ir-fast own-checks duty_cycle netlist-sims sdf-sims || status=1; exit $$status

# the kit's extra-rule DRC tables on the final GDS, which the main run leaves out
DRC_EXTRA_OUT ?= $(BUILD)/signoff/fbc_chip.drc_extra
drc-extra: $(LAYOUT)/final.def $(LAYOUT)/fbc_chip.gds
	$(SIGNOFF_RUN) signoff/fbc_chip_extra_rules.toml --only drc --out $(DRC_EXTRA_OUT)

# the HyperBus windows and every half-cycle path at 45% and 55% clk high time, at the slow and
# fast corners, on the sign-off run's parasitics
DUTY_CORNERS := slow_1p08V_125C fast_1p32V_m40C
DUTY_DATABASE ?= $(LAYOUT)/final.odb
duty_cycle:
	@mkdir -p $(BUILD)/checks
	@status=0; for corner in $(DUTY_CORNERS); do \
	  DATABASE=$(DUTY_DATABASE) CORNER=$$corner SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef HIGH_NS="4.5 5.5" \
	    REPORT=$(BUILD)/checks/duty_cycle_$$corner.txt $(PNR_RUN) scripts/check_duty_cycle.tcl \
	    > $(BUILD)/checks/duty_cycle_$$corner.log 2>&1 || status=1; \
	  grep "^duty_cycle" $(BUILD)/checks/duty_cycle_$$corner.log || { echo "duty_cycle $$corner: FAIL, cannot run"; status=1; }; \
	done; exit $$status

# continuous integration
CI_CHECKS ?= lock,design,bench,coverage,mutants
ci:
	$(SIGNOFF_RUN) signoff/fbc_chip.toml --only $(CI_CHECKS)
	$(MAKE) ci-flow
	$(MAKE) equivalence
	$(MAKE) early EARLY_STAGE=5_scan_stitch

include mk/cells_by_unit.mk mk/netlist_sims.mk mk/checks.mk mk/gds.mk mk/handoff.mk mk/long_tests.mk mk/sdf_sims.mk mk/mutant_proofs.mk mk/gating_proofs.mk

model:
	$(MAKE) -C murphi

picture: $(LAYOUT)/final.def flow/picture.tcl
	DEF=$(LAYOUT)/final.def PNG=$(LAYOUT)/routed.png RESOLUTION=$(PICTURE_RESOLUTION) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl > $(LAYOUT)/picture.log 2>&1 || (tail -20 $(LAYOUT)/picture.log; exit 1)

PICTURE_RESOLUTION ?= 5

clean:
	rm -rf $(SYNTH) $(LAYOUT) $(STAMPS)

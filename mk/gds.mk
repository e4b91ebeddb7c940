.PHONY: gds gds-picture

GDS_BUILD := $(BUILD)/gds
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

# cells of the kit in place of their LEF views
$(GDS_BUILD)/merged.gds: $(LAYOUT)/final.def flow/gds_merge.py flow/settings.tcl
	@mkdir -p $(@D)
	$(GDS_PYTHON) flow/gds_merge.py $< $@ > $(GDS_BUILD)/merge.log 2>&1 || (tail -20 $(GDS_BUILD)/merge.log; exit 1)
	@grep -E '^(vias|ports)' $(GDS_BUILD)/merge.log

# seal ring on the die outline
# The generator's width runs along y and its height along x, so the die's sides are passed crossed.
$(GDS_BUILD)/sealed.gds: $(GDS_BUILD)/merged.gds $(LAYOUT)/final.def
	set -- $$(awk '/^UNITS DISTANCE/ { unit = $$4 } /^DIEAREA/ { print $$3 / unit, $$4 / unit, ($$7 - $$3) / unit, ($$8 - $$4) / unit }' $(LAYOUT)/final.def); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	  -rd input=$< -rd output=$@ -rd offset_x=$$1 -rd offset_y=$$2 -rd width=$$4 -rd height=$$3 \
	  > $(GDS_BUILD)/sealring.log 2>&1 || (tail -20 $(GDS_BUILD)/sealring.log; exit 1)

# Activ, GatPoly and metal fill
$(LAYOUT)/fbc_chip.gds: $(GDS_BUILD)/sealed.gds flow/gds_fill.py
	@date +%s > $(GDS_BUILD)/fill.start
	$(GDS_PYTHON) flow/gds_fill.py $< $@ > $(GDS_BUILD)/fill.log 2>&1 || (tail -20 $(GDS_BUILD)/fill.log; exit 1)
	@grep 'fill' $(GDS_BUILD)/fill.log
	@echo "gds fill $$(( $$(date +%s) - $$(cat $(GDS_BUILD)/fill.start) )) s"

gds: $(LAYOUT)/fbc_chip.gds

gds-picture: $(LAYOUT)/fbc_chip.gds flow/gds_picture.py
	$(GDS_PYTHON) flow/gds_picture.py $< $(LAYOUT)/fbc_chip.png > $(GDS_BUILD)/picture.log 2>&1 || (tail -20 $(GDS_BUILD)/picture.log; exit 1)

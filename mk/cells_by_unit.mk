# cells per unit of the working tree and of an earlier commit, by the synthesis with modules kept
UNITS_DIR ?= $(BUILD)/units
UNITS_REV ?= f5cd038
UNITS := u_lane0 u_lane1 u_encoder u_ltab u_scanout u_band_writer u_host_fifo u_hb0 u_hb1 u_cfg \
  u_mbist u_dbuf u_hbuf u_host_rx u_ring u_reset u_frame u_host_clock_mux u_ring_clock_mux \
  u_hb0_rx_delay u_hb1_rx_delay
UNITS_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: cells-by-unit

$(UNITS_DIR)/%/fbc_chip_paths.v: FORCE
	@rm -rf $(@D) && mkdir -p $(@D)/src
	@if [ $* = work ]; then cp -r rtl constraints design.json $(@D)/src; \
	  else git archive $* rtl constraints design.json | tar -x -C $(@D)/src; fi
	@cd $(@D)/src && jq -r '.files[]' design.json > files.txt && \
	  $(SYNTH_UNITS_RUN) .. files.txt $(THREADS) > ../synth.log 2>&1 || { tail -20 ../synth.log; exit 1; }

cells-by-unit: $(UNITS_DIR)/$(UNITS_REV)/fbc_chip_paths.v $(UNITS_DIR)/work/fbc_chip_paths.v
	$(PYTHON) scripts/cells_by_unit.py --lib $(UNITS_LIB) $(foreach unit,$(UNITS),--unit u_core.$(unit)) \
	  --unit u_core $^ | tee $(UNITS_DIR)/cells_by_unit.tsv

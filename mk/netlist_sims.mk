NETSIM := $(BUILD)/netsim
NETLIST ?= $(LAYOUT)/final.v
SIM_THREADS ?= 2
SIM_SEED ?= 1

# the final netlist is written with the final DEF
$(LAYOUT)/final.v: $(LAYOUT)/final.def

KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MODELS := $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
NETLIST_MODELS := $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_MODELS)/sg13g2_io/verilog/sg13g2_io.v \
  $(SRAM_MODELS) \
  tb/netlist/bondpad.v
RTL_MODELS := tb/kit_cells.v $(SRAM_MODELS)

.PHONY: netlist-sims scan_shift_sim four_state_reset four_state_reset_rtl bist_netlist_sim bist_netlist_clean \
  bist_netlist_fault

netlist-sims:
	@status=0; \
	for target in scan_shift_sim four_state_reset bist_netlist_sim; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# Run one simulation into its own log and print the testbench's result line with the run time.
# $(1) log name, $(2) result name, $(3) files, $(4) top and arguments
define simulate
	@mkdir -p $(NETSIM)
	@printf '%s\n' $(3) > $(NETSIM)/$(1).f
	@start=$$(date +%s); \
	$(SIM_RUN) $(SIM_OPTIONS) -DFUNCTIONAL -f $(NETSIM)/$(1).f --top $(4) > $(NETSIM)/$(1).log 2>&1; \
	status=$$?; \
	line=$$(grep -E '^$(2) (PASS|FAIL)' $(NETSIM)/$(1).log | tail -1); \
	if [ -z "$$line" ]; then \
	  tail -20 $(NETSIM)/$(1).log; \
	  line="$(2) FAIL: no result, see $(NETSIM)/$(1).log"; \
	  status=1; \
	fi; \
	echo "$$line ($$(( $$(date +%s) - start )) s)"; \
	case "$$line" in *" PASS"*) exit $$status ;; *) exit 1 ;; esac
endef

# scan shift through every chain, with the chain lengths counted from the netlist
scan_shift_sim: $(NETLIST)
	@mkdir -p $(NETSIM)
	@tclsh scripts/scan_chains.tcl $(NETLIST) $(NETSIM)/chains.f > $(NETSIM)/scan_chains.log; \
	status=$$?; tail -1 $(NETSIM)/scan_chains.log; \
	[ $$status -eq 0 ] || { grep '^FAIL' $(NETSIM)/scan_chains.log; exit 1; }
	$(call simulate,scan_shift_sim,scan_shift_sim,$(NETLIST_MODELS) $(NETLIST) tb/netlist/scan_shift_tb.sv,\
	  scan_shift_tb -f $(NETSIM)/chains.f +seed=$(SIM_SEED))

# outputs from an unknown start through reset, on the RTL first
four_state_reset_rtl:
	$(call simulate,four_state_reset_rtl,four_state_reset,$(RTL_MODELS) $(RTL_FILES) tb/netlist/four_state_reset_tb.sv,\
	  four_state_reset_tb)

four_state_reset: $(NETLIST) four_state_reset_rtl
	$(call simulate,four_state_reset,four_state_reset,$(NETLIST_MODELS) $(NETLIST) tb/netlist/four_state_reset_tb.sv,\
	  four_state_reset_tb -DNETLIST)

# Memory BIST of all macros through the ring, once clean and once with a stuck read bit in one
# macro. The two runs take one thread each and go side by side.
FAULT_MACRO ?= 9

bist_netlist_sim: $(NETLIST)
	@$(MAKE) --no-print-directory -j2 --output-sync=target bist_netlist_clean bist_netlist_fault SIM_THREADS=1

BIST_FILES = $(NETLIST_MODELS) $(NETLIST) tb/ring_host.sv tb/netlist/bist_netlist_tb.sv

bist_netlist_clean:
	$(call simulate,bist_netlist_clean,bist_netlist_sim,$(BIST_FILES),bist_netlist_tb -DNETLIST)

bist_netlist_fault:
	$(call simulate,bist_netlist_fault,bist_netlist_sim,$(BIST_FILES),bist_netlist_tb -DNETLIST +fault_macro=$(FAULT_MACRO))

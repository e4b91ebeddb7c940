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

# Sign-off mutant 22 ties the test pin (SCE) of one clock gate low, which only scan shift can
# show, and the scan chains exist only in the netlist. The netlist is copied twice and SCE of
# that gate cell is tied low in one copy, so in shift its registers take a clock only on their
# functional enable. The target passes only if the unchanged copy shifts cleanly and the changed
# copy reports chain faults. NETLIST is read without a rule, so give a finished netlist.
SCAN_MUTANT := $(BUILD)/scan_mutant
SCAN_MUTANT_GATE ?= u_core.u_lane0.u_fifo.slot[21].u_odd_gate.gate_cell
SCAN_MUTANT_TIE ?= 1'b0
SCAN_MUTANT_SECONDS ?= 3600

.PHONY: scan-shift-mutant scan-shift-mutant-clean scan-shift-mutant-tied

scan-shift-mutant:
	@test -s $(NETLIST) || { echo "scan shift mutant: no netlist $(NETLIST)"; exit 1; }
	@rm -rf $(SCAN_MUTANT)
	@mkdir -p $(SCAN_MUTANT)/clean $(SCAN_MUTANT)/tied
	@cp $(NETLIST) $(SCAN_MUTANT)/clean/final.v
	@awk -v gate='$(SCAN_MUTANT_GATE)' -v tie="$(SCAN_MUTANT_TIE)" ' \
	  index($$0, "sg13g2_slgcp_1 \\" gate " ") { inside = 1 } \
	  inside && /\.SCE\(/ { sub(/\.SCE\([^()]*\)/, ".SCE(" tie ")"); inside = 0 } \
	  inside && /\);/ { inside = 0 } \
	  { print }' $(NETLIST) > $(SCAN_MUTANT)/tied/final.v
	@diff $(SCAN_MUTANT)/clean/final.v $(SCAN_MUTANT)/tied/final.v | sed -n 's/^[<>]/  &/p' > $(SCAN_MUTANT)/edit.txt; \
	cat $(SCAN_MUTANT)/edit.txt; \
	[ $$(wc -l < $(SCAN_MUTANT)/edit.txt) -eq 2 ] && grep -q -F ".SCE($(SCAN_MUTANT_TIE))" $(SCAN_MUTANT)/edit.txt || \
	  { echo "scan shift mutant: not exactly the SCE pin of $(SCAN_MUTANT_GATE) changed"; exit 1; }
	@$(MAKE) --no-print-directory -k -j2 --output-sync=target scan-shift-mutant-clean scan-shift-mutant-tied SIM_THREADS=1 || true
	@grep -q '^scan_shift_sim PASS' $(SCAN_MUTANT)/clean/scan_shift_sim.log || \
	  { echo "scan shift mutant: the unchanged netlist did not pass"; exit 1; }
	@grep -q -E '^scan_shift_sim FAIL: [0-9]+ faults' $(SCAN_MUTANT)/tied/scan_shift_sim.log || \
	  { echo "scan shift mutant: no chain faults on the changed netlist"; exit 1; }
	@echo "scan shift mutant: caught"

# each copy with its own chain list and logs
scan-shift-mutant-clean scan-shift-mutant-tied: scan-shift-mutant-%:
	@timeout $(SCAN_MUTANT_SECONDS) $(MAKE) --no-print-directory scan_shift_sim \
	  NETLIST=$(SCAN_MUTANT)/$*/final.v NETSIM=$(SCAN_MUTANT)/$*

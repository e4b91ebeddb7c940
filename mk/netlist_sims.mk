.PHONY: netlist-sims
netlist-sims:
	@echo "netlist simulations not written yet"; exit 1

THREADS ?= 8

SYNTH_RUN = gatesyn tools/synth.tcl
PNR_RUN = laypnr -threads $(THREADS) -no_splash -exit
EQUIV_RUN = tools/eqcheck.sh
SIGNOFF_RUN = signoff run -j $(THREADS)

tools-check:
	@for tool in gatesyn laypnr eqcheck poppy; do \
	  command -v $$tool > /dev/null 2>&1 || { echo "missing tool: $$tool"; exit 1; }; \
	done

SIM_RUN = poppy sim
SIM_OPTIONS = -nospecify --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

SYNTH_UNITS_RUN = gatesyn $(CURDIR)/tools/synth_units.tcl

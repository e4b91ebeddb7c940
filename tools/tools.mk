THREADS ?= 8

SYNTH_RUN = gatesyn tools/synth.tcl
PNR_RUN = laypnr -threads $(THREADS) -no_splash -exit
EQCHECK_RUN = tools/eqcheck.sh
SIGNOFF_RUN = signoff run -j $(THREADS)

tools-check:
	@for tool in gatesyn laypnr eqcheck poppy; do \
	  command -v $$tool > /dev/null 2>&1 || { echo "missing tool: $$tool"; exit 1; }; \
	done

SIM_RUN = poppy sim

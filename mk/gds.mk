.PHONY: gds
gds:
	@echo "GDS merge not written yet"; exit 1

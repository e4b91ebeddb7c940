.PHONY: own-checks
own-checks:
	@echo "own sign-off scripts not written yet"; exit 1

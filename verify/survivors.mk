# Proofs of the mutant survivors

.PHONY: prove-survivors selftest-survivors

SURVIVORS = $(BUILD)/survivors
SURVIVOR_PYTHON ?= python3
SURVIVOR_RUN = $(SURVIVOR_PYTHON) tests/survivors/survivors.py --src $(LP_SRC) --threads $(THREADS)

prove-survivors: lp-sources
	@mkdir -p $(SURVIVORS)
	@set -o pipefail; $(SURVIVOR_RUN) --out $(SURVIVORS)/prove prove 2>&1 | tee $(SURVIVORS)/prove.log

# Each proof on a mutant of its own level that changes an output, and on the
# survivor without the hold that its proof needs
selftest-survivors: lp-sources
	@mkdir -p $(SURVIVORS)
	@set -o pipefail; $(SURVIVOR_RUN) --out $(SURVIVORS)/selftest selftest 2>&1 | tee $(SURVIVORS)/selftest.log

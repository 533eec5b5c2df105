# Proofs of release 1.5's mutant survivors

.PHONY: prove-survivors selftest-survivors

SURVIVORS = $(BUILD)/survivors
SURVIVOR_PYTHON ?= python3
SURVIVOR_RUN = $(SURVIVOR_PYTHON) tests/survivors/survivors.py --src $(LP_SRC)

# A miter proof runs its base case and its induction as two solver
# processes, so the proofs run one at a time to keep to three threads. Every
# self-test is one solver process.
prove-survivors: lp-sources
	@mkdir -p $(SURVIVORS)
	@set -o pipefail; $(SURVIVOR_RUN) --jobs 1 --out $(SURVIVORS)/prove prove 2>&1 | tee $(SURVIVORS)/prove.log

# Each proof on a mutant of its own level that changes an output
selftest-survivors: lp-sources
	@mkdir -p $(SURVIVORS)
	@set -o pipefail; $(SURVIVOR_RUN) --jobs 3 --out $(SURVIVORS)/selftest selftest 2>&1 | tee $(SURVIVORS)/selftest.log

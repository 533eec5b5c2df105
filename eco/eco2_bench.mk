# ECO 2 bench: mutants of the new RTL lines

.PHONY: eco2-mutants selftest-eco2-mutants

ECO2_BENCH = build/eco2_bench
ECO2_MUTANT_JOBS ?= 4
ECO2_MUTANTS = python3 scripts/eco2_mutants.py --src $(ECO2_SRC) --jobs $(ECO2_MUTANT_JOBS)

# Each mutant is one edit of the patched RTL in a copy of its own; the bench
# cases of release 1.4 must fail or hang on every one and pass on none.
eco2-mutants: $(ECO2_SRC)/applied
	$(call logged,$(ECO2_MUTANTS) --out $(ECO2_BENCH)/mutants,$(ECO2_BENCH)/mutants.log,eco2-mutants)
	@grep -h "^eco2_mutants:   \|^eco2_mutants: PASS" $(ECO2_BENCH)/mutants.log

# A mutant that only adds a space must survive, and the script must fail on it.
selftest-eco2-mutants: SELFTEST = $(ECO2_BENCH)/selftest
selftest-eco2-mutants: $(ECO2_SRC)/applied
	$(call expect_failure,$@,$(ECO2_MUTANTS) --out $(SELFTEST)/mutants --tests dc_hold \
		--mutant spaced_track rtl/top/rfc_lane.sv 'assign track ' 'assign  track ',eco2_mutants: SURVIVED spaced_track)

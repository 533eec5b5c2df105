# Lockstep check of the gated partition

.PHONY: check-lockstep selftest-lockstep

LOCKSTEP = build/lockstep
LOCKSTEP_SEEDS ?= 1 2 3 4
LOCKSTEP_CYCLES ?= 20000

# release 1.4's function without the clock gates, the reference
LOCKSTEP_SRC = $(LOCKSTEP)/src
LOCKSTEP_PATCHES = eco/eco1_rtl.patch eco/eco1_tb.patch eco/eco2_rtl.patch eco/eco2_tb.patch
$(eval $(call patched_copy,$(LOCKSTEP_SRC),$(LOCKSTEP_PATCHES),ungated))

LOCKSTEP_RUN = python3 scripts/lockstep.py --old $(LOCKSTEP_SRC) --simulator "$(SIMULATOR)" \
	--period-ps $(LP_PERIOD_PS) --jobs 4

# Run four seeds at once on one thread each.
check-lockstep selftest-lockstep: THREADS = 1

# the gated partition against the ungated one, port for port
check-lockstep: $(LP_SRC)/applied $(LOCKSTEP_SRC)/applied
	$(call run_check,$@,$(LOCKSTEP)/check.log,$(LOCKSTEP_RUN) --new $(LP_SRC) --out $(LOCKSTEP)/check \
		--seeds $(LOCKSTEP_SEEDS) --cycles $(LOCKSTEP_CYCLES),lockstep)

# Open each word's coefficient copies on any write. The self-test asks for a
# mismatch in phase 1, which always comes before the scan shift, so that a
# difference in shift alone cannot pass it.
LOCKSTEP_BROKEN_GATE = rtl/pair/rfc_lms.sv ".enable    (write_valid && write_address == 5'(w))," \
	".enable    (write_valid),"

selftest-lockstep: SELFTEST = $(LOCKSTEP)/selftest
selftest-lockstep: $(LP_SRC)/applied $(LOCKSTEP_SRC)/applied
	$(call expect_failure,$@,$(LOCKSTEP_RUN) --new $(LP_SRC) --out $(SELFTEST)/run --seeds 1 \
		--cycles $(LOCKSTEP_CYCLES) --edit $(LOCKSTEP_BROKEN_GATE),MISMATCH seed 1 at .*phase 1 adaptation: )

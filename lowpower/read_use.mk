# Read-use check of the gated partition

.PHONY: check-read-use selftest-read-use

READ_USE = build/read_use

# Run the bench runs one at a time on one thread. A run's build still spreads
# over more threads than THREADS pins (about four cores at one thread), so
# READ_USE_JOBS must stay at 1 while the machine is shared.
READ_USE_JOBS ?= 1
check-read-use selftest-read-use: THREADS = 1

READ_USE_RUN = python3 scripts/read_use.py --src $(LP_SRC) --bind tests/read_use/read_use_bind.sv \
	--design designs/rfc_pair_lp.json --simulator "$(SIMULATOR)" --period-ps $(LP_PERIOD_PS) \
	--jobs $(READ_USE_JOBS)

# The bench's runs with the assertions bound into every partition. Sign-off's
# bench runs the same assertions from the design's files, in two states. This
# check stays because it runs in four states, where an unknown use or read
# enable counts as a violation, and it counts every violation of a run.
check-read-use: $(LP_SRC)/applied
	$(call run_check,$@,$(READ_USE)/check.log,$(READ_USE_RUN) --out $(READ_USE)/check,read_use)

# Load read_word again in the cycle after its load, two edges after the read.
# The data hold behind the gates, so the bench passes this edit, and the
# self-test asks for a run that the bench passes with violations.
READ_USE_LATE_WORD = rtl/pair/rfc_ref_line.sv ".enable    (read_loaded)," ".enable    (read_loaded | read_fresh),"
READ_USE_LATE_FAILURE = read_use:   .*: FAIL, [0-9]* uses checked, [1-9][0-9]* violations, BENCH PASS,

# Leave out the read of a fetched slot, so that the slot takes the data of an
# older read. The bench fails on this edit as well.
READ_USE_NO_FETCH = rtl/pair/rfc_lms.sv "assign read_enable  = move | fetch;" "assign read_enable  = move;"
READ_USE_FETCH_FAILURE = read_use:     first violation rfc_tb[.a-z_0-9]*u_lms.u_read_use:

selftest-read-use: SELFTEST = $(READ_USE)/selftest
selftest-read-use: $(LP_SRC)/applied
	$(call expect_failure,$@-word,$(READ_USE_RUN) --out $(SELFTEST)/word --edit $(READ_USE_LATE_WORD),$(READ_USE_LATE_FAILURE))
	$(call expect_failure,$@-fetch,$(READ_USE_RUN) --out $(SELFTEST)/fetch --edit $(READ_USE_NO_FETCH),$(READ_USE_FETCH_FAILURE))

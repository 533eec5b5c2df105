# Equivalence of the top's final netlist with its RTL (release 1.6)

.PHONY: equivalence-top-lp selftest-equivalence-top

EQ_TOP = bash tools/eqcheck_top.sh
EQ_TOP_THREADS ?= 3
EQ_TOP_SCRIPTS = tools/eqcheck_top.sh tools/eqcheck_top_netlist.py

# The self-test turns one AND2 of the top into an OR2, and passes
# only when the proof finds the difference.
EQ_TOP_SELFTEST_GATE ?= _06371_=OR2x2_ASAP7_75t_R

equivalence-top-lp: $(LP_SRC)/applied $(EQ_TOP_SCRIPTS)
	$(call logged,THREADS=$(EQ_TOP_THREADS) $(EQ_TOP) 1.6 $(LP)/rfc_top/6_final.v $(LP)/equivalence_top \
		"$(addprefix $(LP_SRC)/,$(TOP_RTL))",$(LP)/logs/equivalence_top.log,equivalence-top-lp)
	@tail -n 3 $(LP)/logs/equivalence_top.log

# The proof of the changed netlist must end NOT-EQUIVALENT (exit 1) on the
# changed gate. A pass, no answer or a failed setup fails the self-test.
selftest-equivalence-top: $(LP_SRC)/applied $(EQ_TOP_SCRIPTS)
	@mkdir -p $(LP)/logs
	@echo "selftest-equivalence-top: log in $(LP)/logs/selftest_equivalence_top.log"
	@THREADS=$(EQ_TOP_THREADS) $(EQ_TOP) 1.6 $(LP)/rfc_top/6_final.v $(LP)/equivalence_top_selftest \
		"$(addprefix $(LP_SRC)/,$(TOP_RTL))" --change-cell $(EQ_TOP_SELFTEST_GATE) \
		> $(LP)/logs/selftest_equivalence_top.log 2>&1; status=$$?; \
	tail -n 3 $(LP)/logs/selftest_equivalence_top.log; \
	if [ $$status -eq 1 ] && grep -q "^netlist: .* changed from" $(LP)/logs/selftest_equivalence_top.log \
		&& grep -q "Verdict: NOT-EQUIVALENT" $(LP)/equivalence_top_selftest/eqcheck.log; then \
		echo "selftest-equivalence-top: PASS, the changed gate was found"; \
	else echo "selftest-equivalence-top: FAIL, exit $$status where 1 was due"; exit 1; fi

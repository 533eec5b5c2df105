# Release 1.3: the speed grade of 1,100 MHz with spare cells
#
# Release 1.2's design (release 1.1's function at a core clock of 909 ps)
# laid out again at both levels with the spare clusters of the plan document
# (section "Spare cells") in their base layers. This Makefile runs again in a
# build folder of its own, with SPARES set, so that each level's clock tree
# starts from its spare stage.

.PHONY: flow-spare signoff-pair-spare signoff-top-spare checks-spare lef-pins-spare spares-final \
	picture-spare spare-table ci-spare handoff-1.3 handoff-check-spare

SPARE1100 = build/s1100
SPARE1100_MAKE = $(MAKE) --no-print-directory BUILD=$(SPARE1100) SRC=$(ECO1_SRC)/ SPARES=1 \
	CORE_PERIOD_PS=$(GRADE1100_PERIOD_PS) PAIR_CONFIG=rfc_pair_spare TOP_CONFIG=rfc_top_spare \
	HANDOFF_TABLES=doc/tables/1.3 CORE_AREA="$(GRADE1100_CORE)" DIE_AREA="$(GRADE1100_DIE)"

# both levels to GDS, with the partition's abstract and views
flow-spare: $(ECO1_SRC)/applied
	$(SPARE1100_MAKE) gds-pair abstract-pair gds-top

# sign-off of both levels against release 1.0's final DEFs
signoff-pair-spare: $(ECO1_SRC)/applied $(PAIR)/6_final.odb
	$(SPARE1100_MAKE) signoff-pair

signoff-top-spare: $(ECO1_SRC)/applied $(TOP)/6_final.odb
	$(SPARE1100_MAKE) abstract-pair gds-top
	$(SPARE1100_MAKE) signoff-top

# The spare rules again on both final layouts, where repair has added
# cells since the spare stage.
spares-final: $(SPARE1100)/rfc_pair/6_final.def $(SPARE1100)/rfc_top/6_final.def scripts/spare_rules.tcl \
		scripts/spare_check.tcl
	$(call logged,CHECK_LEVEL=pair CHECK_DEF=$(SPARE1100)/rfc_pair/6_final.def $(LAYOUT) scripts/spare_rules.tcl,$(SPARE1100)/checks/spares_pair.log,spares-final pair)
	@grep -h "^targets:" $(SPARE1100)/checks/spares_pair.log
	$(call logged,CHECK_LEVEL=top CHECK_DEF=$(SPARE1100)/rfc_top/6_final.def \
		PAIR_LEF=$(SPARE1100)/rfc_pair/abstract/rfc_pair.lef $(LAYOUT) scripts/spare_rules.tcl,$(SPARE1100)/checks/spares_top.log,spares-final top)
	@grep -h "^targets:" $(SPARE1100)/checks/spares_top.log

# The project's own checks on the final netlists and layouts, as for the
# grade; the scan check takes the chains as the spare stage reports them.
# The spare rules' self-test and the rules on the final layouts run first.
checks-spare: $(ECO1_SRC)/applied selftest-spares spares-final
	$(SPARE1100_MAKE) -k $(GRADE1100_CHECKS) CHECK_PAIR_NETLIST=$(SPARE1100)/rfc_pair/6_final.v \
		CHECK_TOP_NETLIST=$(SPARE1100)/rfc_top/6_final.v \
		CHECK_PAIR_STITCH_LOG=$(SPARE1100)/rfc_pair/logs/spares.log \
		CHECK_TOP_STITCH_LOG=$(SPARE1100)/rfc_top/logs/spares.log

# The abstract keeps release 1.0's pins, shape for shape.
lef-pins-spare: $(PAIR_VIEWS)/rfc_pair.lef
	$(SPARE1100_MAKE) abstract-pair
	python3 scripts/lef_pins.py $(PAIR_VIEWS)/rfc_pair.lef $(SPARE1100)/rfc_pair/abstract/rfc_pair.lef

# CI's share: the partition through its spare stage with the spare rules,
# and the rules' self-test on it
ci-spare: $(ECO1_SRC)/applied
	$(SPARE1100_MAKE) $(SPARE1100)/rfc_pair/spares.targets
	$(MAKE) --no-print-directory selftest-spares

# Hand-off views of release 1.3, as for release 1.2, with its tables under
# doc/tables/1.3.
handoff-1.3: $(ECO1_SRC)/applied lef-pins-spare
	$(SPARE1100_MAKE) handoff-views HANDOFF_PAIR_RUN=release-1.3 HANDOFF_TOP_RUN=release-1.3

# the top on the partition's views against flat timing, port budgets, clock
# and scan tables of release 1.3 under doc/tables/1.3
handoff-check-spare: $(ECO1_SRC)/applied
	$(SPARE1100_MAKE) handoff-check HANDOFF_PAIR_RUN=release-1.3 HANDOFF_TOP_RUN=release-1.3 \
		CHECK_PAIR_STITCH_LOG=$(SPARE1100)/rfc_pair/logs/spares.log \
		CHECK_TOP_STITCH_LOG=$(SPARE1100)/rfc_top/logs/spares.log

# The spare table of each level, from its final layout. The partition's
# utilization is that of its core, the top's that of its rows.
SPARE1100_RUN ?= spares
SPARE1100_TABLES = doc/tables/1.3
SPARE_TABLE = python3 scripts/spare_table.py --command "make spare-table"

spare-table: $(SPARE1100)/rfc_pair/6_final.def $(SPARE1100)/rfc_top/6_final.def \
		$(SPARE1100)/rfc_pair/abstract/rfc_pair.lef scripts/spare_table.py
	@mkdir -p $(SPARE1100_TABLES)
	$(SPARE_TABLE) $(addprefix --lef ,$(PAIR_LEFS)) --core "$(GRADE1100_CORE)" --plan flow/pair/spare_plan.tcl \
		--out $(SPARE1100_TABLES)/spares_pair.rst $(SPARE1100)/rfc_pair/6_final.def $(SPARE1100_RUN)
	$(SPARE_TABLE) $(addprefix --lef ,$(TOP_LEFS) $(SPARE1100)/rfc_pair/abstract/rfc_pair.lef) \
		--plan flow/top/spare_plan.tcl --out $(SPARE1100_TABLES)/spares_top.rst $(SPARE1100)/rfc_top/6_final.def \
		$(SPARE1100_RUN)

# pictures of both final layouts with the spare clusters marked
picture-spare: THREADS = 4

picture-spare: $(SPARE1100)/rfc_pair/6_final.def $(SPARE1100)/rfc_top/6_final.def \
		$(SPARE1100)/rfc_pair/abstract/rfc_pair.lef flow/common/spare_picture.tcl flow/common/picture.tcl
	@mkdir -p doc/images
	$(call logged,PICTURE_DEF=$(SPARE1100)/rfc_pair/6_final.def PICTURE_FILE=doc/images/rfc_pair_spare.png \
		PICTURE_LEFS="$(PAIR_LEFS)" PICTURE_RESOLUTION=0.08 \
		$(PICTURE) flow/common/spare_picture.tcl,$(SPARE1100)/rfc_pair/logs/picture_spare.log,picture-pair-spare)
	$(call logged,PICTURE_DEF=$(SPARE1100)/rfc_top/6_final.def PICTURE_FILE=doc/images/rfc_top_spare.png \
		PICTURE_LEFS="$(TOP_LEFS) $(SPARE1100)/rfc_pair/abstract/rfc_pair.lef" PICTURE_RESOLUTION=0.2 \
		$(PICTURE) flow/common/spare_picture.tcl,$(SPARE1100)/rfc_top/logs/picture_spare.log,picture-top-spare)

# Self-test of the spare rules: the partition's floorplan check passes its
# spare stage, and fails on copies of it broken one way each, for the rule
# that the break offends (tests/cases/spare_bad_def.py).
SPARE1100_GOOD_DEF = $(SPARE1100)/rfc_pair/spares.def
SPARE1100_SELFTEST = $(SPARE1100)/checks/selftest
SPARE_BAD_DEF = python3 tests/cases/spare_bad_def.py $(SPARE1100_GOOD_DEF)
SPARE_RULES = CHECK_SPARES=1 $(LAYOUT) scripts/pair_check_floorplan.tcl
SELFTEST_SPARES = selftest-spares-placed selftest-spares-untied selftest-spares-renamed selftest-spares-moved \
	selftest-spares-reach

.PHONY: selftest-spares selftest-spares-good $(SELFTEST_SPARES)
selftest-spares selftest-spares-good $(SELFTEST_SPARES): SELFTEST = $(SPARE1100_SELFTEST)
selftest-spares selftest-spares-good $(SELFTEST_SPARES): THREADS = 4

selftest-spares: selftest-spares-good $(SELFTEST_SPARES)
	@echo "selftest-spares: PASS, the spare rules pass the spare stage and fail on each bad copy"

selftest-spares-good: $(SPARE1100_GOOD_DEF)
	$(call logged,CHECK_DEF=$(SPARE1100_GOOD_DEF) $(SPARE_RULES),$(SPARE1100_SELFTEST)/$@.log,$@)
	@echo "$@: passed, $$(grep -m 1 '^targets: largest distance' $(SPARE1100_SELFTEST)/$@.log)"

# a spare gate PLACED, not FIXED
selftest-spares-placed: $(SPARE1100_GOOD_DEF)
	@mkdir -p $(SPARE1100_SELFTEST)
	@$(SPARE_BAD_DEF) $(SPARE1100_SELFTEST)/placed.def placed spare_g11_ao33x2_0
	$(call expect_failure,$@,CHECK_DEF=$(SPARE1100_SELFTEST)/placed.def $(SPARE_RULES),spare cell spare_g11_ao33x2_0 is PLACED)

# a spare input off its tie net, on a net of the logic
selftest-spares-untied: $(SPARE1100_GOOD_DEF)
	@mkdir -p $(SPARE1100_SELFTEST)
	@$(SPARE_BAD_DEF) $(SPARE1100_SELFTEST)/untied.def untied spare_g11_ao33x2_0/A1
	$(call expect_failure,$@,CHECK_DEF=$(SPARE1100_SELFTEST)/untied.def $(SPARE_RULES),spare input spare_g11_ao33x2_0/A1 is not tied by a tie cell of cluster g11)

# a spare gate renamed out of its cluster
selftest-spares-renamed: $(SPARE1100_GOOD_DEF)
	@mkdir -p $(SPARE1100_SELFTEST)
	@$(SPARE_BAD_DEF) $(SPARE1100_SELFTEST)/renamed.def renamed spare_g11_xor2x2_0
	$(call expect_failure,$@,CHECK_DEF=$(SPARE1100_SELFTEST)/renamed.def $(SPARE_RULES),spare cell spare_zz_xor2x2_0 is of no cluster or kind of the plan)

# a spare gate 20 um west of its cluster
selftest-spares-moved: $(SPARE1100_GOOD_DEF)
	@mkdir -p $(SPARE1100_SELFTEST)
	@$(SPARE_BAD_DEF) $(SPARE1100_SELFTEST)/moved.def moved spare_g11_invx2_0 -20 0
	$(call expect_failure,$@,CHECK_DEF=$(SPARE1100_SELFTEST)/moved.def $(SPARE_RULES),spare cell spare_g11_invx2_0 lies [0-9.]* um from its cluster)

# the south-west cluster moved 20 um north-east, which leaves the corner
# farther than the plan's reach from every cluster
selftest-spares-reach: $(SPARE1100_GOOD_DEF)
	@mkdir -p $(SPARE1100_SELFTEST)
	@$(SPARE_BAD_DEF) $(SPARE1100_SELFTEST)/reach.def moved g00 20 20
	$(call expect_failure,$@,CHECK_DEF=$(SPARE1100_SELFTEST)/reach.def $(SPARE_RULES),a cell lies [0-9.]* um from the nearest cluster)

# Spare trial: two spare inverters of one cluster in series in a data net
# beside it, routed in metal alone, then the partial sign-off of the result
# against release 1.3's final layout. The placement check runs as well,
# because the limits' die area goal needs its figure.
SPARE1100_TRIAL = $(SPARE1100)/trial

.PHONY: spare-trial
spare-trial: THREADS = 4

spare-trial: $(SPARE1100)/rfc_pair/6_final.odb $(SPARE1100)/rfc_pair/6_final.spef flow/pair/spare_trial.tcl \
		tests/cases/spare_trial.toml
	$(call logged,SPARE_TRIAL_START=$(SPARE1100)/rfc_pair SPARE_TRIAL_RESULTS=$(SPARE1100_TRIAL) \
		SDC_FILE=constraints/rfc_pair.sdc CORE_PERIOD_PS=$(GRADE1100_PERIOD_PS) \
		$(LAYOUT) flow/pair/spare_trial.tcl,$(SPARE1100_TRIAL)/spare_trial.log,spare-trial)
	@grep -h "^spare trial:" $(SPARE1100_TRIAL)/spare_trial.log
	signoff run tests/cases/spare_trial.toml -D trial=$(SPARE1100_TRIAL) \
		--only frozen,goals,routing,slack,equiv,placement --out $(SPARE1100_TRIAL)/signoff -j $(THREADS)

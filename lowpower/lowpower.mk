# Release 1.6: release 1.5's design with the step schedule mended, laid out anew
#
# Release 1.4's function (ECO 1's and ECO 2's patches on a copy of the
# sources), with the clock gates of lowpower/gated_clocks.patch and the mended
# step schedule of fixes/step_period_rtl.patch after them, synthesized from
# RTL and laid out at both levels at the speed grade's period of 909 ps, with
# the spare clusters of the plan document (sections "Spare cells" and
# "Power"). This Makefile runs again in the build folder build/lp, with SPARES
# set and with the top's setup repair limited to paths that miss its margin.

.PHONY: lp-sources flow-lp signoff-pair-lp signoff-top-lp checks-lp spares-final-lp lef-pins-lp \
	equivalence-pair-lp handoff-1.6 picture-lp ci-lp ci-xprop-lp synth-top-lp spare-table-lp \
	check-selftest-lp

LP = build/lp
LP_SRC = $(LP)/src
LP_PATCHES = eco/eco1_rtl.patch eco/eco1_tb.patch eco/eco2_rtl.patch eco/eco2_tb.patch lowpower/gated_clocks.patch \
	fixes/step_period_rtl.patch fixes/step_period_tb.patch
LP_TABLES = doc/tables/1.6
# The partition keeps release 1.0's outline (core and die in um).
LP_PERIOD_PS = 909
LP_CORE = 0.54 0.54 57.672 68.580
LP_DIE = 0 0 58.212 69.120
LP_MAKE = $(MAKE) --no-print-directory BUILD=$(LP) SRC=$(LP_SRC)/ SPARES=1 SPARE_BALANCE=1 RING_REGION=18 TEST_MODE_STATIC=1 BAND_KEEPOUT=1 SETUP_REPAIR=failing \
	CORE_PERIOD_PS=$(LP_PERIOD_PS) PAIR_CONFIG=rfc_pair_lp TOP_CONFIG=rfc_top_lp \
	HANDOFF_TABLES=$(LP_TABLES) CORE_AREA="$(LP_CORE)" DIE_AREA="$(LP_DIE)"

# A copy of rtl/ and tb/ with patches applied in order, redone when the
# sources or the patches change
define patched_copy
$(1)/sources.sha: FORCE
	$$(call stamp,$$(sort $$(wildcard rtl/*/*.sv rtl/*/*.v tb/*.sv)) $(2),$(3))

$(1)/applied: $(1)/sources.sha
	@rm -rf $(1)/rtl $(1)/tb
	@cp -r rtl tb $(1)/
	@for patch in $(2); do patch -s -p1 -d $(1) < $$$$patch || exit 1; done
	@echo "$(3): $(2) applied to a copy in $(1)"
	@touch $$@
endef

# patched copy of the sources: ECO 1's patches, ECO 2's, the clock gates and
# the step schedule's mend
$(eval $(call patched_copy,$(LP_SRC),$(LP_PATCHES),lp))

lp-sources: $(LP_SRC)/applied

# both levels to GDS, with the partition's abstract and views
flow-lp: $(LP_SRC)/applied
	$(LP_MAKE) gds-pair abstract-pair gds-top

# sign-off of both levels against release 1.0's final DEFs
signoff-pair-lp: $(LP_SRC)/applied $(PAIR)/6_final.odb
	$(LP_MAKE) signoff-pair

signoff-top-lp: $(LP_SRC)/applied frozen-start
	$(LP_MAKE) abstract-pair gds-top
	$(LP_MAKE) signoff-top

# The spare rules on both final layouts, where repair has added cells since
# the spare stage.
spares-final-lp: $(LP)/rfc_pair/6_final.def $(LP)/rfc_top/6_final.def scripts/spare_rules.tcl scripts/spare_check.tcl
	$(call logged,CHECK_LEVEL=pair CHECK_DEF=$(LP)/rfc_pair/6_final.def $(LAYOUT) scripts/spare_rules.tcl,$(LP)/checks/spares_pair.log,spares-final-lp pair)
	@grep -h "^targets:" $(LP)/checks/spares_pair.log
	$(call logged,CHECK_LEVEL=top CHECK_DEF=$(LP)/rfc_top/6_final.def \
		PAIR_LEF=$(LP)/rfc_pair/abstract/rfc_pair.lef $(LAYOUT) scripts/spare_rules.tcl,$(LP)/checks/spares_top.log,spares-final-lp top)
	@grep -h "^targets:" $(LP)/checks/spares_top.log

# The project's own checks on the final netlists and layouts, on the patched
# RTL: reset X, scan shift through every chain as the spare stage reports
# them, SLVT share, clock trees and flat timing across both levels in func and
# shift at SS and FF with the partition's one constraint set. The spare rules'
# self-test and the rules on the final layouts run first.
LP_CHECKS = check-xprop check-scan-pair check-scan-top check-slvt check-clocks check-flat

checks-lp: $(LP_SRC)/applied selftest-spares spares-final-lp
	$(LP_MAKE) -k $(LP_CHECKS) CHECKS=$(LP)/checks CHECK_PAIR_NETLIST=$(LP)/rfc_pair/6_final.v \
		CHECK_TOP_NETLIST=$(LP)/rfc_top/6_final.v \
		CHECK_PAIR_STITCH_LOG=$(LP)/rfc_pair/logs/spares.log \
		CHECK_TOP_STITCH_LOG=$(LP)/rfc_top/logs/spares.log

# Each own check's self-test on bad copies of release 1.6's layouts and
# sign-off runs; the reset-X check's on release 1.0's RTL.
check-selftest-lp: $(LP_SRC)/applied
	$(MAKE) --no-print-directory check-selftest CHECKS=$(LP)/checks CHECK_PAIR_NETLIST=$(LP)/rfc_pair/6_final.v \
		CHECK_PAIR_STITCH_LOG=$(LP)/rfc_pair/logs/spares.log CHECK_PRECTS_DEF=$(LP)/rfc_pair/spares.def \
		CHECK_PAIR_SIGNOFF=build/signoff/rfc_pair_lp CHECK_TOP_SIGNOFF=build/signoff/rfc_top_lp

# The abstract keeps release 1.0's pins, shape for shape.
lef-pins-lp: $(PAIR_VIEWS)/rfc_pair.lef
	$(LP_MAKE) abstract-pair
	python3 scripts/lef_pins.py $(PAIR_VIEWS)/rfc_pair.lef $(LP)/rfc_pair/abstract/rfc_pair.lef

# the partition's placed netlist proved equal to the patched RTL
equivalence-pair-lp: $(LP_SRC)/applied
	$(LP_MAKE) equivalence-pair

# Hand-off views of release 1.6: both GDS, the abstract with its pins checked
# against release 1.0's, the three Liberty views, netlists, parasitics at each
# corner, one SDC per level and mode, and the pin-order and view tables under
# doc/tables/1.6.
handoff-1.6: $(LP_SRC)/applied lef-pins-lp
	$(LP_MAKE) handoff-views HANDOFF_PAIR_RUN=release-1.6 HANDOFF_TOP_RUN=release-1.6

# The spare table of each level, from its final layout.
LP_RUN ?= lp
LP_SPARE_TABLE = python3 scripts/spare_table.py --command "make spare-table-lp"
spare-table-lp: $(LP)/rfc_pair/6_final.def $(LP)/rfc_top/6_final.def $(LP)/rfc_pair/abstract/rfc_pair.lef \
		scripts/spare_table.py
	@mkdir -p $(LP_TABLES)
	$(LP_SPARE_TABLE) $(addprefix --lef ,$(PAIR_LEFS)) --core "$(LP_CORE)" --plan flow/pair/spare_plan.tcl \
		--out $(LP_TABLES)/spares_pair.rst $(LP)/rfc_pair/6_final.def $(LP_RUN)
	$(LP_SPARE_TABLE) $(addprefix --lef ,$(TOP_LEFS) $(LP)/rfc_pair/abstract/rfc_pair.lef) \
		--plan flow/top/spare_plan.tcl --out $(LP_TABLES)/spares_top.rst $(LP)/rfc_top/6_final.def $(LP_RUN)

# pictures of both final layouts with the spare clusters marked
picture-lp: THREADS = 4

picture-lp: $(LP)/rfc_pair/6_final.def $(LP)/rfc_top/6_final.def $(LP)/rfc_pair/abstract/rfc_pair.lef \
		flow/common/spare_picture.tcl flow/common/picture.tcl
	@mkdir -p doc/images
	$(call logged,PICTURE_DEF=$(LP)/rfc_pair/6_final.def PICTURE_FILE=doc/images/rfc_pair_lp.png \
		PICTURE_LEFS="$(PAIR_LEFS)" PICTURE_RESOLUTION=0.08 PICTURE_COMMAND="make picture-lp" \
		$(PICTURE) flow/common/spare_picture.tcl,$(LP)/rfc_pair/logs/picture_lp.log,picture-pair-lp)
	$(call logged,PICTURE_DEF=$(LP)/rfc_top/6_final.def PICTURE_FILE=doc/images/rfc_top_lp.png \
		PICTURE_LEFS="$(TOP_LEFS) $(LP)/rfc_pair/abstract/rfc_pair.lef" PICTURE_RESOLUTION=0.2 \
		PICTURE_COMMAND="make picture-lp" \
		$(PICTURE) flow/common/spare_picture.tcl,$(LP)/rfc_top/logs/picture_lp.log,picture-top-lp)

# Power by group and by cell kind of both levels, from their sign-off runs.
# LP_POWER_RUN names the run in the tables.
.PHONY: power-table-lp selftest-power-table
LP_POWER_RUN ?= lp
power-table-lp: scripts/power_table.py
	@mkdir -p $(LP_TABLES)
	python3 scripts/power_table.py --level pair --signoff build/signoff/rfc_pair_lp --run $(LP_POWER_RUN) \
		--out $(LP_TABLES)/power_pair.rst --tsv $(LP_TABLES)/power_pair.tsv
	python3 scripts/power_table.py --level top --signoff build/signoff/rfc_top_lp --pair-signoff build/signoff/rfc_pair_lp \
		--run $(LP_POWER_RUN) --out $(LP_TABLES)/power_top.rst --tsv $(LP_TABLES)/power_top.tsv

# The table must fail on an instance table with a row removed or garbled.
selftest-power-table: scripts/power_table.py
	python3 scripts/power_table.py --selftest

# CI's share: the partition through its spare stage with the spare rules,
# and the rules' self-test on it
ci-lp: $(LP_SRC)/applied
	$(LP_MAKE) $(LP)/rfc_pair/spares.targets
	$(MAKE) --no-print-directory selftest-spares

# reset X on the patched RTL, and the top's synthesis for its early sign-off
ci-xprop-lp: $(LP_SRC)/applied
	$(LP_MAKE) check-xprop-rtl CHECKS=$(LP)/checks

synth-top-lp: $(LP_SRC)/applied
	$(LP_MAKE) synth-top

# The spare rules' self-test. The rules pass the partition's spare stage and
# fail on copies of it broken one way each, for the rule that the break
# offends (tests/cases/spare_bad_def.py).
SPARE_GOOD_DEF = $(LP)/rfc_pair/spares.def
SPARE_SELFTEST = $(LP)/checks/selftest
SPARE_BAD_DEF = python3 tests/cases/spare_bad_def.py $(SPARE_GOOD_DEF)
SPARE_RULES = CHECK_SPARES=1 $(LAYOUT) scripts/pair_check_floorplan.tcl
SELFTEST_SPARES = selftest-spares-placed selftest-spares-untied selftest-spares-renamed selftest-spares-moved \
	selftest-spares-reach

.PHONY: selftest-spares selftest-spares-good $(SELFTEST_SPARES)
selftest-spares selftest-spares-good $(SELFTEST_SPARES): SELFTEST = $(SPARE_SELFTEST)
selftest-spares selftest-spares-good $(SELFTEST_SPARES): THREADS = 4

selftest-spares: selftest-spares-good $(SELFTEST_SPARES)
	@echo "selftest-spares: PASS, the spare rules pass the spare stage and fail on each bad copy"

$(SPARE_GOOD_DEF): $(LP_SRC)/applied
	$(LP_MAKE) $(LP)/rfc_pair/spares.targets

selftest-spares-good: $(SPARE_GOOD_DEF)
	$(call logged,CHECK_DEF=$(SPARE_GOOD_DEF) $(SPARE_RULES),$(SPARE_SELFTEST)/$@.log,$@)
	@echo "$@: passed, $$(grep -m 1 '^targets: largest distance' $(SPARE_SELFTEST)/$@.log)"

# a spare gate PLACED, not FIXED
selftest-spares-placed: $(SPARE_GOOD_DEF)
	@mkdir -p $(SPARE_SELFTEST)
	@$(SPARE_BAD_DEF) $(SPARE_SELFTEST)/placed.def placed spare_g11_ao33x2_0
	$(call expect_failure,$@,CHECK_DEF=$(SPARE_SELFTEST)/placed.def $(SPARE_RULES),spare cell spare_g11_ao33x2_0 is PLACED)

# a spare input off its tie net, on a net of the logic
selftest-spares-untied: $(SPARE_GOOD_DEF)
	@mkdir -p $(SPARE_SELFTEST)
	@$(SPARE_BAD_DEF) $(SPARE_SELFTEST)/untied.def untied spare_g11_ao33x2_0/A1
	$(call expect_failure,$@,CHECK_DEF=$(SPARE_SELFTEST)/untied.def $(SPARE_RULES),spare input spare_g11_ao33x2_0/A1 is not tied by a tie cell of cluster g11)

# a spare gate renamed out of its cluster
selftest-spares-renamed: $(SPARE_GOOD_DEF)
	@mkdir -p $(SPARE_SELFTEST)
	@$(SPARE_BAD_DEF) $(SPARE_SELFTEST)/renamed.def renamed spare_g11_xor2x2_0
	$(call expect_failure,$@,CHECK_DEF=$(SPARE_SELFTEST)/renamed.def $(SPARE_RULES),spare cell spare_zz_xor2x2_0 is of no cluster or kind of the plan)

# a spare gate 20 um west of its cluster
selftest-spares-moved: $(SPARE_GOOD_DEF)
	@mkdir -p $(SPARE_SELFTEST)
	@$(SPARE_BAD_DEF) $(SPARE_SELFTEST)/moved.def moved spare_g11_invx2_0 -20 0
	$(call expect_failure,$@,CHECK_DEF=$(SPARE_SELFTEST)/moved.def $(SPARE_RULES),spare cell spare_g11_invx2_0 lies [0-9.]* um from its cluster)

# the south-west cluster moved 20 um north-east, which leaves the corner
# farther than the plan's reach from every cluster
selftest-spares-reach: $(SPARE_GOOD_DEF)
	@mkdir -p $(SPARE_SELFTEST)
	@$(SPARE_BAD_DEF) $(SPARE_SELFTEST)/reach.def moved g00 20 20
	$(call expect_failure,$@,CHECK_DEF=$(SPARE_SELFTEST)/reach.def $(SPARE_RULES),a cell lies [0-9.]* um from the nearest cluster)

# lockstep check of the gated partition against release 1.4's
-include lowpower/lockstep.mk
-include lowpower/read_use.mk

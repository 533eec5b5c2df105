# Release 1.5: release 1.4's function laid out anew at lower power
#
# Release 1.4's function (ECO 1's and ECO 2's patches on a copy of the
# sources), with the clock gates of lowpower/gated_clocks.patch after them,
# synthesized from RTL and laid out again at both levels at the grade's
# period of 909 ps, with the spare clusters of release 1.3 (plan document,
# sections "Spare cells" and "Power"). This Makefile runs again in the build
# folder build/lp, with SPARES set and with the top's setup repair limited to
# paths that miss its margin.

.PHONY: lp-sources flow-lp signoff-pair-lp signoff-top-lp checks-lp spares-final-lp lef-pins-lp \
	equivalence-pair-lp handoff-1.5 picture-lp ci-lp spare-table-lp

LP = build/lp
LP_SRC = $(LP)/src
LP_PATCHES = eco/eco1_rtl.patch eco/eco1_tb.patch eco/eco2_rtl.patch eco/eco2_tb.patch lowpower/gated_clocks.patch
LP_INPUTS = $(sort $(wildcard rtl/*/*.sv rtl/*/*.v tb/*.sv)) $(LP_PATCHES)
LP_TABLES = doc/tables/1.5
LP_MAKE = $(MAKE) --no-print-directory BUILD=$(LP) SRC=$(LP_SRC)/ SPARES=1 SPARE_BALANCE=1 RING_REGION=18 TEST_MODE_STATIC=1 BAND_KEEPOUT=1 SETUP_REPAIR=failing \
	CORE_PERIOD_PS=$(GRADE1100_PERIOD_PS) PAIR_CONFIG=rfc_pair_lp TOP_CONFIG=rfc_top_lp \
	HANDOFF_TABLES=$(LP_TABLES) CORE_AREA="$(GRADE1100_CORE)" DIE_AREA="$(GRADE1100_DIE)"

# patched copy of the sources: ECO 1's patches, ECO 2's, then the clock gates
$(LP_SRC)/sources.sha: FORCE
	$(call stamp,$(LP_INPUTS),lp)

$(LP_SRC)/applied: $(LP_SRC)/sources.sha
	@rm -rf $(LP_SRC)/rtl $(LP_SRC)/tb
	@cp -r rtl tb $(LP_SRC)/
	@for patch in $(LP_PATCHES); do patch -s -p1 -d $(LP_SRC) < $$patch || exit 1; done
	@echo "lp: $(LP_PATCHES) applied to a copy in $(LP_SRC)"
	@touch $@

lp-sources: $(LP_SRC)/applied

# both levels to GDS, with the partition's abstract and views
flow-lp: $(LP_SRC)/applied
	$(LP_MAKE) gds-pair abstract-pair gds-top

# sign-off of both levels against release 1.0's final DEFs
signoff-pair-lp: $(LP_SRC)/applied $(PAIR)/6_final.odb
	$(LP_MAKE) signoff-pair

signoff-top-lp: $(LP_SRC)/applied $(TOP)/6_final.odb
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

# The project's own checks on the final netlists and layouts, as for release
# 1.3, on the patched RTL: reset X, scan shift through every chain as the
# spare stage reports them, SLVT share, clock trees and flat timing across
# both levels in func and shift at SS and FF.
checks-lp: $(LP_SRC)/applied spares-final-lp
	$(LP_MAKE) -k $(GRADE1100_CHECKS) CHECKS=$(LP)/checks CHECK_PAIR_NETLIST=$(LP)/rfc_pair/6_final.v \
		CHECK_TOP_NETLIST=$(LP)/rfc_top/6_final.v \
		CHECK_PAIR_STITCH_LOG=$(LP)/rfc_pair/logs/spares.log \
		CHECK_TOP_STITCH_LOG=$(LP)/rfc_top/logs/spares.log

# The abstract keeps release 1.0's pins, shape for shape.
lef-pins-lp: $(PAIR_VIEWS)/rfc_pair.lef
	$(LP_MAKE) abstract-pair
	python3 scripts/lef_pins.py $(PAIR_VIEWS)/rfc_pair.lef $(LP)/rfc_pair/abstract/rfc_pair.lef

# the partition's placed netlist proved equal to the patched RTL
equivalence-pair-lp: $(LP_SRC)/applied
	$(LP_MAKE) equivalence-pair

# Hand-off views of release 1.5, as for release 1.3, with its tables under
# doc/tables/1.5.
handoff-1.5: $(LP_SRC)/applied lef-pins-lp
	$(LP_MAKE) handoff-views HANDOFF_PAIR_RUN=release-1.5 HANDOFF_TOP_RUN=release-1.5

# The spare table of each level, from its final layout.
LP_RUN ?= lp
LP_SPARE_TABLE = python3 scripts/spare_table.py --command "make spare-table-lp"
spare-table-lp: $(LP)/rfc_pair/6_final.def $(LP)/rfc_top/6_final.def $(LP)/rfc_pair/abstract/rfc_pair.lef \
		scripts/spare_table.py
	@mkdir -p $(LP_TABLES)
	$(LP_SPARE_TABLE) $(addprefix --lef ,$(PAIR_LEFS)) --core "$(GRADE1100_CORE)" --plan flow/pair/spare_plan.tcl \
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

# CI's share: the patched copy of the sources
ci-lp: $(LP_SRC)/applied

# lockstep check of the gated partition against release 1.4's
-include lowpower/lockstep.mk
-include lowpower/read_use.mk

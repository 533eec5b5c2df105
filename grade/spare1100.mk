# Release 1.3: the speed grade of 1,100 MHz with spare cells
#
# Release 1.2's design (release 1.1's function at a core clock of 909 ps)
# laid out again at both levels with the spare clusters of the plan document
# (section "Spare cells") in their base layers. This Makefile runs again in a
# build folder of its own, with SPARES set, so that each level's clock tree
# starts from its spare stage.

.PHONY: flow-spare signoff-pair-spare signoff-top-spare checks-spare lef-pins-spare spares-spare \
	picture-spare spare-table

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

# The project's own checks on the final netlists and layouts, as for the
# grade; the scan check takes the chains as the spare stage reports them.
checks-spare: $(ECO1_SRC)/applied
	$(SPARE1100_MAKE) -k $(GRADE1100_CHECKS) CHECK_PAIR_NETLIST=$(SPARE1100)/rfc_pair/6_final.v \
		CHECK_TOP_NETLIST=$(SPARE1100)/rfc_top/6_final.v \
		CHECK_PAIR_STITCH_LOG=$(SPARE1100)/rfc_pair/logs/spares.log \
		CHECK_TOP_STITCH_LOG=$(SPARE1100)/rfc_top/logs/spares.log

# The abstract keeps release 1.0's pins, shape for shape.
lef-pins-spare: $(PAIR_VIEWS)/rfc_pair.lef
	$(SPARE1100_MAKE) abstract-pair
	python3 scripts/lef_pins.py $(PAIR_VIEWS)/rfc_pair.lef $(SPARE1100)/rfc_pair/abstract/rfc_pair.lef

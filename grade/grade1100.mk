# Release 1.2: the speed grade of 1,100 MHz
#
# Release 1.1's function (the patched copy of the sources that eco/eco1.mk
# makes) laid out anew at both levels with a core clock of 909 ps, through
# the same stages as release 1.0. This Makefile runs again in a build folder
# of its own, with the grade's period in CORE_PERIOD_PS, which both SDCs read.

.PHONY: flow-1100 signoff-pair-1100 signoff-top-1100 checks-1100 equivalence-pair-1100 lef-pins-1100 \
	handoff-1.2 picture-1100 buses-1100

GRADE1100 = build/g1100
GRADE1100_PERIOD_PS = 909
GRADE1100_TABLES = doc/tables/1.2
# The partition keeps release 1.0's outline (core and die in um).
GRADE1100_CORE = 0.54 0.54 57.672 68.580
GRADE1100_DIE = 0 0 58.212 69.120
GRADE1100_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE1100) SRC=$(ECO1_SRC)/ \
	CORE_PERIOD_PS=$(GRADE1100_PERIOD_PS) PAIR_CONFIG=rfc_pair_1100 TOP_CONFIG=rfc_top_1100 \
	HANDOFF_TABLES=$(GRADE1100_TABLES) CORE_AREA="$(GRADE1100_CORE)" DIE_AREA="$(GRADE1100_DIE)"

# both levels to GDS, with the partition's abstract and views
flow-1100: $(ECO1_SRC)/applied
	$(GRADE1100_MAKE) gds-pair abstract-pair gds-top

# sign-off of both levels; the top's levels check reads the grade
# partition's report
# Both configurations compare the grade's final DEFs with release 1.0's.
signoff-pair-1100: $(ECO1_SRC)/applied $(PAIR)/6_final.odb
	$(GRADE1100_MAKE) signoff-pair

signoff-top-1100: $(ECO1_SRC)/applied $(TOP)/6_final.odb
	$(GRADE1100_MAKE) abstract-pair gds-top
	$(GRADE1100_MAKE) signoff-top

# The project's own checks on the grade's final netlists and layouts: reset X
# on the patched RTL and both netlists, scan shift through every chain, SLVT
# share, clock trees, and flat timing across both levels in func and shift at
# SS and FF with the partition's one constraint set.
GRADE1100_CHECKS = check-xprop check-scan-pair check-scan-top check-slvt check-clocks check-flat

checks-1100: $(ECO1_SRC)/applied
	$(GRADE1100_MAKE) -k $(GRADE1100_CHECKS) CHECK_PAIR_NETLIST=$(GRADE1100)/rfc_pair/6_final.v \
		CHECK_TOP_NETLIST=$(GRADE1100)/rfc_top/6_final.v

# the partition's placed netlist proved equal to the patched RTL
equivalence-pair-1100: $(ECO1_SRC)/applied
	$(GRADE1100_MAKE) equivalence-pair

# The grade's abstract keeps release 1.0's pins, shape for shape.
lef-pins-1100: $(PAIR_VIEWS)/rfc_pair.lef
	$(GRADE1100_MAKE) abstract-pair
	python3 scripts/lef_pins.py $(PAIR_VIEWS)/rfc_pair.lef $(GRADE1100)/rfc_pair/abstract/rfc_pair.lef

# Hand-off views of release 1.2: both GDS (the top's merged with the grade
# partition), the abstract with its pins checked against release 1.0's, the
# three Liberty views, netlists, parasitics at each corner and one SDC per
# level and mode with the grade's period, and the grade's pin-order and view
# tables under doc/tables/1.2.
handoff-1.2: $(ECO1_SRC)/applied lef-pins-1100
	$(GRADE1100_MAKE) handoff-views HANDOFF_PAIR_RUN=grade-1100 HANDOFF_TOP_RUN=grade-1100

# the grade's port budgets, boundary slack and clock trees as a user of the
# views sees them, into doc/tables/1.2
handoff-check-1100: $(ECO1_SRC)/applied
	$(GRADE1100_MAKE) handoff-check HANDOFF_PAIR_RUN=grade-1100 HANDOFF_TOP_RUN=grade-1100

# the bus plan's table for the grade
buses-1100: $(ECO1_SRC)/applied
	$(GRADE1100_MAKE) bus-plan HANDOFF_TOP_RUN=grade-1100

# layout pictures of both levels
GRADE1100_PICTURES = doc/images/rfc_pair_1100.png doc/images/rfc_top_1100.png

picture-1100: $(ECO1_SRC)/applied
	$(GRADE1100_MAKE) $(GRADE1100)/rfc_pair/6_final.odb $(GRADE1100)/rfc_top/6_final.odb
	$(call logged,PICTURE_DEF=$(GRADE1100)/rfc_pair/6_final.def PICTURE_FILE=doc/images/rfc_pair_1100.png \
		$(PICTURE) flow/pair/picture.tcl,$(GRADE1100)/rfc_pair/logs/picture_routed.log,picture-pair-1100)
	$(call logged,PICTURE_DEF=$(GRADE1100)/rfc_top/6_final.def PICTURE_FILE=doc/images/rfc_top_1100.png \
		PICTURE_LEFS="$(TOP_LEFS) $(GRADE1100)/rfc_pair/abstract/rfc_pair.lef" \
		$(PICTURE) flow/top/picture.tcl,$(GRADE1100)/rfc_top/logs/picture_routed.log,picture-top-1100)

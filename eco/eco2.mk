# ECO 2: adaptation hold and DC hold in metal alone (release 1.4)

.PHONY: eco2-sources synth-pair-eco2 synth-top-eco2

ECO2 = build/eco2
ECO2_SRC = $(ECO2)/src
ECO2_PATCHES = eco/eco1_rtl.patch eco/eco1_tb.patch eco/eco2_rtl.patch eco/eco2_tb.patch
ECO2_INPUTS = $(sort $(wildcard rtl/*/*.sv rtl/*/*.v tb/*.sv)) $(ECO2_PATCHES)

# patched copy of the sources, ECO 1's patches first
$(ECO2_SRC)/sources.sha: FORCE
	$(call stamp,$(ECO2_INPUTS),eco2)

$(ECO2_SRC)/applied: $(ECO2_SRC)/sources.sha
	@rm -rf $(ECO2_SRC)/rtl $(ECO2_SRC)/tb
	@cp -r rtl tb $(ECO2_SRC)/
	@for patch in $(ECO2_PATCHES); do patch -s -p1 -d $(ECO2_SRC) < $$patch || exit 1; done
	@echo "eco2: $(ECO2_PATCHES) applied to a copy in $(ECO2_SRC)"
	@touch $@

eco2-sources: $(ECO2_SRC)/applied

# synthesis of the patched levels at the grade's period, the reference of
# the logic checks
ECO2_SYNTH = $(ECO2)/synth
ECO2_PAIR_RTL = $(addprefix $(ECO2_SRC)/,$(PAIR_RTL))
ECO2_TOP_RTL = $(addprefix $(ECO2_SRC)/,$(TOP_RTL))
ECO2_TOP_LIBS = $(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib) \
	$(SPARE1100)/rfc_pair/abstract/rfc_pair_slow.lib

$(ECO2_SYNTH)/rfc_pair/inputs.sha: FORCE | $(ECO2_SRC)/applied
	$(call stamp,$(ECO2_PAIR_RTL) constraints/rfc_pair.sdc tools/synth.tcl tools/tools.mk,$(PAIR_MACROS) $(GRADE1100_PERIOD_PS))

$(ECO2_SYNTH)/rfc_pair/rfc_pair.v: $(ECO2_SYNTH)/rfc_pair/inputs.sha
	$(call logged,CORE_PERIOD_PS=$(GRADE1100_PERIOD_PS) SYNTH_TOP=rfc_pair SYNTH_OUT=$(ECO2_SYNTH)/rfc_pair \
		SYNTH_THREADS=$(THREADS) SYNTH_FILES="$(ECO2_PAIR_RTL)" SYNTH_SDC=constraints/rfc_pair.sdc \
		SYNTH_BLACKBOXES="$(PAIR_MACROS)" SYNTH_MACRO_LIBS="$(PAIR_MACRO_LIBS)" SYNTH_MACRO_LEFS="$(PAIR_MACRO_LEFS)" \
		$(SYNTHESIS),$(ECO2_SYNTH)/rfc_pair/synth.log,synth-pair-eco2)
	@grep -h "^cells\|^registers\|^area\|^worst" $(ECO2_SYNTH)/rfc_pair/results.txt

$(ECO2_SYNTH)/rfc_top/inputs.sha: FORCE | $(ECO2_SRC)/applied $(SPARE1100)/rfc_pair/abstract/rfc_pair_slow.lib
	$(call stamp,$(ECO2_TOP_RTL) constraints/rfc_top.sdc tools/synth.tcl tools/tools.mk $(ECO2_TOP_LIBS),$(TOP_MACROS) rfc_pair $(GRADE1100_PERIOD_PS))

$(ECO2_SYNTH)/rfc_top/rfc_top.v: $(ECO2_SYNTH)/rfc_top/inputs.sha
	$(call logged,CORE_PERIOD_PS=$(GRADE1100_PERIOD_PS) SYNTH_TOP=rfc_top SYNTH_OUT=$(ECO2_SYNTH)/rfc_top \
		SYNTH_THREADS=$(THREADS) SYNTH_FILES="$(ECO2_TOP_RTL)" SYNTH_SDC=constraints/rfc_top.sdc \
		SYNTH_BLACKBOXES="$(TOP_MACROS) rfc_pair" SYNTH_MACRO_LIBS="$(ECO2_TOP_LIBS)" SYNTH_MACRO_LEFS="$(TOP_MACRO_LEFS)" \
		$(SYNTHESIS),$(ECO2_SYNTH)/rfc_top/synth.log,synth-top-eco2)
	@grep -h "^cells\|^registers\|^area\|^worst" $(ECO2_SYNTH)/rfc_top/results.txt

synth-pair-eco2: $(ECO2_SYNTH)/rfc_pair/rfc_pair.v
synth-top-eco2: $(ECO2_SYNTH)/rfc_top/rfc_top.v

# The metal-only change of each level, on a copy of release 1.3's routed
# database. The top's timing takes the ECO partition's views.
.PHONY: eco-pair-eco2 eco-top-eco2 gds-pair-eco2 gds-top-eco2 abstract-pair-eco2 lef-pins-eco2

ECO2_PAIR = $(ECO2)/rfc_pair
ECO2_TOP = $(ECO2)/rfc_top
ECO2_VIEWS = $(ECO2_PAIR)/abstract
ECO2_PAIR_LIBS = $(foreach corner,$(PAIR_CORNERS),$(ECO2_VIEWS)/rfc_pair_$(corner).lib)
ECO2_STAGE = flow/common/metal_eco.tcl flow/common/save.tcl flow/common/libraries.tcl

$(ECO2_PAIR)/6_final.sha: FORCE | $(SPARE1100)/rfc_pair/6_final.odb
	$(call stamp,$(SPARE1100)/rfc_pair/6_final.odb eco/eco2_pair.tcl $(ECO2_STAGE) $(PAIR_COMMON),$(GRADE1100_PERIOD_PS))

$(ECO2_PAIR)/6_final.odb: $(ECO2_PAIR)/6_final.sha
	$(call logged,ECO_LEVEL=pair ECO_START=$(SPARE1100)/rfc_pair/6_final.odb ECO_LIST=eco/eco2_pair.tcl \
		RESULTS_DIR=$(ECO2_PAIR) REPORTS_DIR=$(ECO2_PAIR)/reports SDC_FILE=constraints/rfc_pair.sdc \
		CORE_PERIOD_PS=$(GRADE1100_PERIOD_PS) $(LAYOUT) flow/common/metal_eco.tcl,$(ECO2_PAIR)/logs/metal_eco.log,eco-pair-eco2)
	@grep -h "^metal eco: .*\(router\|instances before\|used\|slack\)\|^6_final: .*corner" $(ECO2_PAIR)/logs/metal_eco.log

eco-pair-eco2: $(ECO2_PAIR)/6_final.odb

$(ECO2_PAIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(call logged,$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(PAIR_LEFS) --reference-dir $(ECO2_PAIR),$(ECO2_PAIR)/logs/klayout_tech.log,klayout tech eco2)

$(ECO2_PAIR)/6_final.gds: $(ECO2_PAIR)/6_final.odb $(ECO2_PAIR)/klayout.lyt
	$(call logged,GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -rd design_name=rfc_pair \
		-rd in_def=$(ECO2_PAIR)/6_final.def -rd in_files="$(PAIR_CELL_GDS)" -rd seal_file="" -rd layer_map="" \
		-rd tech_file=$(ECO2_PAIR)/klayout.lyt -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py,$(ECO2_PAIR)/logs/gds.log,gds eco2)
	@grep -h "ERROR\|WARNING" $(ECO2_PAIR)/logs/gds.log || true

gds-pair-eco2: $(ECO2_PAIR)/6_final.gds

# the partition's abstract and views, one corner a session
$(ECO2_VIEWS)/rfc_pair_%.lib: $(ECO2_PAIR)/6_final.odb $(SPARE1100)/rfc_pair/abstract/rfc_pair_views.sdc flow/pair/abstract.tcl
	$(call logged,ABSTRACT_CORNER=$* ABSTRACT_SDC=$(SPARE1100)/rfc_pair/abstract/rfc_pair_views.sdc \
		CORE_PERIOD_PS=$(GRADE1100_PERIOD_PS) RESULTS_DIR=$(ECO2_PAIR) $(LAYOUT) \
		flow/pair/abstract.tcl,$(ECO2_PAIR)/logs/abstract.$*.log,abstract eco2 $*)

$(ECO2_VIEWS)/rfc_pair.lef: $(ECO2_VIEWS)/rfc_pair_slow.lib

abstract-pair-eco2: $(ECO2_VIEWS)/rfc_pair.lef $(ECO2_PAIR_LIBS)

# The ECO's abstract must keep release 1.0's pins, shape for shape.
lef-pins-eco2: $(ECO2_VIEWS)/rfc_pair.lef $(PAIR_VIEWS)/rfc_pair.lef
	python3 scripts/lef_pins.py $(PAIR_VIEWS)/rfc_pair.lef $(ECO2_VIEWS)/rfc_pair.lef

$(ECO2_TOP)/6_final.sha: FORCE | $(SPARE1100)/rfc_top/6_final.odb $(ECO2_PAIR_LIBS)
	$(call stamp,$(SPARE1100)/rfc_top/6_final.odb eco/eco2_top.tcl $(ECO2_STAGE) flow/top/config.tcl \
		flow/top/libraries.tcl constraints/rfc_top.sdc $(ECO2_PAIR_LIBS),$(GRADE1100_PERIOD_PS))

$(ECO2_TOP)/6_final.odb: $(ECO2_TOP)/6_final.sha
	$(call logged,ECO_LEVEL=top ECO_START=$(SPARE1100)/rfc_top/6_final.odb ECO_LIST=eco/eco2_top.tcl \
		RESULTS_DIR=$(ECO2_TOP) REPORTS_DIR=$(ECO2_TOP)/reports SDC_FILE=constraints/rfc_top.sdc \
		PAIR_LIB_SLOW=$(ECO2_VIEWS)/rfc_pair_slow.lib PAIR_LIB_FAST=$(ECO2_VIEWS)/rfc_pair_fast.lib \
		CORE_PERIOD_PS=$(GRADE1100_PERIOD_PS) $(LAYOUT) flow/common/metal_eco.tcl,$(ECO2_TOP)/logs/metal_eco.log,eco-top-eco2)
	@grep -h "^metal eco: .*\(router\|instances before\|used\|slack\)\|^6_final: .*corner" $(ECO2_TOP)/logs/metal_eco.log

eco-top-eco2: $(ECO2_TOP)/6_final.odb

$(ECO2_TOP)/gds.sha: FORCE | $(ECO2_TOP)/6_final.odb $(ECO2_PAIR)/6_final.gds
	$(call stamp,$(ECO2_TOP)/6_final.def $(ECO2_VIEWS)/rfc_pair.lef $(ECO2_PAIR)/6_final.gds flow/top/gds.py)

$(ECO2_TOP)/6_final.gds: $(ECO2_TOP)/gds.sha
	$(call logged,$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(ECO2_TOP)/klayout.lyt --lef-files $(TOP_LEFS) $(ECO2_VIEWS)/rfc_pair.lef --reference-dir $(ECO2_TOP),$(ECO2_TOP)/logs/klayout_tech.log,klayout tech top eco2)
	$(call logged,$(PYTHON_EXE) flow/top/gds.py --tech $(ECO2_TOP)/klayout.lyt --def $(ECO2_TOP)/6_final.def --top rfc_top \
		--cells $(TOP_CELL_GDS) --block $(ECO2_PAIR)/6_final.gds --allow-empty 'fakeram_.*|fakeregfile_.*' \
		--out $@,$(ECO2_TOP)/logs/gds.log,gds-top-eco2)
	@grep -h "^gds:" $(ECO2_TOP)/logs/gds.log

gds-top-eco2: $(ECO2_TOP)/6_final.gds

# The spare rules on both ECO layouts, the used spares counted as used
.PHONY: spares-eco2 selftest-spares-eco2
spares-eco2: $(ECO2_PAIR)/6_final.odb $(ECO2_TOP)/6_final.odb scripts/spare_rules.tcl scripts/spare_check.tcl
	$(call logged,CHECK_LEVEL=pair CHECK_DEF=$(ECO2_PAIR)/6_final.def SPARE_USED=$(ECO2_PAIR)/eco_spares.txt \
		$(LAYOUT) scripts/spare_rules.tcl,$(ECO2)/checks/spares_pair.log,spares-eco2 pair)
	@grep -h "^targets:" $(ECO2)/checks/spares_pair.log
	$(call logged,CHECK_LEVEL=top CHECK_DEF=$(ECO2_TOP)/6_final.def SPARE_USED=$(ECO2_TOP)/eco_spares.txt \
		PAIR_LEF=$(ECO2_VIEWS)/rfc_pair.lef $(LAYOUT) scripts/spare_rules.tcl,$(ECO2)/checks/spares_top.log,spares-eco2 top)
	@grep -h "^targets:" $(ECO2)/checks/spares_top.log

# The same rules fail on the ECO partition when its record leaves out one
# used spare, whose output then drives logic as a free spare's must not.
selftest-spares-eco2: $(ECO2_PAIR)/6_final.odb
	@mkdir -p $(SELFTEST)
	sed 1d $(ECO2_PAIR)/eco_spares.txt > $(SELFTEST)/eco2_spares_short.txt
	$(call expect_failure,$@,env CHECK_LEVEL=pair CHECK_DEF=$(ECO2_PAIR)/6_final.def \
		SPARE_USED=$(SELFTEST)/eco2_spares_short.txt $(LAYOUT) scripts/spare_rules.tcl,targets: FAIL)

# sign-off of both levels of release 1.4
.PHONY: signoff-pair-eco2 signoff-top-eco2 checks-eco2 equivalence-pair-eco2
signoff-pair-eco2: $(ECO2_PAIR)/6_final.gds $(ECO2_SYNTH)/rfc_pair/rfc_pair.v $(ECO2_SRC)/applied
	signoff run signoff/rfc_pair_eco2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-top-eco2: $(ECO2_TOP)/6_final.gds $(ECO2_VIEWS)/rfc_pair.lef $(ECO2_PAIR_LIBS) \
		$(ECO2_SYNTH)/rfc_top/rfc_top.v $(ECO2_SRC)/applied
	signoff run signoff/rfc_top_eco2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# The project's own checks on release 1.4: reset X on the patched RTL and the
# ECO netlists, scan shift through every chain, SLVT share, clock trees and
# flat timing across both levels, after the spare rules on both layouts. The
# chains are release 1.3's, as its spare stage reports them.
ECO2_MAKE = $(MAKE) --no-print-directory BUILD=$(SPARE1100) SRC=$(ECO2_SRC)/ SPARES=1 \
	CORE_PERIOD_PS=$(GRADE1100_PERIOD_PS) PAIR_CONFIG=rfc_pair_eco2 TOP_CONFIG=rfc_top_eco2
ECO2_CHECK_VARS = CHECKS=$(ECO2)/checks CHECK_PAIR_NETLIST=$(ECO2_PAIR)/6_final.v \
	CHECK_TOP_NETLIST=$(ECO2_TOP)/6_final.v CHECK_PAIR_STITCH_LOG=$(SPARE1100)/rfc_pair/logs/spares.log \
	CHECK_TOP_STITCH_LOG=$(SPARE1100)/rfc_top/logs/spares.log CHECK_PAIR_DEF=$(ECO2_PAIR)/6_final.def \
	CHECK_TOP_DEF=$(ECO2_TOP)/6_final.def CHECK_PAIR_LEF=$(ECO2_VIEWS)/rfc_pair.lef \
	CHECK_PAIR_LIB=$(ECO2_VIEWS)/rfc_pair_slow.lib

checks-eco2: $(ECO2_SRC)/applied spares-eco2 selftest-spares-eco2 selftest-metal-eco
	$(ECO2_MAKE) -k $(GRADE1100_CHECKS) $(ECO2_CHECK_VARS)

# equivalence of the ECO partition's netlist with the patched RTL
equivalence-pair-eco2: $(ECO2_PAIR)/6_final.odb $(ECO2_SYNTH)/rfc_pair/rfc_pair.v
	$(call logged,THREADS=$(THREADS) $(EQUIVALENCE) rfc_pair $(ECO2_PAIR)/6_final.odb $(ECO2_SYNTH)/rfc_pair \
		"$(ECO2_PAIR_RTL)" "$(PAIR_MACROS)",$(ECO2_PAIR)/logs/equivalence.log,equivalence-pair-eco2)
	@tail -n 3 $(ECO2_PAIR)/logs/equivalence.log

# Hand-off views of release 1.4: both ECO layouts' GDS, netlists, parasitics
# and constraints, the ECO partition's abstract and Liberty views, and the
# tables of views and pin orders under doc/tables/1.4.
.PHONY: handoff-1.4
handoff-1.4: THREADS = 4
ECO2_HANDOFF = $(ECO2)/handoff
ECO2_TABLES = doc/tables/1.4
ECO2_RUN ?= eco2
ECO2_HANDOFF_SPEF = $(foreach level,rfc_pair rfc_top,$(foreach corner,$(HANDOFF_CORNERS),$(ECO2_HANDOFF)/$(level).$(corner).spef))

$(ECO2_HANDOFF)/rfc_pair.slow.spef: $(ECO2_PAIR)/6_final.odb scripts/handoff_spef.tcl
	$(call logged,SPEF_DESIGN=rfc_pair SPEF_DB=$(ECO2_PAIR)/6_final.odb SPEF_OUT=$(ECO2_HANDOFF) $(LAYOUT) \
		scripts/handoff_spef.tcl,$(ECO2_HANDOFF)/logs/spef.rfc_pair.log,spef rfc_pair eco2)

$(ECO2_HANDOFF)/rfc_top.slow.spef: $(ECO2_TOP)/6_final.odb scripts/handoff_spef.tcl
	$(call logged,SPEF_DESIGN=rfc_top SPEF_DB=$(ECO2_TOP)/6_final.odb SPEF_OUT=$(ECO2_HANDOFF) $(LAYOUT) \
		scripts/handoff_spef.tcl,$(ECO2_HANDOFF)/logs/spef.rfc_top.log,spef rfc_top eco2)

handoff-1.4: gds-pair-eco2 abstract-pair-eco2 gds-top-eco2 lef-pins-eco2 $(ECO2_HANDOFF)/rfc_pair.slow.spef \
		$(ECO2_HANDOFF)/rfc_top.slow.spef
	@mkdir -p $(ECO2_HANDOFF) $(ECO2_TABLES)
	python3 scripts/view_arcs.py --logs $(foreach corner,$(PAIR_CORNERS),$(ECO2_PAIR)/logs/abstract.$(corner).log) \
		--sdc $(SPARE1100)/rfc_pair/abstract/rfc_pair_views.sdc --run $(ECO2_RUN) --libs $(ECO2_PAIR_LIBS) \
		--out $(ECO2_TABLES)/rfc_pair_views.rst
	python3 scripts/pin_order.py $(ECO2_PAIR)/6_final.def $(ECO2_TABLES)/rfc_pair_pins.rst --design rfc_pair --run $(ECO2_RUN)
	python3 scripts/pin_order.py $(ECO2_TOP)/6_final.def $(ECO2_TABLES)/rfc_top_pins.rst --design rfc_top \
		--run $(ECO2_RUN) --blocks rfc_pair
	cp $(ECO2_PAIR)/6_final.gds $(ECO2_HANDOFF)/rfc_pair.gds
	cp $(ECO2_PAIR)/6_final.v $(ECO2_HANDOFF)/rfc_pair.v
	cp $(ECO2_VIEWS)/rfc_pair.lef $(ECO2_PAIR_LIBS) $(ECO2_HANDOFF)/
	cp $(ECO2_TOP)/6_final.gds $(ECO2_HANDOFF)/rfc_top.gds
	cp $(ECO2_TOP)/6_final.v $(ECO2_HANDOFF)/rfc_top.v
	@for mode in func shift; do \
		HANDOFF_LEVEL=pair RESULTS_DIR=$(ECO2_PAIR) SDC_FILE=constraints/rfc_pair.sdc HANDOFF_MODE=$$mode \
			CORE_PERIOD_PS=$(GRADE1100_PERIOD_PS) HANDOFF_OUT=$(ECO2_HANDOFF)/rfc_pair.$$mode.sdc $(LAYOUT) \
			flow/common/handoff_sdc.tcl > $(ECO2_HANDOFF)/rfc_pair.$$mode.log 2>&1 \
			|| { tail -n 20 $(ECO2_HANDOFF)/rfc_pair.$$mode.log; exit 1; }; \
		HANDOFF_LEVEL=top RESULTS_DIR=$(ECO2_TOP) SDC_FILE=constraints/rfc_top.sdc CORE_PERIOD_PS=$(GRADE1100_PERIOD_PS) \
			PAIR_LIB_SLOW=$(ECO2_VIEWS)/rfc_pair_slow.lib PAIR_LIB_FAST=$(ECO2_VIEWS)/rfc_pair_fast.lib \
			HANDOFF_MODE=$$mode HANDOFF_OUT=$(ECO2_HANDOFF)/rfc_top.$$mode.sdc $(LAYOUT) flow/common/handoff_sdc.tcl \
			> $(ECO2_HANDOFF)/rfc_top.$$mode.log 2>&1 || { tail -n 20 $(ECO2_HANDOFF)/rfc_top.$$mode.log; exit 1; }; \
		grep -h "^handoff:" $(ECO2_HANDOFF)/rfc_pair.$$mode.log $(ECO2_HANDOFF)/rfc_top.$$mode.log; \
	done
	@ls $(ECO2_HANDOFF)

# pictures of both ECO layouts, the used spares and the rerouted nets marked
.PHONY: picture-eco2
picture-eco2: THREADS = 4

picture-eco2: $(ECO2_PAIR)/6_final.odb $(ECO2_TOP)/6_final.odb $(ECO2_VIEWS)/rfc_pair.lef \
		flow/common/spare_picture.tcl flow/common/picture.tcl
	@mkdir -p doc/images
	$(call logged,PICTURE_DEF=$(ECO2_PAIR)/6_final.def PICTURE_FILE=doc/images/rfc_pair_eco2.png \
		PICTURE_LEFS="$(PAIR_LEFS)" PICTURE_RESOLUTION=0.08 PICTURE_USED=$(ECO2_PAIR)/eco_spares.txt \
		PICTURE_NETS=$(ECO2_PAIR)/eco_nets.txt PICTURE_COMMAND="make picture-eco2" \
		$(PICTURE) flow/common/spare_picture.tcl,$(ECO2_PAIR)/logs/picture.log,picture-pair-eco2)
	$(call logged,PICTURE_DEF=$(ECO2_TOP)/6_final.def PICTURE_FILE=doc/images/rfc_top_eco2.png \
		PICTURE_LEFS="$(TOP_LEFS) $(ECO2_VIEWS)/rfc_pair.lef" PICTURE_RESOLUTION=0.2 \
		PICTURE_USED=$(ECO2_TOP)/eco_spares.txt PICTURE_NETS=$(ECO2_TOP)/eco_nets.txt PICTURE_COMMAND="make picture-eco2" \
		$(PICTURE) flow/common/spare_picture.tcl,$(ECO2_TOP)/logs/picture.log,picture-top-eco2)

# The ECO stage on a change list that names a wrong net: it must stop before
# it changes anything.
.PHONY: selftest-metal-eco
selftest-metal-eco: $(SPARE1100)/rfc_pair/6_final.odb
	@mkdir -p $(SELFTEST)/metal_eco
	sed 's/^connect _13562_ B _02183_ /connect _13562_ B _02184_ /' eco/eco2_pair.tcl > $(SELFTEST)/eco2_pair_wrong_net.tcl
	$(call expect_failure,$@,env ECO_LEVEL=pair ECO_START=$(SPARE1100)/rfc_pair/6_final.odb \
		ECO_LIST=$(SELFTEST)/eco2_pair_wrong_net.tcl RESULTS_DIR=$(SELFTEST)/metal_eco \
		REPORTS_DIR=$(SELFTEST)/metal_eco/reports SDC_FILE=constraints/rfc_pair.sdc \
		CORE_PERIOD_PS=$(GRADE1100_PERIOD_PS) $(LAYOUT) flow/common/metal_eco.tcl,list error: _13562_/B is on _02183_ and not on _02184_)
	@if [ -e $(SELFTEST)/metal_eco/6_final.odb ]; then echo "selftest-metal-eco: FAIL, a database was written"; exit 1; fi


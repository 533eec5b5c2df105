# ECO 1: the error's polarity (release 1.1)

.PHONY: eco1-sources synth-pair-eco1 eco-pair-eco1 gds-pair-eco1 abstract-pair-eco1 gds-top-eco1 \
	signoff-pair-eco1 signoff-top-eco1 lef-pins-eco1 equivalence-pair-eco1 selftest-lef-pins

ECO1 = build/eco1
ECO1_SRC = $(ECO1)/src
ECO1_PATCHES = eco/eco1_rtl.patch eco/eco1_tb.patch
ECO1_INPUTS = $(sort $(wildcard rtl/*/*.sv rtl/*/*.v tb/*.sv)) $(ECO1_PATCHES)

# patched copy of the sources
$(ECO1_SRC)/sources.sha: FORCE
	$(call stamp,$(ECO1_INPUTS),eco1)

$(ECO1_SRC)/applied: $(ECO1_SRC)/sources.sha
	@rm -rf $(ECO1_SRC)/rtl $(ECO1_SRC)/tb
	@cp -r rtl tb $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SRC) < $$patch || exit 1; done
	@echo "eco1: $(ECO1_PATCHES) applied to a copy in $(ECO1_SRC)"
	@touch $@

eco1-sources: $(ECO1_SRC)/applied

# synthesis of the patched partition, as for release 1.0
ECO1_SYNTH = $(ECO1)/synth/rfc_pair
ECO1_PAIR_RTL = $(addprefix $(ECO1_SRC)/,$(PAIR_RTL))

$(ECO1_SYNTH)/inputs.sha: FORCE | $(ECO1_SRC)/applied
	$(call stamp,$(ECO1_PAIR_RTL) constraints/rfc_pair.sdc tools/synth.tcl tools/tools.mk,$(PAIR_MACROS))

$(ECO1_SYNTH)/rfc_pair.v: $(ECO1_SYNTH)/inputs.sha
	$(call logged,SYNTH_TOP=rfc_pair SYNTH_OUT=$(ECO1_SYNTH) SYNTH_THREADS=$(THREADS) \
		SYNTH_FILES="$(ECO1_PAIR_RTL)" SYNTH_SDC=constraints/rfc_pair.sdc SYNTH_BLACKBOXES="$(PAIR_MACROS)" \
		SYNTH_MACRO_LIBS="$(PAIR_MACRO_LIBS)" SYNTH_MACRO_LEFS="$(PAIR_MACRO_LEFS)" \
		$(SYNTHESIS),$(ECO1_SYNTH)/synth.log,synth-pair-eco1)
	@grep -h "^cells\|^registers\|^area\|^worst" $(ECO1_SYNTH)/results.txt

synth-pair-eco1: $(ECO1_SYNTH)/rfc_pair.v

# The patch as database edits: the changed registers' cones of the new
# netlist, cut where a net of the frozen netlist has the same function.
ECO1_PAIR = $(ECO1)/rfc_pair
ECO1_LIBERTY = $(foreach vt,R L SL,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_TT_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_TT_nldm_220122.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_TT_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_TT_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_TT_nldm_220123.lib)

$(ECO1_PAIR)/edits.sha: FORCE | $(PAIR)/6_final.odb $(ECO1_SYNTH)/rfc_pair.v
	$(call stamp,$(PAIR)/6_final.v $(ECO1_SYNTH)/rfc_pair.v scripts/eco_cones.py)

$(ECO1_PAIR)/eco_edits.tcl: $(ECO1_PAIR)/edits.sha
	$(call logged,python3 scripts/eco_cones.py --start $(PAIR)/6_final.v --new $(ECO1_SYNTH)/rfc_pair.v \
		--liberty $(ECO1_LIBERTY) --macro-liberty $(PAIR_MACRO_LIBS) --scan-master SDFHx1_ASAP7_75t_R \
		--ignore-ports 'scan_out*' --tcl $@ --removed $(ECO1_PAIR)/eco_removed.txt,$(ECO1_PAIR)/logs/cones.log,eco cones)
	@grep -h "changed sinks\|cells copied" $(ECO1_PAIR)/logs/cones.log

# The ECO stage on release 1.0's final partition database.
ECO1_PAIR_ENV = RESULTS_DIR=$(ECO1_PAIR) REPORTS_DIR=$(ECO1_PAIR)/reports SDC_FILE=constraints/rfc_pair.sdc

$(ECO1_PAIR)/6_final.sha: FORCE | $(ECO1_PAIR)/eco_edits.tcl
	$(call stamp,$(PAIR)/6_final.odb $(ECO1_PAIR)/eco_edits.tcl $(PAIR_COMMON) flow/pair/eco.tcl \
		flow/common/eco_edits.tcl flow/common/report.tcl $(PAIR)/logs/global_place.log)

$(ECO1_PAIR)/6_final.odb: $(ECO1_PAIR)/6_final.sha
	$(call logged,$(ECO1_PAIR_ENV) ECO_START=$(PAIR)/6_final.odb ECO_EDITS=$(ECO1_PAIR)/eco_edits.tcl \
		ECO_STITCH_LOG=$(PAIR)/logs/global_place.log $(LAYOUT) flow/pair/eco.tcl,$(ECO1_PAIR)/logs/eco.log,eco-pair-eco1)
	@grep -h "^eco: \|^6_final: .*corner" $(ECO1_PAIR)/logs/eco.log

eco-pair-eco1: $(ECO1_PAIR)/6_final.odb

$(ECO1_PAIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(call logged,$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(PAIR_LEFS) --reference-dir $(ECO1_PAIR),$(ECO1_PAIR)/logs/klayout_tech.log,klayout tech eco1)

$(ECO1_PAIR)/6_final.gds: $(ECO1_PAIR)/6_final.odb $(ECO1_PAIR)/klayout.lyt
	$(call logged,GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -rd design_name=rfc_pair \
		-rd in_def=$(ECO1_PAIR)/6_final.def -rd in_files="$(PAIR_CELL_GDS)" -rd seal_file="" -rd layer_map="" \
		-rd tech_file=$(ECO1_PAIR)/klayout.lyt -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py,$(ECO1_PAIR)/logs/gds.log,gds eco1)
	@grep -h "ERROR\|WARNING" $(ECO1_PAIR)/logs/gds.log || true

gds-pair-eco1: $(ECO1_PAIR)/6_final.gds

# the partition's abstract and views, one corner a session
ECO1_VIEWS = $(ECO1_PAIR)/abstract
ECO1_PAIR_LIBS = $(foreach corner,$(PAIR_CORNERS),$(ECO1_VIEWS)/rfc_pair_$(corner).lib)

$(ECO1_VIEWS)/rfc_pair_%.lib: $(ECO1_PAIR)/6_final.odb $(PAIR_VIEWS)/rfc_pair_views.sdc flow/pair/abstract.tcl
	$(call logged,ABSTRACT_CORNER=$* ABSTRACT_SDC=$(PAIR_VIEWS)/rfc_pair_views.sdc RESULTS_DIR=$(ECO1_PAIR) $(LAYOUT) \
		flow/pair/abstract.tcl,$(ECO1_PAIR)/logs/abstract.$*.log,abstract eco1 $*)

$(ECO1_VIEWS)/rfc_pair.lef: $(ECO1_VIEWS)/rfc_pair_slow.lib

abstract-pair-eco1: $(ECO1_VIEWS)/rfc_pair.lef $(ECO1_PAIR_LIBS)

# The ECO's abstract must keep release 1.0's pins, shape for shape.
lef-pins-eco1: $(ECO1_VIEWS)/rfc_pair.lef $(PAIR_VIEWS)/rfc_pair.lef
	python3 scripts/lef_pins.py $(PAIR_VIEWS)/rfc_pair.lef $(ECO1_VIEWS)/rfc_pair.lef

selftest-lef-pins: $(PAIR_VIEWS)/rfc_pair.lef
	@mkdir -p $(SELFTEST)
	awk '/^  PIN eq_error\[11\]/ { pin = 1 } pin && $$1 == "RECT" && !moved { $$2 = $$2 + 0.054; moved = 1 } { print }' \
		$(PAIR_VIEWS)/rfc_pair.lef > $(SELFTEST)/pin_moved.lef
	$(call expect_failure,$@,python3 scripts/lef_pins.py $(PAIR_VIEWS)/rfc_pair.lef $(SELFTEST)/pin_moved.lef,lef_pins: FAIL eq_error\[11\])

# The top keeps its release 1.0 layout; its GDS takes the ECO partition's.
# The top's final DEF of release 1.1 is a copy of release 1.0's, so that
# sign-off compares two files.
ECO1_TOP = $(ECO1)/rfc_top

$(ECO1_TOP)/6_final.def: $(TOP)/6_final.def
	@mkdir -p $(@D)
	cp $< $@

$(ECO1_TOP)/gds.sha: FORCE | $(TOP)/6_final.gds $(ECO1_PAIR)/6_final.gds
	$(call stamp,$(TOP)/6_final.def $(TOP_PAIR_LEF) $(ECO1_PAIR)/6_final.gds flow/top/gds.py)

$(ECO1_TOP)/6_final.gds: $(ECO1_TOP)/gds.sha
	$(call logged,$(PYTHON_EXE) flow/top/gds.py --tech $(TOP)/klayout.lyt --def $(TOP)/6_final.def --top rfc_top \
		--cells $(TOP_CELL_GDS) --block $(ECO1_PAIR)/6_final.gds --allow-empty 'fakeram_.*|fakeregfile_.*' \
		--out $@,$(ECO1_TOP)/logs/gds.log,gds-top-eco1)
	@grep -h "^gds:" $(ECO1_TOP)/logs/gds.log

gds-top-eco1: $(ECO1_TOP)/6_final.gds

# The top's frozen check, which the sign-off command refuses while the top's
# final DEF equals its start: both DEFs must be equal byte for byte.
.PHONY: frozen-top-eco1 selftest-frozen-top
FROZEN_TOP_START ?= $(TOP)/6_final.def
FROZEN_TOP_FINAL ?= $(ECO1_TOP)/6_final.def

frozen-top-eco1: $(ECO1_TOP)/6_final.def
	@if cmp -s $(FROZEN_TOP_START) $(FROZEN_TOP_FINAL); then \
		echo "frozen-top: PASS $(FROZEN_TOP_FINAL) equals $(FROZEN_TOP_START)"; \
	else \
		echo "frozen-top: FAIL $(FROZEN_TOP_FINAL) differs from $(FROZEN_TOP_START)"; exit 1; \
	fi

# The same check on a copy with one component moved.
selftest-frozen-top: $(TOP)/6_final.def
	@mkdir -p $(SELFTEST)
	sed '0,/ PLACED ( \([0-9]*\) / s// PLACED ( 1000\1 /' $(TOP)/6_final.def > $(SELFTEST)/top_moved.def
	$(call expect_failure,$@,$(MAKE) --no-print-directory frozen-top-eco1 FROZEN_TOP_FINAL=$(SELFTEST)/top_moved.def,frozen-top: FAIL)

# sign-off of both levels of release 1.1
signoff-pair-eco1: $(ECO1_PAIR)/6_final.gds $(ECO1_SRC)/applied
	signoff run signoff/rfc_pair_eco1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-top-eco1: $(ECO1_TOP)/6_final.gds $(ECO1_TOP)/6_final.def $(ECO1_VIEWS)/rfc_pair.lef $(ECO1_PAIR_LIBS) \
	$(ECO1_SRC)/applied
	signoff run signoff/rfc_top_eco1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# equivalence of the ECO netlist with the resynthesized patched RTL
equivalence-pair-eco1: $(ECO1_PAIR)/6_final.odb
	$(call logged,THREADS=$(THREADS) $(EQUIVALENCE) rfc_pair $(ECO1_PAIR)/6_final.odb $(ECO1_SYNTH) \
		"$(ECO1_PAIR_RTL)" "$(PAIR_MACROS)",$(ECO1_PAIR)/logs/equivalence.log,equivalence-pair-eco1)
	@tail -n 3 $(ECO1_PAIR)/logs/equivalence.log

# The project's own checks on release 1.1: reset X on the patched RTL and on
# the ECO netlist with the top's, scan shift through every chain, SLVT share,
# clock trees and flat timing across both levels.
ECO1_CHECKS = check-xprop check-scan-pair check-scan-top check-slvt check-clocks check-flat
ECO1_CHECK_VARS = CHECKS=build/checks_eco1 TOP_RTL="$(addprefix $(ECO1_SRC)/,$(TOP_RTL))" \
	CHECK_PAIR_NETLIST=$(ECO1_PAIR)/6_final.v CHECK_TOP_NETLIST=$(TOP)/6_final.v \
	CHECK_PAIR_STITCH_LOG=$(ECO1_PAIR)/logs/eco.log CHECK_PAIR_DEF=$(ECO1_PAIR)/6_final.def \
	CHECK_PAIR_LEF=$(ECO1_VIEWS)/rfc_pair.lef CHECK_PAIR_LIB=$(ECO1_VIEWS)/rfc_pair_slow.lib \
	CHECK_PAIR_SIGNOFF=build/signoff/rfc_pair_eco1 CHECK_TOP_SIGNOFF=build/signoff/rfc_top_eco1

.PHONY: checks-eco1
checks-eco1: $(ECO1_SRC)/applied
	$(MAKE) -k $(ECO1_CHECKS) $(ECO1_CHECK_VARS)

# Hand-off views of release 1.1: the ECO partition's GDS, abstract, Liberty,
# netlist, parasitics and constraints, and the top's release 1.0 netlist,
# parasitics and constraints with its GDS merged with the ECO partition.
ECO1_HANDOFF = build/handoff_1.1
ECO1_HANDOFF_PAIR_SPEF = $(foreach corner,$(HANDOFF_CORNERS),$(ECO1_HANDOFF)/rfc_pair.$(corner).spef)
ECO1_VIEW_ARCS = python3 scripts/view_arcs.py \
	--logs $(foreach corner,$(PAIR_CORNERS),$(ECO1_PAIR)/logs/abstract.$(corner).log) \
	--sdc $(PAIR_VIEWS)/rfc_pair_views.sdc --run eco1

$(ECO1_HANDOFF_PAIR_SPEF) &: $(ECO1_PAIR)/6_final.odb scripts/handoff_spef.tcl
	$(call logged,SPEF_DESIGN=rfc_pair SPEF_DB=$(ECO1_PAIR)/6_final.odb SPEF_OUT=$(ECO1_HANDOFF) $(LAYOUT) \
		scripts/handoff_spef.tcl,$(ECO1_HANDOFF)/logs/spef.rfc_pair.log,spef rfc_pair eco1)

handoff-1.1: gds-pair-eco1 abstract-pair-eco1 gds-top-eco1 lef-pins-eco1 $(ECO1_HANDOFF_PAIR_SPEF) $(HANDOFF_TOP_SPEF)
	@mkdir -p $(ECO1_HANDOFF)
	$(ECO1_VIEW_ARCS) --libs $(ECO1_PAIR_LIBS) --out $(ECO1_HANDOFF)/rfc_pair_views.rst
	cp $(ECO1_PAIR)/6_final.gds $(ECO1_HANDOFF)/rfc_pair.gds
	cp $(ECO1_PAIR)/6_final.v $(ECO1_HANDOFF)/rfc_pair.v
	cp $(ECO1_VIEWS)/rfc_pair.lef $(ECO1_PAIR_LIBS) $(ECO1_HANDOFF)/
	cp $(ECO1_TOP)/6_final.gds $(ECO1_HANDOFF)/rfc_top.gds
	cp $(TOP)/6_final.v $(ECO1_HANDOFF)/rfc_top.v
	cp $(HANDOFF_TOP_SPEF) $(ECO1_HANDOFF)/
	@for mode in func shift; do \
		HANDOFF_LEVEL=pair RESULTS_DIR=$(ECO1_PAIR) SDC_FILE=constraints/rfc_pair.sdc HANDOFF_MODE=$$mode \
			HANDOFF_OUT=$(ECO1_HANDOFF)/rfc_pair.$$mode.sdc $(LAYOUT) flow/common/handoff_sdc.tcl \
			> $(ECO1_HANDOFF)/rfc_pair.$$mode.log 2>&1 || { tail -n 20 $(ECO1_HANDOFF)/rfc_pair.$$mode.log; exit 1; }; \
		HANDOFF_LEVEL=top RESULTS_DIR=$(TOP) SDC_FILE=constraints/rfc_top.sdc \
			PAIR_LIB_SLOW=$(ECO1_VIEWS)/rfc_pair_slow.lib PAIR_LIB_FAST=$(ECO1_VIEWS)/rfc_pair_fast.lib \
			HANDOFF_MODE=$$mode HANDOFF_OUT=$(ECO1_HANDOFF)/rfc_top.$$mode.sdc $(LAYOUT) flow/common/handoff_sdc.tcl \
			> $(ECO1_HANDOFF)/rfc_top.$$mode.log 2>&1 || { tail -n 20 $(ECO1_HANDOFF)/rfc_top.$$mode.log; exit 1; }; \
		grep -h "^handoff:" $(ECO1_HANDOFF)/rfc_pair.$$mode.log $(ECO1_HANDOFF)/rfc_top.$$mode.log; \
	done
	@ls $(ECO1_HANDOFF)

# picture of the ECO partition with the added cells highlighted
.PHONY: picture-pair-eco1
picture-pair-eco1: doc/images/rfc_pair_eco1.png

doc/images/rfc_pair_eco1.png: $(ECO1_PAIR)/6_final.odb flow/pair/eco_picture.tcl flow/common/picture.tcl
	$(call logged,PICTURE_DEF=$(ECO1_PAIR)/6_final.def PICTURE_CELLS=$(ECO1_PAIR)/eco_cells.txt PICTURE_FILE=$@ \
		$(PICTURE) flow/pair/eco_picture.tcl,$(ECO1_PAIR)/logs/picture.log,picture-pair-eco1)

# Titicaca-RFC build

# Where a release is built and where its sources stand. Release 1.6 runs this
# Makefile again in a folder of its own, on the patched sources and at its
# speed grade's period (lowpower/lowpower.mk).
BUILD ?= build
SRC ?=
PAIR_CONFIG ?= rfc_pair
TOP_CONFIG ?= rfc_top
ifdef CORE_PERIOD_PS
export CORE_PERIOD_PS
endif
ifdef CORE_AREA
export CORE_AREA DIE_AREA
endif

include tools/tools.mk
-include flow/top/top.mk

SHELL = /bin/bash

.SHELLFLAGS = -o pipefail -c
.DEFAULT_GOAL := ci-pair
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

.PHONY: ci synth-pair synth-top place-pair cts-pair route-pair gds-pair abstract-pair signoff-pair ci-pair \
	equivalence-pair picture-pair record-pair clean-pair FORCE

# CI's steps
ci:
	bash scripts/ci.sh

# A stage's stamp holds the sums of its inputs and is rewritten only when
# they change, so a stage is redone for a change of content, not of date.
# Each make writes its sums to a file of its own and moves it in whole, so
# that runs side by side that share a stamp (two flows on one patched copy of
# the sources) never see a stamp half written or gone.
define stamp
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX) && { sha256sum $(1) > $$new \
		&& echo '$(2)$(if $(FLOW_SETTINGS), $(FLOW_SETTINGS))' >> $$new || { rm -f $$new; exit 1; }; } \
		&& if cmp -s $$new $@; then rm $$new; else chmod 644 $$new && mv $$new $@ && echo "stamp: $@ changed"; fi
endef

# Settings of the flow that a build folder gives on make's command line
# (release 1.6). They enter every stamp, so a stage is redone when they
# change, and with none given the stamps are those of release 1.0.
FLOW_SETTINGS = $(strip $(foreach name,SPARE_BALANCE RING_REGION TEST_MODE_STATIC BAND_KEEPOUT SETUP_REPAIR,\
	$(if $($(name)),$(name)=$($(name)))))

# Runs a step with its log, and shows the log's end if the step fails.
define logged
	@mkdir -p $(dir $(2))
	@echo "$(strip $(3)): log in $(2)"
	@$(1) > $(2) 2>&1 || { tail -n 30 $(2); echo "$(strip $(3)): FAILED"; exit 1; }
endef

# sources
COMMON_RTL = $(sort $(wildcard $(SRC)rtl/common/*.sv))
PAIR_RTL = $(COMMON_RTL) $(sort $(wildcard $(SRC)rtl/pair/*.sv)) $(SRC)rtl/macros/fakeregfile_32x46.v $(SRC)rtl/macros/fakeregfile_64x64.v
TOP_RTL = $(COMMON_RTL) $(sort $(wildcard $(SRC)rtl/top/*.sv)) $(sort $(wildcard $(SRC)rtl/pair/*.sv)) \
	$(sort $(wildcard $(SRC)rtl/macros/*.v))
PAIR_MACROS = fakeregfile_32x46 fakeregfile_64x64
TOP_MACROS = fakeram_256x64
PAIR_MACRO_LIBS = $(foreach macro,$(PAIR_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
PAIR_MACRO_LEFS = $(foreach macro,$(PAIR_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
# The partition's slow view joins the top's libraries once its abstract exists.
PAIR_SLOW_VIEW = $(wildcard $(BUILD)/rfc_pair/abstract/rfc_pair_slow.lib)
TOP_MACRO_LIBS = $(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib) $(PAIR_SLOW_VIEW)
TOP_MACRO_LEFS = $(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# synthesis
SYNTH_PAIR = $(BUILD)/synth/rfc_pair
SYNTH_TOP_DIR = $(BUILD)/synth/rfc_top

synth-pair: $(SYNTH_PAIR)/rfc_pair.v

$(SYNTH_PAIR)/inputs.sha: FORCE
	$(call stamp,$(PAIR_RTL) constraints/rfc_pair.sdc tools/synth.tcl tools/tools.mk,$(PAIR_MACROS))

$(SYNTH_PAIR)/rfc_pair.v: $(SYNTH_PAIR)/inputs.sha
	$(call logged,SYNTH_TOP=rfc_pair SYNTH_OUT=$(SYNTH_PAIR) SYNTH_THREADS=$(THREADS) \
		SYNTH_FILES="$(PAIR_RTL)" SYNTH_SDC=constraints/rfc_pair.sdc SYNTH_BLACKBOXES="$(PAIR_MACROS)" \
		SYNTH_MACRO_LIBS="$(PAIR_MACRO_LIBS)" SYNTH_MACRO_LEFS="$(PAIR_MACRO_LEFS)" \
		$(SYNTHESIS),$(SYNTH_PAIR)/synth.log,synth-pair)
	@grep -h "^cells\|^registers\|^area\|^worst" $(SYNTH_PAIR)/results.txt

# The top is synthesized with each partition a black box, timed by the
# partition's slow view where that exists.
synth-top: $(SYNTH_TOP_DIR)/rfc_top.v

$(SYNTH_TOP_DIR)/inputs.sha: FORCE
	$(call stamp,$(TOP_RTL) constraints/rfc_top.sdc tools/synth.tcl tools/tools.mk $(PAIR_SLOW_VIEW),$(TOP_MACROS) rfc_pair)

$(SYNTH_TOP_DIR)/rfc_top.v: $(SYNTH_TOP_DIR)/inputs.sha
	$(call logged,SYNTH_TOP=rfc_top SYNTH_OUT=$(SYNTH_TOP_DIR) SYNTH_THREADS=$(THREADS) \
		SYNTH_FILES="$(TOP_RTL)" SYNTH_SDC=constraints/rfc_top.sdc SYNTH_BLACKBOXES="$(TOP_MACROS) rfc_pair" \
		SYNTH_MACRO_LIBS="$(TOP_MACRO_LIBS)" SYNTH_MACRO_LEFS="$(TOP_MACRO_LEFS)" \
		$(SYNTHESIS),$(SYNTH_TOP_DIR)/synth.log,synth-top)
	@grep -h "^cells\|^registers\|^area\|^worst" $(SYNTH_TOP_DIR)/results.txt

# partition layout
PAIR = $(BUILD)/rfc_pair
PAIR_ENV = RESULTS_DIR=$(PAIR) REPORTS_DIR=$(PAIR)/reports SDC_FILE=constraints/rfc_pair.sdc
PAIR_COMMON = flow/pair/config.tcl flow/common/libraries.tcl flow/common/save.tcl tools/tools.mk constraints/rfc_pair.sdc
PAIR_MODES = flow func shift
.PRECIOUS: $(PAIR)/%.checked $(PAIR)/%.targets

$(PAIR)/floorplan.sha: FORCE | $(SYNTH_PAIR)/rfc_pair.v
	$(call stamp,$(SYNTH_PAIR)/rfc_pair.v $(PAIR_COMMON) flow/pair/floorplan.tcl flow/pair/power_grid.tcl \
		flow/pair/pins.tcl flow/common/pins.tcl flow/common/scan_swap.tcl,$(CORE_AREA) $(DIE_AREA))

$(PAIR)/floorplan.odb: $(PAIR)/floorplan.sha
	$(call logged,$(PAIR_ENV) NETLIST=$(SYNTH_PAIR)/rfc_pair.v $(LAYOUT) flow/pair/floorplan.tcl,$(PAIR)/logs/floorplan.log,floorplan)
	@grep -h "^floorplan:" $(PAIR)/logs/floorplan.log

$(PAIR)/global_place.sha: FORCE | $(PAIR)/floorplan.checked
	$(call stamp,$(PAIR)/floorplan.odb $(PAIR_COMMON) flow/pair/global_place.tcl \
		flow/common/scan_stitch.tcl flow/common/report.tcl)

$(PAIR)/global_place.odb: $(PAIR)/global_place.sha
	$(call logged,$(PAIR_ENV) $(LAYOUT) flow/pair/global_place.tcl,$(PAIR)/logs/global_place.log,global placement)
	@grep -h "^global_place:\|^scan stitch:" $(PAIR)/logs/global_place.log

$(PAIR)/placed.sha: FORCE | $(PAIR)/global_place.checked
	$(call stamp,$(PAIR)/global_place.odb $(PAIR_COMMON) flow/pair/detail_place.tcl \
		flow/common/report.tcl)

$(PAIR)/placed.odb: $(PAIR)/placed.sha
	$(call logged,$(PAIR_ENV) $(LAYOUT) flow/pair/detail_place.tcl,$(PAIR)/logs/detail_place.log,detailed placement)
	@grep -h "^placed:" $(PAIR)/logs/detail_place.log

# Each stage is checked in every mode before the next one starts. Constraints
# that match nothing or leave an endpoint open, illegal macros and loose
# supplies stop the flow.
$(PAIR)/%.checked: $(PAIR)/%.odb scripts/pair_check_stage.tcl $(PAIR_COMMON)
	@rm -f $@
	@for mode in $(PAIR_MODES); do \
		log=$(PAIR)/logs/check.$*.$$mode.log; \
		echo "check $* $$mode: log in $$log"; \
		$(PAIR_ENV) CHECK_STAGE=$* CHECK_MODE=$$mode CHECK_DEF=$(PAIR)/$*.def $(LAYOUT) scripts/pair_check_stage.tcl \
			> $$log 2>&1 || { grep "^check: FAIL" $$log; tail -n 5 $$log; echo "check $* $$mode: FAILED"; exit 1; }; \
	done
	@touch $@

# The floorplan and scan targets, held on a placed stage.
$(PAIR)/%.targets: $(PAIR)/%.checked scripts/pair_check_floorplan.tcl flow/pair/config.tcl
	@rm -f $@
	$(call logged,$(PAIR_ENV) CHECK_DEF=$(PAIR)/$*.def $(LAYOUT) scripts/pair_check_floorplan.tcl,$(PAIR)/logs/targets.$*.log,targets $*)
	@grep -h "^targets:" $(PAIR)/logs/targets.$*.log
	@touch $@

place-pair: $(PAIR)/placed.targets

# spare cells (SPARES=1): laid into the free sites of the
# detailed placement, tied, clocked and scanned, and fixed. The clock tree
# then starts from this stage.
ifdef SPARES
PAIR_CTS_START = spares
PAIR_STITCH_LOG = $(PAIR)/logs/spares.log
else
PAIR_CTS_START = placed
PAIR_STITCH_LOG = $(PAIR)/logs/global_place.log
endif

$(PAIR)/spares.sha: FORCE | $(PAIR)/placed.targets
	$(call stamp,$(PAIR)/placed.odb $(PAIR_COMMON) flow/pair/spares.tcl flow/pair/spare_plan.tcl \
		flow/common/spares.tcl flow/common/report.tcl $(PAIR)/logs/global_place.log)

$(PAIR)/spares.odb: $(PAIR)/spares.sha
	$(call logged,$(PAIR_ENV) SPARE_STITCH_LOG=$(PAIR)/logs/global_place.log $(LAYOUT) flow/pair/spares.tcl,$(PAIR)/logs/spares.log,spares)
	@grep -h "^spares: [0-9]* clusters\|^spares: largest\|^spares: setup\|^scan stitch:" $(PAIR)/logs/spares.log

# The floorplan and scan targets with the spare rules.
$(PAIR)/spares.targets: $(PAIR)/spares.checked scripts/pair_check_floorplan.tcl scripts/spare_check.tcl \
		flow/pair/config.tcl flow/pair/spare_plan.tcl
	@rm -f $@
	$(call logged,$(PAIR_ENV) CHECK_DEF=$(PAIR)/spares.def CHECK_SPARES=1 $(LAYOUT) scripts/pair_check_floorplan.tcl,$(PAIR)/logs/targets.spares.log,targets spares)
	@grep -h "^targets:" $(PAIR)/logs/targets.spares.log
	@touch $@

# clock tree, repaired at both corners with the SDC read again after the tree
$(PAIR)/cts.sha: FORCE | $(PAIR)/$(PAIR_CTS_START).targets
	$(call stamp,$(PAIR)/$(PAIR_CTS_START).odb $(PAIR_COMMON) flow/pair/cts.tcl flow/common/report.tcl)

$(PAIR)/cts.odb: $(PAIR)/cts.sha
	$(call logged,$(PAIR_ENV) CTS_START=$(PAIR_CTS_START) $(LAYOUT) flow/pair/cts.tcl,$(PAIR)/logs/cts.log,clock tree)
	@grep -h "^cts:\|CTS-0901" $(PAIR)/logs/cts.log

# Insertion delay and skew of both trees, at each corner.
$(PAIR)/cts.clocks: $(PAIR)/cts.checked scripts/clock_report.tcl scripts/corner_libs.tcl
	@rm -f $@
	@for corner in slow fast; do \
		log=$(PAIR)/logs/clock.cts.$$corner.log; \
		echo "clock report $$corner: log in $$log"; \
		CLOCK_DEF=$(PAIR)/cts.def CLOCK_SDC=constraints/rfc_pair.sdc CLOCK_CORNER=$$corner $(LAYOUT) scripts/clock_report.tcl \
			> $$log 2>&1 || { grep "^clock:" $$log; echo "clock report $$corner: FAILED"; exit 1; }; \
		grep -h "^clock: PASS" $$log; \
	done
	@touch $@

cts-pair: $(PAIR)/cts.clocks

# Global routing with repair stops at overflow or a setup WNS past 2 % of the
# period, so detailed routing starts only from a stage that is nearly closed.
$(PAIR)/global_route.sha: FORCE | $(PAIR)/cts.clocks
	$(call stamp,$(PAIR)/cts.odb $(PAIR_COMMON) flow/pair/route.tcl flow/common/report.tcl)

$(PAIR)/global_route.odb: $(PAIR)/global_route.sha
	$(call logged,ROUTE_STEP=global $(PAIR_ENV) $(LAYOUT) flow/pair/route.tcl,$(PAIR)/logs/global_route.log,global route)
	@grep -h "^global_route:\|^Total" $(PAIR)/logs/global_route.log | tail -n 4

$(PAIR)/routed.sha: FORCE | $(PAIR)/global_route.odb
	$(call stamp,$(PAIR)/global_route.odb $(PAIR_COMMON) flow/pair/route.tcl flow/common/report.tcl)

$(PAIR)/routed.odb: $(PAIR)/routed.sha
	$(call logged,ROUTE_STEP=detail $(PAIR_ENV) $(LAYOUT) flow/pair/route.tcl,$(PAIR)/logs/routed.log,detailed route)
	@grep -h "^routed:" $(PAIR)/logs/routed.log

route-pair: $(PAIR)/routed.odb

# fill, final database and DEF, parasitics
$(PAIR)/6_final.sha: FORCE | $(PAIR)/routed.odb
	$(call stamp,$(PAIR)/routed.odb $(PAIR_COMMON) flow/pair/finish.tcl)

$(PAIR)/6_final.odb: $(PAIR)/6_final.sha
	$(call logged,$(PAIR_ENV) $(LAYOUT) flow/pair/finish.tcl,$(PAIR)/logs/finish.log,finish)
	@grep -h "^6_final:" $(PAIR)/logs/finish.log

# GDS, merged by KLayout from the final DEF and the kit's cell layouts. The
# technology file is made at run time from the platform's, with the LEF paths
# counted from the DEF's folder as KLayout reads them. The regfiles have no
# layout and stay empty cells.
PAIR_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PAIR_MACRO_LEFS)
PAIR_CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(PAIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(call logged,$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(PAIR_LEFS) --reference-dir $(PAIR),$(PAIR)/logs/klayout_tech.log,klayout tech)

$(PAIR)/6_final.gds: $(PAIR)/6_final.odb $(PAIR)/klayout.lyt
	$(call logged,GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -rd design_name=rfc_pair -rd in_def=$(PAIR)/6_final.def \
		-rd in_files="$(PAIR_CELL_GDS)" -rd seal_file="" -rd layer_map="" -rd tech_file=$(PAIR)/klayout.lyt \
		-rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py,$(PAIR)/logs/gds.log,gds)
	@grep -h "ERROR\|WARNING" $(PAIR)/logs/gds.log || true

gds-pair: $(PAIR)/6_final.gds

# Abstract LEF and one Liberty view per corner, each corner in a session of
# its own, from a copy of the SDC without set_driving_cell.
PAIR_VIEWS = $(PAIR)/abstract
PAIR_CORNERS = slow typical fast

$(PAIR_VIEWS)/rfc_pair_views.sdc: constraints/rfc_pair.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(PAIR_VIEWS)/rfc_pair_%.lib: $(PAIR)/6_final.odb $(PAIR_VIEWS)/rfc_pair_views.sdc flow/pair/abstract.tcl
	$(call logged,ABSTRACT_CORNER=$* ABSTRACT_SDC=$(PAIR_VIEWS)/rfc_pair_views.sdc RESULTS_DIR=$(PAIR) $(LAYOUT) \
		flow/pair/abstract.tcl,$(PAIR)/logs/abstract.$*.log,abstract $*)

$(PAIR_VIEWS)/rfc_pair.lef: $(PAIR_VIEWS)/rfc_pair_slow.lib

abstract-pair: $(PAIR_VIEWS)/rfc_pair.lef $(foreach corner,$(PAIR_CORNERS),$(PAIR_VIEWS)/rfc_pair_$(corner).lib)

# The whole sign-off of the partition, which takes tens of minutes.
SIGNOFF_JOBS ?= 8

signoff-pair: $(PAIR)/6_final.gds
	signoff run signoff/$(PAIR_CONFIG).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

ci-pair: $(PAIR)/global_place.targets

equivalence-pair: $(PAIR)/global_place.checked
	$(call logged,THREADS=$(THREADS) $(EQUIVALENCE) rfc_pair $(PAIR)/global_place.odb $(SYNTH_PAIR) "$(PAIR_RTL)" "$(PAIR_MACROS)",$(PAIR)/logs/equivalence.log,equivalence-pair)
	@tail -n 3 $(PAIR)/logs/equivalence.log

# layout pictures
picture-pair: doc/images/rfc_pair_placed.png doc/images/rfc_pair_routed.png

doc/images/rfc_pair_placed.png: $(PAIR)/placed.odb flow/pair/picture.tcl flow/common/picture.tcl
	@mkdir -p $(@D)
	$(call logged,PICTURE_DEF=$(PAIR)/placed.def PICTURE_FILE=$@ $(PICTURE) flow/pair/picture.tcl,$(PAIR)/logs/picture.log,picture-pair)

doc/images/rfc_pair_routed.png: $(PAIR)/6_final.odb flow/pair/picture.tcl flow/common/picture.tcl
	@mkdir -p $(@D)
	$(call logged,PICTURE_DEF=$(PAIR)/6_final.def PICTURE_FILE=$@ $(PICTURE) flow/pair/picture.tcl,$(PAIR)/logs/picture_routed.log,picture-pair)

# Append a stage's figures to runs/runs.csv (make record-pair RUN=name, and
# STAGE=cts, global_route or routed for a stage after placement). Overflow is
# that of the last global route, and the DRC count that of the router.
STAGE ?= placed
PAIR_RECORD_INPUT = $(if $(filter placed,$(STAGE)),$(PAIR)/placed.targets,$(PAIR)/$(STAGE).odb)

record-pair: $(PAIR_RECORD_INPUT)
	@test -n "$(RUN)" || { echo "record-pair: give RUN=name"; exit 1; }
	@overflow=; drc=; \
	if [ "$(STAGE)" = global_route ] || [ "$(STAGE)" = routed ]; then \
		overflow=$$(awk '/^Total/ { value = $$NF } END { print value }' $(PAIR)/logs/global_route.log); fi; \
	if [ "$(STAGE)" = routed ]; then \
		drc=$$(sed -n 's/^routed: \([0-9]*\) router violations$$/\1/p' $(PAIR)/logs/routed.log); fi; \
	awk -v run=$(RUN) -v stage=$(STAGE) -v overflow="$$overflow" -v drc="$$drc" 'NR == FNR { value[$$1] = $$2; next } END { \
		printf "%s,rfc_pair,%s,%s,%s,%s,%s,%s,%s,%s,%s\n", run, stage, value["wns_ps"], value["tns_ps"], value["hold_ps"], \
		value["utilization_pct"], value["cells"], value["cell_area_um2"], overflow, drc }' \
		$(PAIR)/reports/$(STAGE).figures /dev/null >> runs/runs.csv
	@tail -n 1 runs/runs.csv

clean-pair:
	rm -rf $(PAIR) $(SYNTH_PAIR)

FORCE:

# project checks that the sign-off command does not make
include scripts/checks.mk

# Release 1.0's final layouts, the frozen start of every later release. The
# partition's views come first, since the top's placement needs them.
.PHONY: frozen-start
frozen-start:
	$(MAKE) --no-print-directory abstract-pair
	$(MAKE) --no-print-directory route-top

# Each release of the build from its sources to GDS (RELEASES, release 1.6
# unless given), the sign-off command at each level, and the project's own
# checks on the final netlists. A failure stops nothing after it, and the
# target fails at the end. SIGNOFF_ARGS=--release holds every level to the
# release bars.
SIGNOFF_CHECKS = check-xprop check-scan-pair check-scan-top check-slvt check-clocks check-flat check-selftest
FINAL_NETLISTS = CHECK_PAIR_NETLIST=$(BUILD)/rfc_pair/6_final.v CHECK_TOP_NETLIST=$(BUILD)/rfc_top/6_final.v

.PHONY: signoff
RELEASES ?= 1.6
signoff:
	@status=0; \
	if [[ " $(RELEASES) " == *" 1.0 "* ]]; then \
		$(MAKE) signoff-pair || status=1; \
		$(MAKE) abstract-pair || status=1; \
		$(MAKE) signoff-top || status=1; \
		$(MAKE) -k $(SIGNOFF_CHECKS) $(FINAL_NETLISTS) || status=1; \
		echo "signoff: release 1.0 $$( [ $$status -eq 0 ] && echo PASS || echo FAIL)"; \
	fi; \
	current=0; \
	if [[ " $(RELEASES) " == *" 1.6 "* ]]; then \
		$(MAKE) signoff-pair-lp || current=1; \
		$(MAKE) lef-pins-lp || current=1; \
		$(MAKE) signoff-top-lp || current=1; \
		$(MAKE) checks-lp check-selftest-lp || current=1; \
		$(MAKE) equivalence-pair-lp || current=1; \
		$(MAKE) equivalence-top-lp selftest-equivalence-top || current=1; \
		$(MAKE) check-lockstep selftest-lockstep check-read-use selftest-read-use selftest-power-table || current=1; \
		$(MAKE) prove-survivors selftest-survivors || current=1; \
		echo "signoff: release 1.6 $$( [ $$current -eq 0 ] && echo PASS || echo FAIL)"; \
	fi; \
	exit $$((status | current))

# Hand-off views: the GDS of both levels, the partition's abstract, the final
# netlists, parasitics at each corner, one resolved SDC per level and mode,
# and the tables under doc/tables that are generated from them. The run names
# go into the tables, so give those of the layouts at hand.
HANDOFF = $(BUILD)/handoff
HANDOFF_PAIR_RUN ?= pair-grid-1
HANDOFF_TOP_RUN ?= top-route-4
HANDOFF_CORNERS = slow typical fast
HANDOFF_TABLES = doc/tables
HANDOFF_PAIR_ENV = HANDOFF_LEVEL=pair RESULTS_DIR=$(PAIR) SDC_FILE=constraints/rfc_pair.sdc
HANDOFF_TOP_ENV = HANDOFF_LEVEL=top RESULTS_DIR=$(BUILD)/rfc_top SDC_FILE=constraints/rfc_top.sdc \
	PAIR_LIB_SLOW=$(PAIR_VIEWS)/rfc_pair_slow.lib PAIR_LIB_FAST=$(PAIR_VIEWS)/rfc_pair_fast.lib
HANDOFF_PAIR_SPEF = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/rfc_pair.$(corner).spef)
HANDOFF_TOP_SPEF = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/rfc_top.$(corner).spef)
HANDOFF_PAIR_LIBS = $(foreach corner,$(PAIR_CORNERS),$(PAIR_VIEWS)/rfc_pair_$(corner).lib)

.PHONY: handoff handoff-1.0 handoff-views handoff-check pin-orders selftest-handoff selftest-views selftest-pins
handoff handoff-1.0 handoff-views handoff-check pin-orders selftest-handoff selftest-views selftest-pins: THREADS = 4

# parasitics at each corner, by the flow's extraction
$(HANDOFF_PAIR_SPEF) &: $(PAIR)/6_final.odb scripts/handoff_spef.tcl
	$(call logged,SPEF_DESIGN=rfc_pair SPEF_DB=$(PAIR)/6_final.odb SPEF_OUT=$(HANDOFF) $(LAYOUT) \
		scripts/handoff_spef.tcl,$(HANDOFF)/logs/spef.rfc_pair.log,spef rfc_pair)

$(HANDOFF_TOP_SPEF) &: $(TOP)/6_final.odb scripts/handoff_spef.tcl
	$(call logged,SPEF_DESIGN=rfc_top SPEF_DB=$(TOP)/6_final.odb SPEF_OUT=$(HANDOFF) $(LAYOUT) \
		scripts/handoff_spef.tcl,$(HANDOFF)/logs/spef.rfc_top.log,spef rfc_top)

# pin orders of both levels, from the final DEFs
pin-orders: $(PAIR)/6_final.odb $(TOP)/6_final.odb scripts/pin_order.py
	@mkdir -p $(HANDOFF_TABLES)
	python3 scripts/pin_order.py $(PAIR)/6_final.def $(HANDOFF_TABLES)/rfc_pair_pins.rst --design rfc_pair \
		--run $(HANDOFF_PAIR_RUN)
	python3 scripts/pin_order.py $(TOP)/6_final.def $(HANDOFF_TABLES)/rfc_top_pins.rst --design rfc_top \
		--run $(HANDOFF_TOP_RUN) --blocks rfc_pair

# The three Liberty views side by side. The script also fails on a view
# written from a session that read another corner or a driving cell.
VIEW_ARCS = python3 scripts/view_arcs.py --logs $(foreach corner,$(PAIR_CORNERS),$(PAIR)/logs/abstract.$(corner).log) \
	--sdc $(PAIR_VIEWS)/rfc_pair_views.sdc --run $(HANDOFF_PAIR_RUN)

$(HANDOFF_TABLES)/rfc_pair_views.rst: $(HANDOFF_PAIR_LIBS) scripts/view_arcs.py FORCE
	@mkdir -p $(@D)
	$(VIEW_ARCS) --libs $(HANDOFF_PAIR_LIBS) --out $@

# RELEASE=1.6 builds the views of release 1.6 instead (lowpower/lowpower.mk).
RELEASE ?= 1.0

handoff: handoff-$(RELEASE)

handoff-1.0: handoff-views

handoff-views: gds-pair abstract-pair gds-top $(HANDOFF_PAIR_SPEF) $(HANDOFF_TOP_SPEF) pin-orders \
	$(HANDOFF_TABLES)/rfc_pair_views.rst
	@mkdir -p $(HANDOFF)
	cp $(PAIR)/6_final.gds $(HANDOFF)/rfc_pair.gds
	cp $(PAIR)/6_final.v $(HANDOFF)/rfc_pair.v
	cp $(PAIR_VIEWS)/rfc_pair.lef $(HANDOFF_PAIR_LIBS) $(HANDOFF)/
	cp $(BUILD)/rfc_top/6_final.gds $(HANDOFF)/rfc_top.gds
	cp $(BUILD)/rfc_top/6_final.v $(HANDOFF)/rfc_top.v
	@for mode in func shift; do \
		$(HANDOFF_PAIR_ENV) HANDOFF_MODE=$$mode HANDOFF_OUT=$(HANDOFF)/rfc_pair.$$mode.sdc $(LAYOUT) \
			flow/common/handoff_sdc.tcl > $(HANDOFF)/rfc_pair.$$mode.log 2>&1 || { tail -n 20 $(HANDOFF)/rfc_pair.$$mode.log; exit 1; }; \
		$(HANDOFF_TOP_ENV) HANDOFF_MODE=$$mode HANDOFF_OUT=$(HANDOFF)/rfc_top.$$mode.sdc $(LAYOUT) \
			flow/common/handoff_sdc.tcl > $(HANDOFF)/rfc_top.$$mode.log 2>&1 || { tail -n 20 $(HANDOFF)/rfc_top.$$mode.log; exit 1; }; \
		grep -h "^handoff:" $(HANDOFF)/rfc_pair.$$mode.log $(HANDOFF)/rfc_top.$$mode.log; \
	done
	@ls $(HANDOFF)

# The hand-off scripts on bad inputs: the fast view swapped for the slow one
# must fail the comparison, and a DEF with a signal pin moved off the edges
# must fail the pin order.
selftest-handoff: selftest-views selftest-pins

selftest-pins: $(PAIR)/6_final.odb
	@mkdir -p $(SELFTEST)
	awk '/^PINS/ { pins = 1 } pins && /USE SIGNAL/ { signal = 1 } signal && !moved && /\+ FIXED/ { \
		sub(/\( -?[0-9]+ -?[0-9]+ \)/, "( 20000 30000 )"); moved = 1 } { print }' $(PAIR)/6_final.def \
		> $(SELFTEST)/pin_moved.def
	$(call expect_failure,$@,python3 scripts/pin_order.py $(SELFTEST)/pin_moved.def $(SELFTEST)/pins.rst \
		--design rfc_pair --run selftest,pins: FAIL pin .* touches the edges none)

selftest-views: $(HANDOFF_PAIR_LIBS)
	$(call expect_failure,$@,$(VIEW_ARCS) --libs $(PAIR_VIEWS)/rfc_pair_slow.lib $(PAIR_VIEWS)/rfc_pair_typical.lib \
		$(PAIR_VIEWS)/rfc_pair_slow.lib --out $(SELFTEST)/views.rst,views: FAIL)

# Trying the views as a user: the top timed on the partition's views and
# flat across both levels, each mode at each corner, with the slack of every
# port group at the die pins and the partition boundary, the budgets of both
# levels as their constraints set them, the clock trees of both levels and
# the scan chains.
HANDOFF_CHECK = $(HANDOFF)/check
BOUNDARY_RUNS = $(foreach view,views flat,$(foreach mode,func shift,$(foreach corner,slow fast,$(view).$(mode).$(corner))))
BUDGET_RUNS = $(foreach level,pair top,$(foreach mode,func shift,$(level).$(mode)))
CLOCK_RUNS = rfc_pair.slow rfc_pair.fast rfc_top.slow rfc_top.fast
HANDOFF_CHECK_FILES = $(foreach run,$(BOUNDARY_RUNS),$(HANDOFF_CHECK)/boundary.$(run).tsv) \
	$(foreach run,$(BUDGET_RUNS),$(HANDOFF_CHECK)/budgets.$(run).tsv) \
	$(foreach run,$(CLOCK_RUNS),$(HANDOFF_CHECK)/clock.$(run).log)
dot_word = $(word $(2),$(subst ., ,$(1)))

$(HANDOFF_CHECK)/boundary.%.tsv: $(HANDOFF_PAIR_SPEF) $(HANDOFF_TOP_SPEF) $(HANDOFF_PAIR_LIBS) \
	scripts/boundary_timing.tcl scripts/corner_libs.tcl constraints/rfc_top.sdc
	$(call logged,BOUNDARY_VIEW=$(call dot_word,$*,1) BOUNDARY_MODE=$(call dot_word,$*,2) \
		BOUNDARY_CORNER=$(call dot_word,$*,3) BOUNDARY_TOP_NETLIST=$(TOP)/6_final.v \
		BOUNDARY_TOP_SPEF=$(HANDOFF)/rfc_top.$(call dot_word,$*,3).spef BOUNDARY_PAIR_NETLIST=$(PAIR)/6_final.v \
		BOUNDARY_PAIR_SPEF=$(HANDOFF)/rfc_pair.$(call dot_word,$*,3).spef \
		BOUNDARY_PAIR_VIEW=$(PAIR_VIEWS)/rfc_pair_$(call dot_word,$*,3).lib BOUNDARY_OUT=$@ \
		$(LAYOUT) scripts/boundary_timing.tcl,$(HANDOFF_CHECK)/boundary.$*.log,boundary $*)
	@grep -h "^boundary: design" $(HANDOFF_CHECK)/boundary.$*.log

$(HANDOFF_CHECK)/budgets.%.tsv: $(HANDOFF_PAIR_SPEF) $(HANDOFF_TOP_SPEF) $(HANDOFF_PAIR_LIBS) scripts/port_budgets.tcl \
	constraints/rfc_pair.sdc constraints/rfc_top.sdc
	$(call logged,BUDGET_LEVEL=$(call dot_word,$*,1) BUDGET_MODE=$(call dot_word,$*,2) BUDGET_OUT=$@ \
		BUDGET_DB=$(BUILD)/rfc_$(call dot_word,$*,1)/6_final.odb \
		BUDGET_SPEF_SLOW=$(HANDOFF)/rfc_$(call dot_word,$*,1).slow.spef \
		BUDGET_SPEF_FAST=$(HANDOFF)/rfc_$(call dot_word,$*,1).fast.spef PAIR_LIB_SLOW=$(PAIR_VIEWS)/rfc_pair_slow.lib \
		PAIR_LIB_FAST=$(PAIR_VIEWS)/rfc_pair_fast.lib \
		$(LAYOUT) scripts/port_budgets.tcl,$(HANDOFF_CHECK)/budgets.$*.log,budgets $*)

# The clock report runs in the open tool on the final DEFs, as check-clocks does.
CLOCK_REPORT_ENV_rfc_pair = CLOCK_DEF=$(PAIR)/6_final.def CLOCK_SDC=constraints/rfc_pair.sdc
CLOCK_REPORT_ENV_rfc_top = CLOCK_DEF=$(TOP)/6_final.def CLOCK_SDC=constraints/rfc_top.sdc \
	CLOCK_LEFS=$(PAIR_VIEWS)/rfc_pair.lef CLOCK_LIBS=$(PAIR_VIEWS)/rfc_pair_$$corner.lib

$(HANDOFF_CHECK)/clock.%.log: $(HANDOFF_PAIR_SPEF) $(HANDOFF_TOP_SPEF) $(HANDOFF_PAIR_LIBS) scripts/clock_report.tcl scripts/corner_libs.tcl
	@mkdir -p $(@D)
	@echo "clock $*: log in $@"
	@corner=$(call dot_word,$*,2); $(CLOCK_REPORT_ENV_$(call dot_word,$*,1)) CLOCK_CORNER=$$corner \
		CLOCK_SPEF=$(HANDOFF)/$*.spef $(CHECK_CLOCK) \
		> $@.new 2>&1 || { grep "^clock:" $@.new; echo "clock $*: FAILED"; exit 1; }
	@mv $@.new $@
	@grep -h "^clock: PASS" $@

# The scan chains of the final netlists, shifted by the project's scan check
$(HANDOFF_CHECK)/scan/top.log: $(PAIR)/6_final.odb $(TOP)/6_final.odb scripts/scan/scan_check.py
	$(MAKE) --no-print-directory check-scan-top THREADS=$(THREADS) CHECKS=$(HANDOFF_CHECK) CHECK_TOP_NETLIST=$(TOP)/6_final.v \
		CHECK_PAIR_NETLIST=$(PAIR)/6_final.v

handoff-check: $(HANDOFF_CHECK_FILES) $(HANDOFF_CHECK)/scan/top.log scripts/handoff_tables.py FORCE
	python3 scripts/handoff_tables.py --check $(HANDOFF_CHECK) --pair-run $(HANDOFF_PAIR_RUN) \
		--top-run $(HANDOFF_TOP_RUN) --pair-chain-bits $(CHECK_PAIR_CHAIN_BITS) \
		--out $(HANDOFF_TABLES)

# The flat timing of handoff-check against the project's flat timing script
# in the open timer, on the same netlists and parasitics. It takes about two
# minutes a run, so it stands apart from handoff-check.
CROSSCHECK_RUNS = $(foreach mode,func shift,$(foreach corner,slow fast,$(mode).$(corner)))

.PHONY: handoff-crosscheck
handoff-crosscheck: $(foreach run,$(CROSSCHECK_RUNS),$(HANDOFF_CHECK)/flat/$(run).log) \
	$(foreach run,$(BOUNDARY_RUNS),$(HANDOFF_CHECK)/boundary.$(run).tsv) scripts/handoff_tables.py FORCE
	python3 scripts/handoff_tables.py --check $(HANDOFF_CHECK) --pair-run $(HANDOFF_PAIR_RUN) \
		--top-run $(HANDOFF_TOP_RUN) --crosscheck --out $(HANDOFF_TABLES)

$(HANDOFF_CHECK)/flat/%.log: $(HANDOFF_PAIR_SPEF) $(HANDOFF_TOP_SPEF) scripts/flat_timing.tcl scripts/corner_libs.tcl constraints/rfc_top.sdc
	$(call run_check,flat $*,$@.new,FLAT_TOP_NETLIST=$(TOP)/6_final.v FLAT_PARTITION_NETLIST=$(PAIR)/6_final.v \
		FLAT_SDC=constraints/rfc_top.sdc FLAT_MODE=$(call dot_word,$*,1) FLAT_CORNER=$(call dot_word,$*,2) \
		FLAT_TOP_SPEF=$(HANDOFF)/rfc_top.$(call dot_word,$*,2).spef \
		FLAT_PARTITION_SPEF=$(HANDOFF)/rfc_pair.$(call dot_word,$*,2).spef FLAT_REPORTS=$(HANDOFF_CHECK)/flat \
		sta -no_splash -exit -threads 1 scripts/flat_timing.tcl,flat)
	@mv $@.new $@

# The workload run's latencies and throughput on the RTL and on every netlist
# that sign-off's gate-level check ran, from the logs of the last whole
# sign-off of each level.
SIGNOFF_DIR = build/signoff
BENCH_FIGURES = python3 scripts/bench_figures.py --run $(HANDOFF_TOP_RUN)

.PHONY: bench-figures selftest-bench-figures
bench-figures: scripts/bench_figures.py
	@mkdir -p $(HANDOFF_TABLES)
	$(BENCH_FIGURES) --signoff $(SIGNOFF_DIR) --out $(HANDOFF_TABLES)/bench_figures.rst

# A netlist's log that gives another latency than the RTL must fail it.
selftest-bench-figures: scripts/bench_figures.py
	@rm -rf $(SELFTEST)/bench_figures
	@cd $(SIGNOFF_DIR) && find rfc_pair rfc_top -path '*bench/run.test=workload.log' -o -path '*gatesim/*/run.test=workload.*.log' \
		| while read log; do mkdir -p $(CURDIR)/$(SELFTEST)/bench_figures/$$(dirname $$log); \
		cp $$log $(CURDIR)/$(SELFTEST)/bench_figures/$$log; done
	@sed -i 's/^FIGURE sample_latency_cycles .*/FIGURE sample_latency_cycles 99/' \
		'$(SELFTEST)/bench_figures/rfc_pair/gatesim/final/run.test=workload.ones.log'
	$(call expect_failure,$@,$(BENCH_FIGURES) --signoff $(SELFTEST)/bench_figures \
		--out $(SELFTEST)/bench_figures.rst,bench figures: FAIL final rfc_pair (ones) gives sample_latency_cycles 99)

selftest-handoff: selftest-bench-figures

# The bus plan's table, from the bus reports of the routed top
.PHONY: bus-plan
bus-plan: buses-top scripts/bus_table.py
	python3 scripts/bus_table.py --func $(TOP)/reports/buses.func.tsv --shift $(TOP)/reports/buses.shift.tsv \
		--run $(HANDOFF_TOP_RUN) --partition-def $(PAIR)/6_final.def --out $(HANDOFF_TABLES)/buses.rst

# Release 1.6: release 1.5's design with the step schedule mended, laid out
# anew
include lowpower/lowpower.mk

# the top's own equivalence proof of release 1.6
include tools/equivalence_top.mk

# proofs of the mutant survivors
include verify/survivors.mk

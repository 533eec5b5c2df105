# rfc_top layout

.PHONY: floorplan-top place-top check-top cts-top route-top gds-top signoff-top buses-top power-sources-top \
	picture-top record-top clean-top

TOP = $(BUILD)/rfc_top
# The partition's files enter the top's stamps by their content and are never
# prerequisites, so that no target of the top starts a step of the
# partition's flow.
TOP_NETLIST ?= $(BUILD)/synth/rfc_top/rfc_top.v
TOP_PAIR_DB ?= $(BUILD)/rfc_pair/placed.odb
TOP_PAIR_VIEWS ?= $(BUILD)/rfc_pair/abstract
TOP_PAIR_LEF ?= $(firstword $(wildcard $(TOP_PAIR_VIEWS)/rfc_pair.lef) $(TOP)/rfc_pair.lef)
TOP_PAIR_LIB_SLOW ?= $(TOP_PAIR_VIEWS)/rfc_pair_slow.lib
TOP_PAIR_LIB_FAST ?= $(TOP_PAIR_VIEWS)/rfc_pair_fast.lib
TOP_ENV = RESULTS_DIR=$(TOP) REPORTS_DIR=$(TOP)/reports SDC_FILE=constraints/rfc_top.sdc PAIR_LEF=$(TOP_PAIR_LEF) \
	PAIR_LIB_SLOW=$(TOP_PAIR_LIB_SLOW) PAIR_LIB_FAST=$(TOP_PAIR_LIB_FAST)
TOP_COMMON = flow/top/config.tcl flow/top/libraries.tcl flow/top/rows.tcl flow/common/libraries.tcl flow/common/save.tcl \
	tools/tools.mk constraints/rfc_top.sdc
TOP_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x64.lef
TOP_PAIR_GDS ?= $(BUILD)/rfc_pair/6_final.gds

# The top's layout steps run on 4 threads, beside the partition's.
floorplan-top place-top check-top cts-top route-top gds-top signoff-top buses-top picture-top: THREADS = 4

# partition abstract
# The top takes the partition flow's abstract where it exists, and otherwise
# writes one with the outline and pins of the partition's placed database.
$(TOP)/rfc_pair.lef: flow/top/abstract.tcl
	$(call logged,PAIR_DB=$(TOP_PAIR_DB) PAIR_LEF=$@ $(LAYOUT) flow/top/abstract.tcl,$(TOP)/logs/abstract.log,abstract)

# floorplan, pins, power grid and scan flops
$(TOP)/floorplan.sha: FORCE | $(TOP_NETLIST) $(filter $(TOP)/%,$(TOP_PAIR_LEF))
	$(call stamp,$(TOP_NETLIST) $(TOP_PAIR_LEF) $(TOP_COMMON) flow/top/floorplan.tcl flow/top/pins.tcl \
		flow/top/power_grid.tcl flow/common/pins.tcl flow/common/scan_swap.tcl)

$(TOP)/floorplan.odb: $(TOP)/floorplan.sha
	$(call logged,$(TOP_ENV) NETLIST=$(TOP_NETLIST) $(LAYOUT) flow/top/floorplan.tcl,$(TOP)/logs/floorplan.log,floorplan-top)
	@grep -h "^floorplan:\|^pins:\|^scan swap:\|^libraries:" $(TOP)/logs/floorplan.log

floorplan-top: $(TOP)/floorplan.odb

# placement, scan chains, port buffers and legalization
# Placement stops where either of the partition's views is missing, since the
# top placed without them differs from the top placed with them.
$(TOP)/placed.sha: FORCE | $(TOP)/floorplan.odb
	@for view in $(TOP_PAIR_LIB_SLOW) $(TOP_PAIR_LIB_FAST); do \
		[ -f $$view ] || { echo "place-top: no $$view, so make abstract-pair first"; exit 1; }; done
	$(call stamp,$(TOP)/floorplan.odb $(TOP_COMMON) flow/top/place.tcl flow/common/scan_stitch.tcl \
		flow/common/report.tcl $(TOP_PAIR_LIB_SLOW) $(TOP_PAIR_LIB_FAST) \
		$(if $(BAND_KEEPOUT),flow/top/spare_plan.tcl))

$(TOP)/placed.odb: $(TOP)/placed.sha
	$(call logged,$(TOP_ENV) $(LAYOUT) flow/top/place.tcl,$(TOP)/logs/place.log,place-top)
	@grep -h "^place:\|^placed:\|^scan stitch:" $(TOP)/logs/place.log

# The floorplan targets, held on the placed top.
$(TOP)/placed.targets: $(TOP)/placed.odb scripts/top_check_floorplan.tcl flow/top/config.tcl signoff/rfc_top.limits.toml
	@rm -f $@
	$(call logged,CHECK_DEF=$(TOP)/placed.def PAIR_LEF=$(TOP_PAIR_LEF) $(LAYOUT) scripts/top_check_floorplan.tcl,$(TOP)/logs/targets.log,check-top)
	@grep -h "^targets:" $(TOP)/logs/targets.log
	@touch $@

place-top: $(TOP)/placed.targets

check-top: $(TOP)/placed.targets

# spare cells (SPARES=1): laid into the free sites of the
# placement, tied, clocked and scanned, and fixed, ahead of the trees.
ifdef SPARES
TOP_CTS_START = spares
TOP_STITCH_LOG = $(TOP)/logs/spares.log
else
TOP_CTS_START = placed
TOP_STITCH_LOG = $(TOP)/logs/place.log
endif

$(TOP)/spares.sha: FORCE | $(TOP)/placed.targets
	$(call stamp,$(TOP)/placed.odb $(TOP_COMMON) flow/top/spares.tcl flow/top/spare_plan.tcl \
		flow/common/spares.tcl flow/common/report.tcl $(TOP)/logs/place.log)

$(TOP)/spares.odb: $(TOP)/spares.sha
	$(call logged,$(TOP_ENV) SPARE_STITCH_LOG=$(TOP)/logs/place.log $(LAYOUT) flow/top/spares.tcl,$(TOP)/logs/spares.log,spares-top)
	@grep -h "^spares: [0-9]* clusters\|^spares: largest\|^spares: setup\|^scan stitch:" $(TOP)/logs/spares.log

# The spare rules, held on the stage with spares.
$(TOP)/spares.targets: $(TOP)/spares.odb scripts/top_check_floorplan.tcl scripts/spare_check.tcl flow/top/config.tcl \
		flow/top/spare_plan.tcl signoff/rfc_top.limits.toml
	@rm -f $@
	$(call logged,CHECK_DEF=$(TOP)/spares.def PAIR_LEF=$(TOP_PAIR_LEF) CHECK_SPARES=1 $(LAYOUT) scripts/top_check_floorplan.tcl,$(TOP)/logs/targets.spares.log,check-top spares)
	@grep -h "^targets:" $(TOP)/logs/targets.spares.log
	@touch $@

# clock trunks and trees
$(TOP)/cts.sha: FORCE | $(TOP)/$(TOP_CTS_START).targets
	$(call stamp,$(TOP)/$(TOP_CTS_START).odb $(TOP_COMMON) flow/top/cts.tcl flow/common/report.tcl \
		$(TOP_PAIR_LIB_SLOW) $(TOP_PAIR_LIB_FAST))

$(TOP)/cts.odb: $(TOP)/cts.sha
	$(call logged,$(TOP_ENV) CTS_START=$(TOP_CTS_START) $(LAYOUT) flow/top/cts.tcl,$(TOP)/logs/cts.log,cts-top)
	@grep -h "^cts:" $(TOP)/logs/cts.log

# Insertion delay and skew of both clocks at each corner, with the
# partition's view of that corner.
$(TOP)/cts.clocks: $(TOP)/cts.odb scripts/clock_report.tcl scripts/corner_libs.tcl
	@rm -f $@
	@for corner in slow fast; do \
		log=$(TOP)/logs/clock.cts.$$corner.log; \
		echo "clock report $$corner: log in $$log"; \
		view=$(TOP_PAIR_VIEWS)/rfc_pair_$$corner.lib; [ -f $$view ] || view=; \
		CLOCK_DEF=$(TOP)/cts.def CLOCK_SDC=constraints/rfc_top.sdc CLOCK_CORNER=$$corner CLOCK_LEFS=$(TOP_PAIR_LEF) \
			CLOCK_LIBS=$$view $(LAYOUT) scripts/clock_report.tcl \
			> $$log 2>&1 || { grep "^clock:" $$log; echo "clock report $$corner: FAILED"; exit 1; }; \
		grep -h "^clock: clk\|^clock: ring_clk\|^clock: PASS" $$log; \
	done
	@touch $@

cts-top: $(TOP)/cts.clocks

# global route with repair, fill and detailed route
$(TOP)/routed.sha: FORCE | $(TOP)/cts.clocks
	$(call stamp,$(TOP)/cts.odb $(TOP_COMMON) flow/top/route.tcl flow/common/report.tcl)

$(TOP)/routed.odb: $(TOP)/routed.sha
	$(call logged,$(TOP_ENV) $(LAYOUT) flow/top/route.tcl,$(TOP)/logs/route.log,route-top)
	@grep -h "^global_route:\|^repaired:\|^route:\|^routed:\|GRT-9011" $(TOP)/logs/route.log

# timing ECO on the extracted routed layout
$(TOP)/eco.sha: FORCE | $(TOP)/routed.odb
	$(call stamp,$(TOP)/routed.odb $(TOP_COMMON) flow/top/eco.tcl flow/common/report.tcl)

$(TOP)/eco.odb: $(TOP)/eco.sha
	$(call logged,$(TOP_ENV) $(LAYOUT) flow/top/eco.tcl,$(TOP)/logs/eco.log,eco-top)
	@grep -h "^eco:" $(TOP)/logs/eco.log

# final database, DEF, netlist and parasitics, timed at both corners
$(TOP)/6_final.sha: FORCE | $(TOP)/eco.odb
	$(call stamp,$(TOP)/eco.odb $(TOP_COMMON) flow/top/finish.tcl)

$(TOP)/6_final.odb: $(TOP)/6_final.sha
	$(call logged,$(TOP_ENV) $(LAYOUT) flow/top/finish.tcl,$(TOP)/logs/finish.log,finish-top)
	@grep -h "^finish:" $(TOP)/logs/finish.log

route-top: $(TOP)/6_final.odb

# GDS of the top with the partition's layout. The technology file is made at
# run time from the platform's, with the LEF paths counted from the DEF's
# folder as KLayout reads them. The capture macros and the partition's
# regfiles have no layout in the kit and stay empty cells.
TOP_CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TOP)/gds.sha: FORCE | $(TOP)/6_final.odb
	$(call stamp,$(TOP)/6_final.def $(TOP_PAIR_LEF) $(TOP_PAIR_GDS) flow/top/gds.py)

$(TOP)/6_final.gds: $(TOP)/gds.sha
	$(call logged,$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(TOP)/klayout.lyt --lef-files $(TOP_LEFS) $(TOP_PAIR_LEF) --reference-dir $(TOP),$(TOP)/logs/klayout_tech.log,klayout tech)
	$(call logged,$(PYTHON_EXE) flow/top/gds.py --tech $(TOP)/klayout.lyt --def $(TOP)/6_final.def --top rfc_top \
		--cells $(TOP_CELL_GDS) --block $(TOP_PAIR_GDS) --allow-empty 'fakeram_.*|fakeregfile_.*' --out $@,$(TOP)/logs/gds.log,gds-top)
	@grep -h "^gds:" $(TOP)/logs/gds.log

gds-top: $(TOP)/6_final.gds

# Long bus figures of the routed top: the functional buses in mode func and
# the scan chains in mode shift, each into reports/buses.MODE.rpt and as
# rows of figures into reports/buses.MODE.tsv.
buses-top: $(TOP)/6_final.odb flow/top/buses.tcl
	@for mode in func shift; do \
		log=$(TOP)/logs/buses.$$mode.log; \
		echo "buses $$mode: log in $$log"; \
		BUS_MODE=$$mode $(TOP_ENV) $(LAYOUT) flow/top/buses.tcl > $$log 2>&1 \
			|| { tail -n 20 $$log; echo "buses $$mode: FAILED"; exit 1; }; \
		grep -h "^buses:" $$log; \
	done

# Sign-off of the top; the partition's own run must have passed first.
# SIGNOFF_ARGS="--only slack,electrical" runs the quick checks alone.
signoff-top: $(TOP)/6_final.gds
	signoff run signoff/$(TOP_CONFIG).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# The bumps' feed points for the drop check. The list is a generated file that
# is committed, so rerun make power-sources-top whenever the grid changes.
power-sources-top: $(TOP)/floorplan.odb scripts/top_power_sources.py
	python3 scripts/top_power_sources.py $(TOP)/floorplan.def flow/top/rfc_top_sources.toml

# layout pictures
picture-top: doc/images/rfc_top_placed.png doc/images/rfc_top_routed.png

doc/images/rfc_top_placed.png: $(TOP)/placed.targets scripts/top_image.py
	@mkdir -p $(@D)
	$(call logged,TECH_LEF="$(word 1,$(TOP_LEFS))" SC_LEF="$(wordlist 2,4,$(TOP_LEFS))" \
		ADDITIONAL_LEFS="$(lastword $(TOP_LEFS)) $(TOP_PAIR_LEF)" \
		python3 scripts/top_image.py $(TOP)/placed.def $@,$(TOP)/logs/picture.log,picture-top)

doc/images/rfc_top_routed.png: $(TOP)/6_final.odb flow/top/picture.tcl flow/common/picture.tcl
	@mkdir -p $(@D)
	$(call logged,PICTURE_DEF=$(TOP)/6_final.def PICTURE_FILE=$@ PICTURE_LEFS="$(TOP_LEFS) $(TOP_PAIR_LEF)" \
		$(PICTURE) flow/top/picture.tcl,$(TOP)/logs/picture_routed.log,picture-top)

# One row of runs/runs.csv for a stage: make record-top RUN=name STAGE=stage,
# where the stage is placed, cts, repaired (global route after repair) or
# 6_final (extracted, setup at the slow corner and hold at the fast one).
# Utilization is that of the top's own rows. Overflow is that of the last
# global route, and the DRC count that of the router's final check.
STAGE ?= placed
TOP_RECORD_INPUT = $(if $(filter placed,$(STAGE)),$(TOP)/placed.targets,$(if $(filter cts,$(STAGE)),$(TOP)/cts.odb,$(TOP)/6_final.odb))

record-top: $(TOP_RECORD_INPUT)
	@test -n "$(RUN)" || { echo "record-top: give RUN=name"; exit 1; }
	@overflow=; drc=; \
	if [ "$(STAGE)" = repaired ] || [ "$(STAGE)" = 6_final ]; then \
		overflow=$$(sed -n 's/^route: overflow \([0-9]*\)$$/\1/p' $(TOP)/logs/route.log | tail -n 1); fi; \
	if [ "$(STAGE)" = 6_final ]; then \
		drc=$$(sed -n 's/^finish: \([0-9]*\) router violations$$/\1/p' $(TOP)/logs/finish.log); fi; \
	awk -v run=$(RUN) -v stage=$(STAGE) -v overflow="$$overflow" -v drc="$$drc" 'NR == FNR { value[$$1] = $$2; next } END { \
		printf "%s,rfc_top,%s,%s,%s,%s,%s,%s,%s,%s,%s\n", run, stage, value["wns_ps"], value["tns_ps"], value["hold_ps"], \
		value["rows_utilization_pct"], value["placed_cells"], value["placed_cell_area_um2"], overflow, drc }' \
		$(TOP)/reports/$(STAGE).figures /dev/null >> runs/runs.csv
	@tail -n 1 runs/runs.csv

clean-top:
	rm -rf $(TOP)/*.odb $(TOP)/*.def $(TOP)/*.v $(TOP)/*.sha $(TOP)/*.targets $(TOP)/*.clocks $(TOP)/*.spef \
		$(TOP)/*.gds $(TOP)/klayout.lyt $(TOP)/reports $(TOP)/logs

# rfc_top layout

.PHONY: floorplan-top place-top check-top power-sources-top picture-top record-top clean-top

TOP = build/rfc_top
TOP_NETLIST ?= build/synth/rfc_top/rfc_top.v
TOP_PAIR_DB ?= build/rfc_pair/placed.odb
TOP_PAIR_VIEWS ?= build/rfc_pair/abstract
TOP_PAIR_LEF ?= $(firstword $(wildcard $(TOP_PAIR_VIEWS)/rfc_pair.lef) $(TOP)/rfc_pair.lef)
TOP_PAIR_LIB_SLOW ?= $(TOP_PAIR_VIEWS)/rfc_pair_slow.lib
TOP_PAIR_LIB_FAST ?= $(TOP_PAIR_VIEWS)/rfc_pair_fast.lib
TOP_ENV = RESULTS_DIR=$(TOP) REPORTS_DIR=$(TOP)/reports SDC_FILE=constraints/rfc_top.sdc PAIR_LEF=$(TOP_PAIR_LEF) \
	PAIR_LIB_SLOW=$(TOP_PAIR_LIB_SLOW) PAIR_LIB_FAST=$(TOP_PAIR_LIB_FAST)
TOP_COMMON = flow/top/config.tcl flow/top/libraries.tcl flow/common/libraries.tcl flow/common/save.tcl \
	tools/tools.mk constraints/rfc_top.sdc
TOP_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x64.lef

# partition abstract
# The top takes the partition flow's abstract where it exists, and otherwise
# writes one with the outline and pins of the partition's placed database.
$(TOP)/rfc_pair.lef: $(TOP_PAIR_DB) flow/top/abstract.tcl
	$(call logged,PAIR_DB=$(TOP_PAIR_DB) PAIR_LEF=$@ $(LAYOUT) flow/top/abstract.tcl,$(TOP)/logs/abstract.log,abstract)

# floorplan, pins, power grid and scan flops
$(TOP)/floorplan.sha: FORCE | $(TOP_NETLIST) $(TOP_PAIR_LEF)
	$(call stamp,$(TOP_NETLIST) $(TOP_PAIR_LEF) $(TOP_COMMON) flow/top/floorplan.tcl flow/top/pins.tcl \
		flow/top/power_grid.tcl flow/common/pins.tcl flow/common/scan_swap.tcl)

$(TOP)/floorplan.odb: $(TOP)/floorplan.sha
	$(call logged,$(TOP_ENV) NETLIST=$(TOP_NETLIST) $(LAYOUT) flow/top/floorplan.tcl,$(TOP)/logs/floorplan.log,floorplan-top)
	@grep -h "^floorplan:\|^pins:\|^scan swap:\|^libraries:" $(TOP)/logs/floorplan.log

floorplan-top: $(TOP)/floorplan.odb

# placement, scan chains, port buffers and legalization
$(TOP)/placed.sha: FORCE | $(TOP)/floorplan.odb
	$(call stamp,$(TOP)/floorplan.odb $(TOP_COMMON) flow/top/place.tcl flow/common/scan_stitch.tcl \
		flow/common/report.tcl $(wildcard $(TOP_PAIR_LIB_SLOW) $(TOP_PAIR_LIB_FAST)))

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

# The bumps' feed points for the drop check. The list is a generated file that
# is committed, so rerun make power-sources-top whenever the grid changes.
power-sources-top: $(TOP)/floorplan.odb scripts/top_power_sources.py
	python3 scripts/top_power_sources.py $(TOP)/floorplan.def flow/top/rfc_top_sources.toml

# layout picture
picture-top: doc/images/rfc_top_placed.png

doc/images/rfc_top_placed.png: $(TOP)/placed.targets scripts/top_image.py
	@mkdir -p $(@D)
	$(call logged,TECH_LEF="$(word 1,$(TOP_LEFS))" SC_LEF="$(wordlist 2,4,$(TOP_LEFS))" \
		ADDITIONAL_LEFS="$(lastword $(TOP_LEFS)) $(TOP_PAIR_LEF)" \
		python3 scripts/top_image.py $(TOP)/placed.def $@,$(TOP)/logs/picture.log,picture-top)

# One row of runs/runs.csv for the last placement: make record-top RUN=name
record-top: $(TOP)/placed.targets
	@test -n "$(RUN)" || { echo "record-top: give RUN=name"; exit 1; }
	@awk -v run=$(RUN) 'NR == FNR { value[$$1] = $$2; next } END { \
		printf "%s,rfc_top,placed,%s,%s,%s,%s,%s,%s,,\n", run, value["wns_ps"], value["tns_ps"], value["hold_ps"], \
		value["rows_utilization_pct"], value["cells"], value["cell_area_um2"] }' $(TOP)/reports/placed.figures /dev/null >> runs/runs.csv
	@tail -n 1 runs/runs.csv

clean-top:
	rm -rf $(TOP)/*.odb $(TOP)/*.def $(TOP)/*.v $(TOP)/*.sha $(TOP)/*.targets $(TOP)/reports $(TOP)/logs

# Project checks

.PHONY: check-xprop check-xprop-rtl check-xprop-netlist check-scan-pair check-scan-top check-slvt \
	check-clocks check-clocks-pair check-clocks-top check-flat check-selftest

CHECKS ?= $(BUILD)/checks
CHECK_THREADS ?= 3
CHECK_PYTHON ?= python3
CHECK_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SIMULATOR="$(SIMULATOR)"

# Inputs. The netlists default to the flow's placed stage and move to the
# routed stage once the flow writes it. The DEFs, abstract and views are
# those that sign-off reads.
CHECK_PAIR_NETLIST ?= $(BUILD)/rfc_pair/placed.v
CHECK_TOP_NETLIST ?= $(BUILD)/rfc_top/placed.v
CHECK_PAIR_STITCH_LOG ?= $(BUILD)/rfc_pair/logs/global_place.log
CHECK_TOP_STITCH_LOG ?= $(BUILD)/rfc_top/logs/place.log
CHECK_PAIR_DEF ?= $(BUILD)/rfc_pair/6_final.def
CHECK_TOP_DEF ?= $(BUILD)/rfc_top/6_final.def
CHECK_PAIR_LEF ?= $(BUILD)/rfc_pair/abstract/rfc_pair.lef
CHECK_PAIR_LIB ?= $(BUILD)/rfc_pair/abstract/rfc_pair_slow.lib
CHECK_MACRO_MODELS = $(sort $(wildcard rtl/macros/*.v))

# Flat timing reads sign-off's final netlists and extracted parasitics of
# both levels, one corner a session.
CHECK_PAIR_SIGNOFF ?= build/signoff/$(PAIR_CONFIG)
CHECK_TOP_SIGNOFF ?= build/signoff/$(TOP_CONFIG)
CHECK_FLAT_TOP_NETLIST ?= $(CHECK_TOP_SIGNOFF)/layout/final.v
CHECK_FLAT_PAIR_NETLIST ?= $(CHECK_PAIR_SIGNOFF)/layout/final.v
CHECK_FLAT_TOP_SPEF ?= $(CHECK_TOP_SIGNOFF)/parasitics/%.spef
CHECK_FLAT_PAIR_SPEF ?= $(CHECK_PAIR_SIGNOFF)/parasitics/%.spef
CHECK_FLAT_CLOCKS ?= propagated

# Runs one check with its log and shows its own lines. It passes only on exit
# status 0 with its PASS line.
define run_check
	@mkdir -p $(dir $(2))
	@echo "$(1): log in $(2)"
	@set -o pipefail; $(3) 2>&1 | tee $(2) | grep --line-buffered '^$(4): '; status=$$?; \
		if [ $$status -ne 0 ] || ! grep -q '^$(4): PASS' $(2); then echo "$(1): FAILED"; exit 1; fi
endef

# four-state reset check, on the RTL and on both levels' netlists
check-xprop: check-xprop-rtl check-xprop-netlist

check-xprop-rtl:
	$(call run_check,$@,$(CHECKS)/xprop/rtl.log,$(CHECK_ENV) $(CHECK_PYTHON) scripts/xcheck/xcheck.py \
		--out $(CHECKS)/xprop/rtl $(TOP_RTL),xcheck)

check-xprop-netlist:
	$(call run_check,$@,$(CHECKS)/xprop/netlist.log,$(CHECK_ENV) $(CHECK_PYTHON) scripts/xcheck/xcheck.py \
		--out $(CHECKS)/xprop/netlist --netlist $(CHECK_TOP_NETLIST) --netlist $(CHECK_PAIR_NETLIST) \
		--models $(CHECK_MACRO_MODELS),xcheck)

# scan shift, the partition alone and the whole top
check-scan-pair:
	$(call run_check,$@,$(CHECKS)/scan/pair.log,$(CHECK_ENV) $(CHECK_PYTHON) scripts/scan/scan_check.py \
		--top rfc_pair --out $(CHECKS)/scan/pair --level $(CHECK_PAIR_NETLIST) $(CHECK_PAIR_STITCH_LOG) \
		--models $(CHECK_MACRO_MODELS),scan)

# The partitions' chains are top-level bits 4+6P to 9+6P (interface document, "Top-level ports").
CHECK_PAIR_CHAIN_BITS = 4,10,16,22

check-scan-top:
	$(call run_check,$@,$(CHECKS)/scan/top.log,$(CHECK_ENV) $(CHECK_PYTHON) scripts/scan/scan_check.py \
		--top rfc_top --out $(CHECKS)/scan/top --level $(CHECK_TOP_NETLIST) $(CHECK_TOP_STITCH_LOG) \
		--level $(CHECK_PAIR_NETLIST) $(CHECK_PAIR_STITCH_LOG) $(CHECK_PAIR_CHAIN_BITS) \
		--models $(CHECK_MACRO_MODELS),scan)

# SLVT share of each level
check-slvt:
	$(call run_check,$@,$(CHECKS)/slvt/pair.log,$(CHECK_PYTHON) scripts/slvt_share.py $(CHECK_PAIR_NETLIST),slvt)
	$(call run_check,$@,$(CHECKS)/slvt/top.log,$(CHECK_PYTHON) scripts/slvt_share.py $(CHECK_TOP_NETLIST),slvt)

# clock trees of each level, at the slow corner, with sign-off's parasitics where they exist
CHECK_CLOCK = openroad -no_splash -exit -threads $(CHECK_THREADS) scripts/clock_report.tcl

check-clocks: check-clocks-pair check-clocks-top

check-clocks-pair:
	$(call run_check,$@,$(CHECKS)/clocks/pair.log,CLOCK_DEF=$(CHECK_PAIR_DEF) CLOCK_SDC=constraints/rfc_pair.sdc \
		CLOCK_SPEF=$(wildcard $(CHECK_PAIR_SIGNOFF)/parasitics/SS.spef) $(CHECK_CLOCK),clock)

check-clocks-top:
	$(call run_check,$@,$(CHECKS)/clocks/top.log,CLOCK_DEF=$(CHECK_TOP_DEF) CLOCK_SDC=constraints/rfc_top.sdc \
		CLOCK_LEFS=$(CHECK_PAIR_LEF) CLOCK_LIBS=$(CHECK_PAIR_LIB) \
		CLOCK_SPEF=$(wildcard $(CHECK_TOP_SIGNOFF)/parasitics/SS.spef) $(CHECK_CLOCK),clock)

# flat timing, each mode at each corner
# Sign-off names its parasitics after the kit's corners.
spef_corner = $(if $(findstring slow,$(1)),SS,FF)
CHECK_FLAT_RUNS = $(foreach mode,func shift,$(foreach corner,slow fast,check-flat-$(mode)-$(corner)))

check-flat: $(CHECK_FLAT_RUNS)

.PHONY: $(CHECK_FLAT_RUNS)
$(CHECK_FLAT_RUNS): check-flat-%:
	$(call run_check,$@,$(CHECKS)/flat/$*.log,FLAT_TOP_NETLIST=$(CHECK_FLAT_TOP_NETLIST) \
		FLAT_PARTITION_NETLIST=$(CHECK_FLAT_PAIR_NETLIST) FLAT_SDC=constraints/rfc_top.sdc \
		FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) FLAT_CLOCKS=$(CHECK_FLAT_CLOCKS) \
		FLAT_TOP_SPEF=$(subst %,$(call spef_corner,$*),$(CHECK_FLAT_TOP_SPEF)) \
		FLAT_PARTITION_SPEF=$(subst %,$(call spef_corner,$*),$(CHECK_FLAT_PAIR_SPEF)) \
		FLAT_REPORTS=$(CHECKS)/flat sta -no_splash -exit -threads 1 scripts/flat_timing.tcl,flat)

# Self-test: every check must fail on its bad input, and for the reason given.
SELFTEST = $(CHECKS)/selftest

define expect_failure
	@mkdir -p $(SELFTEST)
	@echo "$(1): bad input, log in $(SELFTEST)/$(1).log"
	@if $(2) > $(SELFTEST)/$(1).log 2>&1; then echo "$(1): FAIL, the check passed its bad input"; exit 1; fi
	@grep -q -- '$(3)' $(SELFTEST)/$(1).log || { tail -n 5 $(SELFTEST)/$(1).log; \
		echo "$(1): FAIL, the check failed, but not with '$(3)'"; exit 1; }
	@echo "$(1): failed as expected, $$(grep -m 1 -- '$(3)' $(SELFTEST)/$(1).log)"
endef

SELFTEST_CHECKS = selftest-xprop selftest-scan selftest-slvt selftest-clocks selftest-flat
.PHONY: $(SELFTEST_CHECKS)

check-selftest: $(SELFTEST_CHECKS)
	@echo "check-selftest: PASS, every check failed on its bad input"

# The RTL without the reset of eqP_sample_valid
selftest-xprop:
	@rm -rf $(SELFTEST)/xprop
	@mkdir -p $(SELFTEST)/xprop
	@cp -r rtl $(SELFTEST)/xprop/
	@patch -s -p1 -d $(SELFTEST)/xprop < tests/cases/xprop_sample_valid_reset.patch
	$(call expect_failure,$@,$(CHECK_ENV) $(CHECK_PYTHON) scripts/xcheck/xcheck.py --out $(SELFTEST)/xprop/run \
		$(addprefix $(SELFTEST)/xprop/,$(TOP_RTL)),xcheck: FAIL eqP_sample_valid)

# The partition's netlist with two scan connections crossed
selftest-scan:
	@mkdir -p $(SELFTEST)/scan
	$(CHECK_PYTHON) tests/cases/scan_crossed_chain.py $(CHECK_PAIR_NETLIST) $(SELFTEST)/scan/crossed.v
	$(call expect_failure,$@,$(CHECK_ENV) $(CHECK_PYTHON) scripts/scan/scan_check.py --top rfc_pair \
		--out $(SELFTEST)/scan/run --level $(SELFTEST)/scan/crossed.v $(CHECK_PAIR_STITCH_LOG) \
		--models $(CHECK_MACRO_MODELS),scan: FAIL [0-9]* of [0-9]* chains)

# A small netlist with 40% SLVT cells
selftest-slvt:
	$(call expect_failure,$@,$(CHECK_PYTHON) scripts/slvt_share.py tests/cases/slvt_heavy.v,slvt: FAIL slvt_heavy SLVT)

# The partition's placement, from before the clock tree
CHECK_PRECTS_DEF ?= $(BUILD)/rfc_pair/placed.def

selftest-clocks:
	$(call expect_failure,$@,CLOCK_DEF=$(CHECK_PRECTS_DEF) CLOCK_SDC=constraints/rfc_pair.sdc $(CHECK_CLOCK),has no tree)

# The flat inputs of check-flat under a setup uncertainty of 900 ps
selftest-flat:
	$(call expect_failure,$@,FLAT_TOP_NETLIST=$(CHECK_FLAT_TOP_NETLIST) \
		FLAT_PARTITION_NETLIST=$(CHECK_FLAT_PAIR_NETLIST) FLAT_SDC=tests/cases/flat_tight.sdc \
		FLAT_MODE=func FLAT_CORNER=slow FLAT_CLOCKS=$(CHECK_FLAT_CLOCKS) \
		FLAT_TOP_SPEF=$(subst %,SS,$(CHECK_FLAT_TOP_SPEF)) FLAT_PARTITION_SPEF=$(subst %,SS,$(CHECK_FLAT_PAIR_SPEF)) \
		FLAT_REPORTS=$(SELFTEST)/flat sta -no_splash -exit -threads 1 scripts/flat_timing.tcl,flat: FAIL func.slow setup -)

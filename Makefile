# ABRAXAS-AQ build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

comma := ,
space := $(subst ,, )

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Sources
RELEASE_RTL_FILES := rtl/aq_pkg.sv $(filter-out rtl/aq_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RTL_FILES := $(RELEASE_RTL_FILES)
FUNCTIONAL_SDC := $(CURDIR)/constraints/abraxas_aq_func.sdc
SHIFT_SDC := $(CURDIR)/constraints/abraxas_aq_shift.sdc
FLOW_CONFIG := $(CURDIR)/flow/config.mk
FLOW_CONFIG_FILES := flow/config.mk
DUPLICATION_RECORD := runs/duplication.csv
SIGNOFF_CONFIG := signoff/abraxas_aq.toml
ECO1_SIGNOFF_CONFIG := signoff/abraxas_aq_eco1.toml
G1250_SIGNOFF_CONFIG := signoff/abraxas_aq_g1250.toml
L2_SIGNOFF_CONFIG := signoff/abraxas_aq_l2.toml
DESIGN_TOP := abraxas_aq
# Extra words for the whole sign-off, such as --record or --release
SIGNOFF_FLAGS ?=

# Build level: release 1.0's and 1.1's settings, unless make's command line names the 1.25 GHz grade (GRADE=g1250)
# or the two-lane derivative (GRADE=l2), whose sources, constraints, flow settings and build folders stand beside the release's
GRADE ?= release
G1250_BUILD ?= build/g1250
G1250_SOURCE := $(G1250_BUILD)/src
L2_BUILD ?= build/l2
L2_SOURCE := $(L2_BUILD)/src
L2ECO2_BUILD ?= build/l2eco2
L2ECO2_SOURCE := $(L2ECO2_BUILD)/src
LP_BUILD ?= build/lp
LP_SOURCE := $(LP_BUILD)/src
# Inputs of the clock tree that only LP adds
LP_CTS_FILES :=
ifeq ($(GRADE),g1250)
RTL_FILES := $(G1250_SOURCE)/rtl/aq_pkg.sv $(filter-out %/aq_pkg.sv,$(sort $(wildcard $(G1250_SOURCE)/rtl/*.sv)))
FUNCTIONAL_SDC := $(CURDIR)/constraints/abraxas_aq_g1250_func.sdc
SHIFT_SDC := $(CURDIR)/constraints/abraxas_aq_g1250_shift.sdc
FLOW_CONFIG := $(CURDIR)/flow/g1250.mk
FLOW_CONFIG_FILES := flow/config.mk flow/g1250.mk $(sort $(wildcard flow/g1250_*.tcl)) tools/hold_repair.tcl
DUPLICATION_RECORD := runs/g1250_duplication.csv
FLOW_BUILD := $(G1250_BUILD)/flow
else ifeq ($(GRADE),l2)
DESIGN_TOP := abraxas_aq_l2
RTL_FILES := $(L2_SOURCE)/rtl/aq_pkg.sv $(filter-out %/aq_pkg.sv,$(sort $(wildcard $(L2_SOURCE)/rtl/*.sv)))
FUNCTIONAL_SDC := $(CURDIR)/constraints/abraxas_aq_l2_func.sdc
SHIFT_SDC := $(CURDIR)/constraints/abraxas_aq_l2_shift.sdc
FLOW_CONFIG := $(CURDIR)/flow/l2.mk
FLOW_CONFIG_FILES := flow/config.mk flow/l2.mk $(sort $(wildcard flow/l2_*.tcl)) flow/g1250_cts.tcl tools/hold_repair.tcl
DUPLICATION_RECORD := runs/l2_duplication.csv
FLOW_BUILD := $(L2_BUILD)/flow
else ifeq ($(GRADE),l2eco2)
DESIGN_TOP := abraxas_aq_l2
RTL_FILES := $(L2ECO2_SOURCE)/rtl/aq_pkg.sv $(filter-out %/aq_pkg.sv,$(sort $(wildcard $(L2ECO2_SOURCE)/rtl/*.sv)))
FUNCTIONAL_SDC := $(CURDIR)/constraints/abraxas_aq_l2_func.sdc
SHIFT_SDC := $(CURDIR)/constraints/abraxas_aq_l2_shift.sdc
FLOW_CONFIG := $(CURDIR)/flow/l2.mk
FLOW_CONFIG_FILES := flow/config.mk flow/l2.mk $(sort $(wildcard flow/l2_*.tcl)) flow/g1250_cts.tcl tools/hold_repair.tcl
DUPLICATION_RECORD := runs/l2_duplication.csv
FLOW_BUILD := $(L2ECO2_BUILD)/flow
else ifeq ($(GRADE),lp)
RTL_FILES := $(LP_SOURCE)/rtl/aq_pkg.sv $(filter-out %/aq_pkg.sv,$(sort $(wildcard $(LP_SOURCE)/rtl/*.sv)))
FLOW_CONFIG := $(CURDIR)/flow/lp.mk
FLOW_CONFIG_FILES := flow/config.mk flow/lp.mk flow/g1250_io.tcl flow/g1250_pins.tcl
LP_CTS_FILES := flow/lp_cts_prepare.tcl flow/lp_cts.tcl flow/lp_sram_arrivals.tsv tools/hold_repair.tcl
DUPLICATION_RECORD := runs/lp_duplication.csv
FLOW_BUILD := $(LP_BUILD)/flow
else ifneq ($(GRADE),release)
$(error GRADE is release, g1250, l2, l2eco2 or lp, not $(GRADE))
endif

# Build folders
FLOW_BUILD ?= build/flow
FLOW_DIR := $(shell mkdir -p $(FLOW_BUILD) && cd $(FLOW_BUILD) && pwd -P)
SYNTH_DIR := $(FLOW_DIR)/synth

# Netlist that the layout starts from: as synthesized, or for L2 and its ECO with the spare cells of L2's plan added
LAYOUT_NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
NETLIST_STAGE :=
NETLIST_STAGE_INPUTS :=
ifneq ($(filter l2 l2eco2,$(GRADE)),)
SPARE_PLAN := flow/l2_spare_plan.tsv
LAYOUT_NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP)_spares.v
NETLIST_STAGE = python3 scripts/add_spares.py --netlist $(SYNTH_DIR)/$(DESIGN_TOP).v --plan $(SPARE_PLAN) --top $(DESIGN_TOP) \
	--output $(LAYOUT_NETLIST) > $(SYNTH_DIR)/spares.log || (cat $(SYNTH_DIR)/spares.log; exit 1)
NETLIST_STAGE_INPUTS := $(SPARE_PLAN) scripts/add_spares.py
endif
RESULTS_DIR := $(FLOW_DIR)/results/asap7/$(DESIGN_TOP)/base
REPORTS_DIR := $(FLOW_DIR)/reports/asap7/$(DESIGN_TOP)/base
LOG_DIR := $(FLOW_DIR)/logs/asap7/$(DESIGN_TOP)/base
STAMP_DIR := $(FLOW_DIR)/stamps
EQUIV_DIR := $(FLOW_DIR)/equiv
VIEW_DIR := $(FLOW_DIR)/views

# Cells kept out of the layout: the platform's list, flops without a scan twin, and every clock gate
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*

# Libraries for equivalence, slow corner, macros last
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))) \
	$(foreach macro,fakeram_256x64 fakeram7_128x64 fakeram7_64x256,$(ASAP7_LIB_DIR)/$(macro).lib)

include tools/tools.mk

# Rewrite a stage's hash only when the content of its inputs changed, so that make reruns exactly the stages behind a change
define update_hash
	@mkdir -p $(STAMP_DIR)
	@cat $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $(basename $@)): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# Synthesis
SYNTH_INPUTS := $(RTL_FILES) $(FUNCTIONAL_SDC) tools/synth.tcl $(NETLIST_STAGE_INPUTS)
$(STAMP_DIR)/synth.hash: FORCE
	$(call update_hash,$(SYNTH_INPUTS))
$(STAMP_DIR)/synth.done: $(STAMP_DIR)/synth.hash
	$(run_synthesis)
	@touch $@

# Floorplan, macros, taps, grid and scan swap
FLOORPLAN_INPUTS := $(STAMP_DIR)/synth.hash $(FLOW_CONFIG_FILES) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan.tcl
$(STAMP_DIR)/floorplan.hash: $(STAMP_DIR)/synth.done FORCE
	$(call update_hash,$(FLOORPLAN_INPUTS))
$(STAMP_DIR)/floorplan.done: $(STAMP_DIR)/floorplan.hash
	@echo "floorplan: running"
	$(LAYOUT_MAKE) do-floorplan
	@touch $@

# Global placement, scan stitching and pins
GLOBAL_PLACE_INPUTS := $(STAMP_DIR)/floorplan.hash flow/scan.tcl flow/checks.tcl
$(STAMP_DIR)/global_place.hash: $(STAMP_DIR)/floorplan.done FORCE
	$(call update_hash,$(GLOBAL_PLACE_INPUTS))
$(STAMP_DIR)/global_place.done: $(STAMP_DIR)/global_place.hash
	@echo "global placement: running"
	rm -f $(RESULTS_DIR)/scan_chains_placed.txt
	$(LAYOUT_MAKE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	@touch $@

# Repair and detailed placement, then register duplication
PLACE_INPUTS := $(STAMP_DIR)/global_place.hash flow/scan.tcl flow/duplicate.tcl
$(STAMP_DIR)/place.hash: $(STAMP_DIR)/global_place.done FORCE
	$(call update_hash,$(PLACE_INPUTS))
$(STAMP_DIR)/place.done: $(STAMP_DIR)/place.hash
	@echo "placement: running"
	$(LAYOUT_MAKE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(REPORTS_DIR)/duplication.csv $(DUPLICATION_RECORD)
	@touch $@

# Clock tree
CTS_INPUTS := $(STAMP_DIR)/place.hash flow/cts_prepare.tcl flow/cts.tcl $(LP_CTS_FILES)
$(STAMP_DIR)/cts.hash: $(STAMP_DIR)/place.done FORCE
	$(call update_hash,$(CTS_INPUTS))
$(STAMP_DIR)/cts.done: $(STAMP_DIR)/cts.hash
	@echo "clock tree: running"
	$(LAYOUT_MAKE) do-cts
	@touch $@

# Global and detailed routing, with the router's database kept for the ECO
ROUTER_ODB := $(RESULTS_DIR)/5_router.odb
DETAIL_ROUTE_INPUTS := $(STAMP_DIR)/cts.hash
$(STAMP_DIR)/detail_route.hash: $(STAMP_DIR)/cts.done FORCE
	$(call update_hash,$(DETAIL_ROUTE_INPUTS))
$(STAMP_DIR)/detail_route.done: $(STAMP_DIR)/detail_route.hash
	@echo "routing: running"
	$(LAYOUT_MAKE) do-route
	cp $(RESULTS_DIR)/5_route.odb $(ROUTER_ODB)
	@touch $@

# ECO on the router's database, which writes the 5_route.odb that the final views read
ECO_INPUTS := $(STAMP_DIR)/detail_route.hash flow/eco.tcl
$(STAMP_DIR)/eco.hash: $(STAMP_DIR)/detail_route.done FORCE
	$(call update_hash,$(ECO_INPUTS))
$(STAMP_DIR)/eco.done: $(STAMP_DIR)/eco.hash
	@echo "eco: running"
	$(call run_eco,$(ROUTER_ODB),$(RESULTS_DIR)/5_route.odb)
	@touch $@

# Fill, final views and GDS of the repaired layout
ROUTE_INPUTS := $(STAMP_DIR)/eco.hash flow/final.tcl
$(STAMP_DIR)/route.hash: $(STAMP_DIR)/eco.done FORCE
	$(call update_hash,$(ROUTE_INPUTS))
$(STAMP_DIR)/route.done: $(STAMP_DIR)/route.hash
	@echo "final views: running"
	$(LAYOUT_MAKE) do-finish do-gds
	@touch $@

# Global route alone, to judge a placement by its congestion before detailed routing
.PHONY: global-route
global-route: $(STAMP_DIR)/cts.done
	$(LAYOUT_MAKE) do-5_1_grt

.PHONY: synth floorplan ci-flow place cts eco route
synth: $(STAMP_DIR)/synth.done
floorplan: $(STAMP_DIR)/floorplan.done
ci-flow: $(STAMP_DIR)/global_place.done
place: $(STAMP_DIR)/place.done
cts: $(STAMP_DIR)/cts.done
eco: $(STAMP_DIR)/eco.done
route: $(STAMP_DIR)/route.done

# Latest placed database and its views
PLACED_ODB = $(firstword $(shell ls -t $(wildcard $(RESULTS_DIR)/3_3_place_gp.odb $(RESULTS_DIR)/3_place.odb) 2>/dev/null))
PLACED_DEF = $(VIEW_DIR)/$(basename $(notdir $(PLACED_ODB))).def
PLACED_NETLIST = $(VIEW_DIR)/$(basename $(notdir $(PLACED_ODB))).v

.PHONY: views
views:
	@test -n "$(PLACED_ODB)" || (echo "views: no placed database, run make ci-flow or make place first"; exit 1)
	@$(MAKE) --no-print-directory $(PLACED_DEF)

$(VIEW_DIR)/%.def: $(RESULTS_DIR)/%.odb
	@mkdir -p $(VIEW_DIR)
	@echo "views: DEF and netlist of $<"
	$(call write_views,$<,$@,$(@:.def=.v))

.PHONY: picture
picture: views
	QT_QPA_PLATFORM=offscreen DEF=$(PLACED_DEF) IMAGE=$(PLACED_DEF:.def=.png) openroad -no_init -exit flow/picture.tcl > $(PLACED_DEF:.def=.png.log) 2>&1 \
		|| (tail -20 $(PLACED_DEF:.def=.png.log); exit 1)
	@echo "picture: $(PLACED_DEF:.def=.png)"

.PHONY: timing
timing:
	@test -n "$(PLACED_ODB)" || (echo "timing: no placed database, run make ci-flow or make place first"; exit 1)
	@mkdir -p $(VIEW_DIR)
	@echo "timing: $(PLACED_ODB) at the slow corner"
	$(call report_timing,$(PLACED_ODB),$(VIEW_DIR)/$(basename $(notdir $(PLACED_ODB))).timing.rpt)

.PHONY: equivalence
equivalence: views
	$(call run_equivalence,$(PLACED_NETLIST))

# Equivalence of the final netlist, spare cells and all, with the RTL, and its failure on a netlist with a gate changed
EQUIV_NETLIST ?= $(VIEW_DIR)/6_final.v
.PHONY: final-equivalence final-equivalence-test
final-equivalence: $(VIEW_DIR)/6_final.def
	$(call run_equivalence,$(EQUIV_NETLIST))

final-equivalence-test: $(VIEW_DIR)/6_final.def
	tests/final_equivalence_broken_gate.sh $(VIEW_DIR)/6_final.v $(FLOW_DIR)/equiv_test $(MAKE) --no-print-directory final-equivalence

.PHONY: early
early: views
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

# Floorplan rules of the build level: L2's own, read from its settings, or the release's for the others
ifeq ($(GRADE),l2)
FLOORPLAN_CHECK_ARGS := --level l2 --config flow/l2.mk
FLOORPLAN_CHECK_TEST := tests/l2_check_floorplan_bad_input.sh
else
FLOORPLAN_CHECK_ARGS := --config flow/config.mk
FLOORPLAN_CHECK_TEST := tests/check_floorplan_rotated_macro.sh
endif

# The chains as stitched at placement: L2's tree step orders them again and keeps this copy
PLACED_CHAINS = $(firstword $(wildcard $(RESULTS_DIR)/scan_chains_placed.txt) $(RESULTS_DIR)/scan_chains.txt)

.PHONY: check-floorplan
check-floorplan: views
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --chains $(PLACED_CHAINS) \
		$(FLOORPLAN_CHECK_ARGS) --platform $(FLOW_HOME)/platforms/asap7 $(if $(findstring 3_3_place_gp,$(PLACED_ODB)),--global-placement) \
		2>&1 | tee $(VIEW_DIR)/check_floorplan.log

.PHONY: check-floorplan-test
check-floorplan-test: views
	$(FLOORPLAN_CHECK_TEST) $(PLACED_DEF) $(PLACED_CHAINS) $(FLOW_HOME)/platforms/asap7

.PHONY: check-flow-test
check-flow-test:
	@test -n "$(PLACED_ODB)" || (echo "check-flow-test: no placed database, run make ci-flow or make place first"; exit 1)
	@mkdir -p $(VIEW_DIR)
	$(call run_checks_test,$(PLACED_ODB),$(VIEW_DIR)/check_flow_test.log)

.PHONY: signoff-ci signoff-ci-eco1 signoff-ci-g1250
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff-ci

# ECO 1's bench and mutants on the patched copy
signoff-ci-eco1: eco1-source
	signoff run $(ECO1_SIGNOFF_CONFIG) --only lock,design,bench,mutants -j 8 --out build/signoff-ci-eco1

# The grade's bench at 800 ps on its patched copy
signoff-ci-g1250: g1250-source
	signoff run $(G1250_SIGNOFF_CONFIG) --only lock,design,bench -j 8 --out build/signoff-ci-g1250

# CI in three lanes side by side: the benches and mutants, release 1.0's flow and checks with LP's proof, and L2's flow
# and checks.
# Each lane runs its steps in order into its own log; the logs are printed whole, lane by lane, once all have ended.
CI_LANE_BENCH := check-tools signoff-ci signoff-ci-eco1 signoff-ci-g1250 signoff-ci-lp signoff-ci-eco1-eco3
CI_LANE_RELEASE := ci-flow equivalence early check-floorplan check-floorplan-test check-flow-test unit-count-test lp-picture-test check-handoff-lef-pins-test \
	lp-gate-enable-proof lp-gate-enable-proof-test eco3-proof eco3-proof-test
CI_LANE_L2 := signoff-ci-l2 l2-ci-flow l2-equivalence l2-check-floorplan l2-check-floorplan-test l2-spare-stage-test spare-table-test \
	signoff-ci-l2eco2 eco2-patch-test gds-compare-test check-handoff-lef-equal-test count-reset-tests
CI_STEPS = $(CI_LANE_BENCH) $(CI_LANE_RELEASE) $(CI_LANE_L2)
CI_LOG_DIR := build/ci-logs

.PHONY: ci ci-lane
ci:
	@rm -rf $(CI_LOG_DIR) && mkdir -p $(CI_LOG_DIR)
	@echo "ci: $(words $(CI_STEPS)) steps in three lanes"
	@$(MAKE) --no-print-directory ci-lane CI_LANE="$(CI_LANE_BENCH)" CI_LANE_LOG=$(CI_LOG_DIR)/bench & \
	$(MAKE) --no-print-directory ci-lane CI_LANE="$(CI_LANE_RELEASE)" CI_LANE_LOG=$(CI_LOG_DIR)/release & \
	$(MAKE) --no-print-directory ci-lane CI_LANE="$(CI_LANE_L2)" CI_LANE_LOG=$(CI_LOG_DIR)/l2 & \
	wait
	@passed=0; failed=0; \
	for lane in bench release l2; do \
		cat $(CI_LOG_DIR)/$$lane.log; \
		test -f $(CI_LOG_DIR)/$$lane.counts || { echo "ci: lane $$lane left no counts"; failed=$$((failed + 1)); continue; }; \
		read lane_passed lane_failed < $(CI_LOG_DIR)/$$lane.counts; \
		passed=$$((passed + lane_passed)); failed=$$((failed + lane_failed)); \
	done; \
	grep -h "^ci: .* failed$$" $(CI_LOG_DIR)/*.log || true; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-lane:
	@passed=0; failed=0; \
	for step in $(CI_LANE); do \
		echo "ci: $$step started $$(date +%H:%M:%S)"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done > $(CI_LANE_LOG).log 2>&1; \
	echo "ci: lane of $(words $(CI_LANE)) steps ended $$(date +%H:%M:%S): $$passed passed, $$failed failed" | tee -a $(CI_LANE_LOG).log; \
	echo "$$passed $$failed" > $(CI_LANE_LOG).counts

# Sign-off of all six levels and of each with ECO 3, then each hand-off, the own checks of release 1.1, the grade, L2,
# L2 with ECO 2 and LP and of each level with ECO 3, the equivalence of L2's final netlist, ECO 2's mask comparison with
# L2, its gate-level runs on a wrong patch input, ECO 3's counter test with and without the mend, and ECO 3's proof.
# The layouts and the checks go in three lanes, which SIGNOFF_LANES=3 runs side by side. SIGNOFF_LEVELS_AT_ONCE levels
# are signed off side by side, each on SIGNOFF_JOBS jobs. Every lane and level writes its own log in build/signoff-logs.
# The layouts keep THREADS, since a layout repeats exactly only at the thread count that made it.
SIGNOFF_CONFIGS = $(SIGNOFF_CONFIG) $(ECO1_SIGNOFF_CONFIG) $(G1250_SIGNOFF_CONFIG) $(L2_SIGNOFF_CONFIG) $(L2ECO2_SIGNOFF_CONFIG) $(LP_SIGNOFF_CONFIG) \
	$(foreach name,eco3 eco1_eco3 g1250_eco3 l2_eco3 l2_eco2_eco3 lp_eco3,signoff/abraxas_aq_$(name).toml)
SIGNOFF_LANES ?= 1
SIGNOFF_LEVELS_AT_ONCE ?= 1
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_LOG_DIR := build/signoff-logs
SIGNOFF_LAYOUT_LANES := route,eco1,eco3-release,eco3-eco1 g1250,lp,eco3-g1250,eco3-lp l2-route,l2eco2,eco3-l2,eco3-l2eco2
SIGNOFF_CHECK_LANES := handoff,check-own-eco1,check-own-lp,lp-gate-enable-proof,lp-gate-enable-proof-test,check-own-eco3-release,check-own-eco3-eco1,eco3-proof,eco3-proof-test \
	handoff+GRADE=g1250,check-own-g1250,l2-final-equivalence,l2-final-equivalence-test,check-own-eco3-g1250,check-own-eco3-lp \
	check-own-l2,check-own-l2-eco2,l2eco2-gds-compare,l2eco2-wrong-input-test,check-own-eco3-l2,check-own-eco3-l2eco2,count-reset-tests

# Run lanes $(1) named $(2): steps apart by commas, words of a step joined by '+'. With $(3) = stop, a lane ends at
# its first failed step; otherwise every step runs and the failures are counted.
define run_lanes
	@mkdir -p $(SIGNOFF_LOG_DIR); rm -f $(SIGNOFF_LOG_DIR)/$(2)_*.log; status=0; pids=""; lane=0; \
	for steps in $(1); do \
		lane=$$((lane + 1)); \
		( failed=0; for step in $${steps//,/ }; do \
			echo "$(2): $${step//+/ } started $$(date +%H:%M:%S)"; \
			if ! $(MAKE) --no-print-directory $${step//+/ }; then \
				echo "$(2): $${step//+/ } failed"; failed=1; \
				if [ "$(3)" = stop ]; then exit 1; fi; \
			fi; \
		done; exit $$failed ) > $(SIGNOFF_LOG_DIR)/$(2)_$$lane.log 2>&1 & \
		if [ $(SIGNOFF_LANES) -gt 1 ]; then pids="$$pids $$!"; else wait $$! || status=1; fi; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for log in $(SIGNOFF_LOG_DIR)/$(2)_*.log; do cat $$log; done; \
	grep -h "^$(2): .*\(started\|failed\)" $(SIGNOFF_LOG_DIR)/$(2)_*.log; \
	exit $$status
endef

.PHONY: signoff signoff-layouts signoff-levels signoff-checks check-own-eco1
signoff:
	@$(MAKE) --no-print-directory signoff-layouts
	@$(MAKE) --no-print-directory signoff-levels
	@$(MAKE) --no-print-directory signoff-checks

signoff-layouts:
	$(call run_lanes,$(SIGNOFF_LAYOUT_LANES),layouts,stop)

signoff-checks:
	$(call run_lanes,$(SIGNOFF_CHECK_LANES),checks,continue)

signoff-levels:
	@mkdir -p build/signoff-logs
	@printf '%s\n' $(SIGNOFF_CONFIGS) | xargs -P $(SIGNOFF_LEVELS_AT_ONCE) -I CONFIG sh -c \
		'log=build/signoff-logs/$$(basename CONFIG .toml).log; echo "signoff: CONFIG started $$(date +%H:%M:%S)"; \
		signoff run CONFIG -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $$log 2>&1; status=$$?; \
		echo "signoff: CONFIG ended $$(date +%H:%M:%S): $$(tail -1 $$log)"; exit $$status'

# The project's own checks on the ECO's layout, whose placement, duplication and placed stage are release 1.0's
check-own-eco1: eco1
	$(MAKE) --no-print-directory check-own FLOW_BUILD=$(ECO1_BUILD)/flow CHECKS_DIR=$(ECO1_BUILD)/checks \
		DUPLICATION_LOG=$(LOG_DIR)/3_5_place_dp.log DUPLICATION_FLOW_RECORD=$(REPORTS_DIR)/duplication.csv \
		CLOCK_TREE_TEST_ODB=$(RESULTS_DIR)/3_place.odb

.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW_DIR)/results $(FLOW_DIR)/logs $(FLOW_DIR)/reports $(FLOW_DIR)/objects $(STAMP_DIR) $(SYNTH_DIR) $(EQUIV_DIR) $(VIEW_DIR)

# ECO 1 (release 1.1): a functional ECO on release 1.0's routed database
# The patches in eco/ apply to a copy of the release's RTL, model, testbench and bench list, which builds with
# the project's scripts. The copy's paths stay relative, since the sign-off runs in a copy of the project.
ECO1_BUILD ?= build/eco1
ECO1_SOURCE := $(ECO1_BUILD)/src
ECO1_STAMP_DIR := $(shell mkdir -p $(ECO1_BUILD)/stamps && cd $(ECO1_BUILD)/stamps && pwd -P)
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_SOURCE_INPUTS := $(ECO1_PATCHES) $(RELEASE_RTL_FILES) $(wildcard model/*.sv tb/*.sv tb/*.svh) design.json

# Patched copy of the sources
define update_eco1_hash
	@mkdir -p $(ECO1_STAMP_DIR)
	@cat $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $(basename $@)): inputs changed"; fi
endef

$(ECO1_STAMP_DIR)/source.hash: FORCE
	$(call update_eco1_hash,$(ECO1_SOURCE_INPUTS))
$(ECO1_STAMP_DIR)/source.done: $(ECO1_STAMP_DIR)/source.hash
	@echo "eco1 source: $(words $(ECO1_PATCHES)) patches on a copy in $(ECO1_SOURCE)"
	rm -rf $(ECO1_SOURCE) && mkdir -p $(ECO1_SOURCE)
	cp -r rtl model tb design.json $(ECO1_SOURCE)/
	@for patch in $(ECO1_PATCHES); do \
		echo "eco1 source: $$patch"; \
		patch -p1 -s -d $(ECO1_SOURCE) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	sed -E -i 's#"(rtl|model|tb)/#"$(ECO1_SOURCE)/\1/#; s#"tb"#"$(ECO1_SOURCE)/tb"#' $(ECO1_SOURCE)/design.json
	@touch $@

.PHONY: eco1-source
eco1-source: $(ECO1_STAMP_DIR)/source.done

# Synthesis of the patched copy
ECO1_FLOW_DIR := $(shell mkdir -p $(ECO1_BUILD)/flow && cd $(ECO1_BUILD)/flow && pwd -P)
ECO1_SYNTH_DIR := $(ECO1_FLOW_DIR)/synth
ECO1_RESULTS_DIR := $(ECO1_FLOW_DIR)/results/asap7/abraxas_aq/base
ECO1_REPORTS_DIR := $(ECO1_FLOW_DIR)/reports/asap7/abraxas_aq/base
ECO1_LOG_DIR := $(ECO1_FLOW_DIR)/logs/asap7/abraxas_aq/base
ECO1_RTL_FILES := $(ECO1_SOURCE)/rtl/aq_pkg.sv $(filter-out %/aq_pkg.sv,$(sort $(patsubst rtl/%,$(ECO1_SOURCE)/rtl/%,$(RELEASE_RTL_FILES))))
$(ECO1_STAMP_DIR)/synth.hash: $(ECO1_STAMP_DIR)/source.done FORCE
	$(call update_eco1_hash,$(ECO1_RTL_FILES) $(FUNCTIONAL_SDC) tools/synth.tcl)
$(ECO1_STAMP_DIR)/synth.done: $(ECO1_STAMP_DIR)/synth.hash
	$(run_eco1_synthesis)
	@touch $@

# Synthesis of the patch logic and its cell list
ECO1_PATCH_DIR := $(shell mkdir -p $(ECO1_BUILD)/patch && cd $(ECO1_BUILD)/patch && pwd -P)
ECO1_PATCH_SOURCE := eco/offset_limit_patch.sv
ECO1_PATCH_SDC := eco/offset_limit_patch.sdc
ECO1_PATCH_CELLS := $(ECO1_PATCH_DIR)/patch_cells.tcl
$(ECO1_STAMP_DIR)/patch.hash: FORCE
	$(call update_eco1_hash,$(ECO1_PATCH_SOURCE) $(ECO1_PATCH_SDC) tools/eco1_patch.tcl scripts/eco1_patch_cells.py)
$(ECO1_STAMP_DIR)/patch.done: $(ECO1_STAMP_DIR)/patch.hash
	$(run_eco1_patch_synthesis)
	python3 scripts/eco1_patch_cells.py --netlist $(ECO1_PATCH_DIR)/offset_limit_patch.v --output $(ECO1_PATCH_CELLS)
	@touch $@

# The ECO on release 1.0's final database, then fill, final views and GDS
# Release 1.0 builds first, exactly as its own stages make it.
ECO1_LAYOUT_INPUTS := $(STAMP_DIR)/route.hash $(ECO1_STAMP_DIR)/synth.hash $(ECO1_STAMP_DIR)/patch.hash flow/eco1.tcl flow/final.tcl
$(ECO1_STAMP_DIR)/layout.hash: $(STAMP_DIR)/route.done $(ECO1_STAMP_DIR)/synth.done $(ECO1_STAMP_DIR)/patch.done FORCE
	$(call update_eco1_hash,$(ECO1_LAYOUT_INPUTS))
$(ECO1_STAMP_DIR)/layout.done: $(ECO1_STAMP_DIR)/layout.hash
	@echo "eco1 layout: running on $(RESULTS_DIR)/6_final.odb"
	rm -rf $(ECO1_FLOW_DIR)/results $(ECO1_FLOW_DIR)/reports $(ECO1_FLOW_DIR)/logs $(ECO1_FLOW_DIR)/objects
	@mkdir -p $(ECO1_RESULTS_DIR) $(ECO1_REPORTS_DIR) $(ECO1_LOG_DIR)
	ECO1_START=$(RESULTS_DIR)/6_final.odb ECO1_OUTPUT=$(ECO1_RESULTS_DIR)/5_route.odb ECO1_PATCH_CELLS=$(ECO1_PATCH_CELLS) \
		ECO1_REGISTERS=$(ECO1_SYNTH_DIR)/registers.tsv ECO1_CHAINS_IN=$(RESULTS_DIR)/scan_chains.txt \
		ECO1_CHAINS_OUT=$(ECO1_RESULTS_DIR)/scan_chains.txt ECO1_REPORT=$(ECO1_REPORTS_DIR)/eco1.rpt \
		$(run_eco1)
	cp $(RESULTS_DIR)/5_route.sdc $(ECO1_RESULTS_DIR)/5_route.sdc
	@echo "eco1 layout: final views"
	$(ECO1_LAYOUT_MAKE) do-finish do-gds
	@touch $@

.PHONY: eco1-synth eco1-patch eco1
eco1-synth: $(ECO1_STAMP_DIR)/synth.done
eco1-patch: $(ECO1_STAMP_DIR)/patch.done
eco1: $(ECO1_STAMP_DIR)/layout.done

# Picture of the routed block of release 1.1, committed with this target as its generator
ROUTED_DEF = $(ECO1_RESULTS_DIR)/6_final.def
.PHONY: layout-picture
layout-picture: $(ECO1_STAMP_DIR)/layout.done
	@mkdir -p $(VIEW_DIR)
	QT_QPA_PLATFORM=offscreen DEF=$(ROUTED_DEF) IMAGE=$(CURDIR)/doc/layout.png IMAGE_WIDTH=800 openroad -no_init -exit flow/picture.tcl > $(VIEW_DIR)/layout.png.log 2>&1 \
		|| (tail -20 $(VIEW_DIR)/layout.png.log; exit 1)
	@echo "picture: doc/layout.png"

# Picture of ECO 1's new cells on the routed block, committed with this target as its generator
ECO1_PICTURE_LEFS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram_256x64 fakeram7_128x64 fakeram7_64x256,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
.PHONY: eco1-picture
eco1-picture: $(ECO1_STAMP_DIR)/layout.done
	python3 scripts/eco1_picture.py --def $(ECO1_RESULTS_DIR)/6_final.def --start $(RESULTS_DIR)/6_final.def \
		--lef $(ECO1_PICTURE_LEFS) --output doc/eco1_cells.png

# Hand-off views of release 1.1, the ECO's layout; HANDOFF_LAYOUT=release writes release 1.0's, GRADE=g1250 the grade's
# and GRADE=l2 L2's, which carry L2's own name and which the abstract check holds to L2's own pin regions and limits.
# GRADE=l2eco2 writes those of L2 with ECO 2 under L2's name, and its abstract must equal L2's. GRADE=lp writes LP's under
# release 1.1's name, and its abstract must equal release 1.1's in size and pins, while its obstructions may differ.
HANDOFF_NAME := abraxas_aq
HANDOFF_PINS := flow/pins.tcl
HANDOFF_LIMITS := signoff/abraxas_aq.limits.toml
ifeq ($(GRADE),g1250)
HANDOFF_LAYOUT := g1250
HANDOFF_BUILD ?= $(G1250_BUILD)/handoff
else ifeq ($(GRADE),l2)
HANDOFF_LAYOUT := l2
HANDOFF_BUILD ?= $(L2_BUILD)/handoff
HANDOFF_NAME := abraxas_aq_l2
HANDOFF_PINS := flow/l2_pins.tcl
HANDOFF_LIMITS := signoff/abraxas_aq_l2.limits.toml
else ifeq ($(GRADE),l2eco2)
HANDOFF_LAYOUT := l2eco2
HANDOFF_BUILD ?= $(L2ECO2_BUILD)/handoff
HANDOFF_NAME := abraxas_aq_l2
HANDOFF_PINS := flow/l2_pins.tcl
HANDOFF_LIMITS := signoff/abraxas_aq_l2.limits.toml
HANDOFF_LEF_REFERENCE := $(L2_BUILD)/handoff/abraxas_aq_l2.lef
else ifeq ($(GRADE),lp)
HANDOFF_LAYOUT := lp
HANDOFF_BUILD ?= $(LP_BUILD)/handoff
HANDOFF_LIMITS := signoff/abraxas_aq_lp.limits.toml
HANDOFF_LEF_REFERENCE := build/handoff/abraxas_aq.lef
HANDOFF_LEF_COMPARE_ARGS := --pins
else
HANDOFF_LAYOUT ?= eco1
HANDOFF_BUILD ?= build/handoff
endif
HANDOFF_RESULTS_DIR := $(if $(filter eco1,$(HANDOFF_LAYOUT)),$(ECO1_RESULTS_DIR),$(RESULTS_DIR))
# The ECO 2 section below adds the stamp of that ECO's layout
HANDOFF_STAMP := $(if $(filter eco1,$(HANDOFF_LAYOUT)),$(ECO1_STAMP_DIR)/layout.done,$(if $(filter l2eco2,$(HANDOFF_LAYOUT)),,$(STAMP_DIR)/route.done))
# ECO3=LEVEL writes the views of that level with ECO 3 into build/eco3/LEVEL/handoff, under the level's name, with the
# level's own GRADE and HANDOFF_LAYOUT given as well. Their abstract must equal the level's in size and pins.
ECO3 ?=
ifneq ($(ECO3),)
HANDOFF_LEF_REFERENCE := $(HANDOFF_BUILD)/$(HANDOFF_NAME).lef
HANDOFF_LEF_COMPARE_ARGS := --pins
HANDOFF_BUILD := build/eco3/$(ECO3)/handoff
HANDOFF_RESULTS_DIR := build/eco3/$(ECO3)/flow/results/asap7/$(DESIGN_TOP)/base
HANDOFF_STAMP := eco3-$(ECO3)
endif
HANDOFF_DIR := $(shell mkdir -p $(HANDOFF_BUILD) && cd $(HANDOFF_BUILD) && pwd -P)
HANDOFF_LOG_DIR := $(HANDOFF_DIR)/logs
HANDOFF_READBACK_DIR := $(HANDOFF_DIR)/readback
HANDOFF_LYT := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
PYTHON_EXE ?= python3
.PHONY: handoff check-handoff check-handoff-test
handoff: $(HANDOFF_STAMP)
	@echo "handoff: views of $(HANDOFF_RESULTS_DIR)/6_final.odb into $(HANDOFF_DIR)"
	@mkdir -p $(HANDOFF_LOG_DIR) $(HANDOFF_READBACK_DIR)
	cp $(HANDOFF_RESULTS_DIR)/6_final.gds $(HANDOFF_DIR)/$(HANDOFF_NAME).gds
	cp $(HANDOFF_RESULTS_DIR)/6_final.spef $(HANDOFF_DIR)/$(HANDOFF_NAME).spef
	@echo "handoff: plain constraints of each mode at SS and FF, port delays resolved on the routed tree"
	$(call write_handoff_sdc,SS,$(FUNCTIONAL_SDC),$(HANDOFF_DIR)/$(HANDOFF_NAME)_func_ss.sdc)
	$(call write_handoff_sdc,FF,$(FUNCTIONAL_SDC),$(HANDOFF_DIR)/$(HANDOFF_NAME)_func_ff.sdc)
	$(call write_handoff_sdc,SS,$(SHIFT_SDC),$(HANDOFF_DIR)/$(HANDOFF_NAME)_shift_ss.sdc)
	$(call write_handoff_sdc,FF,$(SHIFT_SDC),$(HANDOFF_DIR)/$(HANDOFF_NAME)_shift_ff.sdc)
	@echo "handoff: port drivers left out of the timing models, which would count them into every arc"
	grep -v "set_driving_cell" $(HANDOFF_DIR)/$(HANDOFF_NAME)_func_ss.sdc > $(HANDOFF_READBACK_DIR)/timing_model_ss.sdc
	grep -v "set_driving_cell" $(HANDOFF_DIR)/$(HANDOFF_NAME)_func_ff.sdc > $(HANDOFF_READBACK_DIR)/timing_model_ff.sdc
	$(call write_handoff,abstract,)
	$(call write_handoff,slow,$(HANDOFF_READBACK_DIR)/timing_model_ss.sdc)
	$(call write_handoff,fast,$(HANDOFF_READBACK_DIR)/timing_model_ff.sdc)
	$(if $(HANDOFF_LEF_REFERENCE),@$(MAKE) --no-print-directory check-handoff-lef-equal)
	@$(MAKE) --no-print-directory check-handoff

# Abstract against the layout, then the views read back alone against the routed block, in one session a corner
check-handoff:
	@mkdir -p $(HANDOFF_LOG_DIR) $(HANDOFF_READBACK_DIR)
	$(PYTHON_EXE) scripts/check_handoff_lef.py --lef $(HANDOFF_DIR)/$(HANDOFF_NAME).lef --gds $(HANDOFF_DIR)/$(HANDOFF_NAME).gds \
		--name $(HANDOFF_NAME) --pins $(HANDOFF_PINS) --limits $(HANDOFF_LIMITS) --lyt $(HANDOFF_LYT) | tee $(HANDOFF_LOG_DIR)/check_lef.log
	$(call time_handoff,block,SS,$(FUNCTIONAL_SDC),$(HANDOFF_READBACK_DIR)/signoff_form_ss.tsv)
	$(call time_handoff,block,SS,$(HANDOFF_DIR)/$(HANDOFF_NAME)_func_ss.sdc,$(HANDOFF_READBACK_DIR)/block_ss.tsv)
	$(call time_handoff,model,SS,$(HANDOFF_DIR)/$(HANDOFF_NAME)_func_ss.sdc,$(HANDOFF_READBACK_DIR)/model_ss.tsv,$(HANDOFF_DIR)/$(HANDOFF_NAME)_ss.lib)
	$(call time_handoff,block,FF,$(FUNCTIONAL_SDC),$(HANDOFF_READBACK_DIR)/signoff_form_ff.tsv)
	$(call time_handoff,block,FF,$(HANDOFF_DIR)/$(HANDOFF_NAME)_func_ff.sdc,$(HANDOFF_READBACK_DIR)/block_ff.tsv)
	$(call time_handoff,model,FF,$(HANDOFF_DIR)/$(HANDOFF_NAME)_func_ff.sdc,$(HANDOFF_READBACK_DIR)/model_ff.tsv,$(HANDOFF_DIR)/$(HANDOFF_NAME)_ff.lib)
	python3 scripts/compare_handoff_timing.py --readback $(HANDOFF_READBACK_DIR) --corners ss ff --limit-ps 3 \
		--views $(HANDOFF_DIR) --name $(HANDOFF_NAME) | tee $(HANDOFF_LOG_DIR)/compare_timing.log

# The abstract check on a copy with a pin on the wrong side, one on the wrong layer and the macro under another
# name, and the timing comparison on the fast model read against the slow block and filed under the slow name
check-handoff-test:
	@mkdir -p $(HANDOFF_READBACK_DIR)
	tests/check_handoff_lef_bad_pin.sh $(HANDOFF_DIR)/$(HANDOFF_NAME).lef $(HANDOFF_DIR)/$(HANDOFF_NAME).gds $(HANDOFF_LYT) $(PYTHON_EXE) \
		$(HANDOFF_PINS) $(HANDOFF_LIMITS) $(HANDOFF_NAME)
	$(call time_handoff,model,SS,$(HANDOFF_DIR)/$(HANDOFF_NAME)_func_ss.sdc,$(HANDOFF_READBACK_DIR)/wrong_corner_ss.tsv,$(HANDOFF_DIR)/$(HANDOFF_NAME)_ff.lib)
	tests/handoff_timing_wrong_corner.sh $(HANDOFF_READBACK_DIR) $(HANDOFF_DIR) $(HANDOFF_NAME)

# Checks of the targets that sign-off does not measure
include scripts/checks.mk

# The 1.25 GHz grade (release 1.2): release 1.1's function implemented anew at 800 ps from synthesis to GDS, on
# release 1.1's outline, ports and pins. Its sources are a copy of the release's RTL, model, testbench and bench list with
# ECO 1's patches in eco/ and then the grade's own in g1250/; each stage runs as the release's does, with GRADE=g1250.
G1250_STAMP_DIR := $(shell mkdir -p $(G1250_BUILD)/stamps && cd $(G1250_BUILD)/stamps && pwd -P)
G1250_PATCHES := $(sort $(wildcard g1250/*.patch))
G1250_SOURCE_INPUTS := $(ECO1_PATCHES) $(G1250_PATCHES) $(RELEASE_RTL_FILES) $(wildcard model/*.sv tb/*.sv tb/*.svh) design.json

$(G1250_STAMP_DIR)/source.hash: FORCE
	$(call update_eco1_hash,$(G1250_SOURCE_INPUTS))
$(G1250_STAMP_DIR)/source.done: $(G1250_STAMP_DIR)/source.hash
	@echo "g1250 source: $(words $(ECO1_PATCHES)) release 1.1 patches and $(words $(G1250_PATCHES)) grade patches on a copy in $(G1250_SOURCE)"
	rm -rf $(G1250_SOURCE) && mkdir -p $(G1250_SOURCE)
	cp -r rtl model tb design.json $(G1250_SOURCE)/
	@for patch in $(ECO1_PATCHES) $(G1250_PATCHES); do \
		echo "g1250 source: $$patch"; \
		patch -p1 -s -d $(G1250_SOURCE) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	sed -E -i 's#"(rtl|model|tb)/#"$(G1250_SOURCE)/\1/#; s#"tb"#"$(G1250_SOURCE)/tb"#' $(G1250_SOURCE)/design.json
	@touch $@

G1250_STAGES := g1250-synth g1250-floorplan g1250-place g1250-cts g1250-eco g1250-route g1250-views g1250-timing
.PHONY: g1250-source g1250 $(G1250_STAGES)
g1250-source: $(G1250_STAMP_DIR)/source.done
$(G1250_STAGES): g1250-source
	$(MAKE) --no-print-directory GRADE=g1250 $(patsubst g1250-%,%,$@)
g1250: g1250-route

# The grade's own checks on its layout, with its bench copy, core period and constraints
.PHONY: check-own-g1250
check-own-g1250: g1250-route
	$(MAKE) --no-print-directory check-own GRADE=g1250 CHECKS_DIR=$(G1250_BUILD)/checks \
		IDLE_POWER_ARGS="--source $(G1250_SOURCE) --period-ns 0.8 --sdc $(CURDIR)/constraints/abraxas_aq_g1250_func.sdc" \
		RESET_X_ARGS="--design $(G1250_SOURCE)/design.json --period-ns 0.8"

# Pins of the grade from release 1.1's final layout, committed with this target as its generator
.PHONY: g1250-pins
g1250-pins: $(ECO1_STAMP_DIR)/layout.done
	python3 scripts/g1250_pins.py --def $(ECO1_RESULTS_DIR)/6_final.def --output flow/g1250_pins.tcl

# Setup slack by path class: release 1.1's routed layout timed at 800 ps, and the grade's placed and routed layouts
G1250_CLASSES_DIR := $(G1250_BUILD)/classes
# Arguments: layout, parasitics or empty, name, constraints (the grade's by default), folder (the grade's by default)
define slack_classes
	@mkdir -p $(or $(5),$(G1250_CLASSES_DIR))
	@ODB=$(1) SPEF="$(2)" SDC=$(or $(4),$(CURDIR)/constraints/abraxas_aq_g1250_func.sdc) LIBS="$(SLOW_LIBS)" SET_RC_TCL=$(SET_RC_TCL) SLACK_MAX_PS=100 \
		OUTPUT=$(or $(5),$(G1250_CLASSES_DIR))/$(3).tsv $(LAYOUT_SCRIPT) scripts/slack_classes.tcl > $(or $(5),$(G1250_CLASSES_DIR))/$(3).log 2>&1 \
		|| (tail -5 $(or $(5),$(G1250_CLASSES_DIR))/$(3).log; exit 1)
	python3 scripts/slack_classes.py $(or $(5),$(G1250_CLASSES_DIR))/$(3).tsv --below-ps 1 | tee $(or $(5),$(G1250_CLASSES_DIR))/$(3).txt
endef
.PHONY: slack-classes
slack-classes: $(ECO1_STAMP_DIR)/layout.done g1250-route
	$(call slack_classes,$(ECO1_RESULTS_DIR)/6_final.odb,$(ECO1_RESULTS_DIR)/6_final.spef,release11_routed_800ps)
	$(call slack_classes,$(G1250_BUILD)/flow/results/asap7/abraxas_aq/base/3_place.odb,,g1250_placed)
	$(call slack_classes,$(G1250_BUILD)/flow/results/asap7/abraxas_aq/base/6_final.odb,$(G1250_BUILD)/flow/results/asap7/abraxas_aq/base/6_final.spef,g1250_routed)

# Picture of the grade's routed block, committed with this target as its generator
.PHONY: g1250-picture
g1250-picture: g1250-route
	@mkdir -p $(G1250_BUILD)/views
	QT_QPA_PLATFORM=offscreen DEF=$(G1250_BUILD)/flow/results/asap7/abraxas_aq/base/6_final.def IMAGE=$(CURDIR)/doc/g1250_layout.png IMAGE_WIDTH=800 \
		openroad -no_init -exit flow/picture.tcl > $(G1250_BUILD)/views/layout.png.log 2>&1 || (tail -20 $(G1250_BUILD)/views/layout.png.log; exit 1)
	@echo "picture: doc/g1250_layout.png"

# The two-lane derivative L2 (release 1.3): release 1.1's function at two samples a cycle, laid out anew from synthesis
# on an outline of its own. Its sources are a copy of the release's RTL, model, testbench and bench list with ECO 1's
# patches in eco/ and then L2's own in l2/; each stage runs as the release's does, with GRADE=l2.
L2_STAMP_DIR := $(shell mkdir -p $(L2_BUILD)/stamps && cd $(L2_BUILD)/stamps && pwd -P)
L2_PATCHES := $(sort $(wildcard l2/*.patch))
L2_SOURCE_INPUTS := $(ECO1_PATCHES) $(L2_PATCHES) $(RELEASE_RTL_FILES) $(wildcard model/*.sv tb/*.sv tb/*.svh) design.json

$(L2_STAMP_DIR)/source.hash: FORCE
	$(call update_eco1_hash,$(L2_SOURCE_INPUTS))
$(L2_STAMP_DIR)/source.done: $(L2_STAMP_DIR)/source.hash
	@echo "l2 source: $(words $(ECO1_PATCHES)) release 1.1 patches and $(words $(L2_PATCHES)) L2 patches on a copy in $(L2_SOURCE)"
	rm -rf $(L2_SOURCE) && mkdir -p $(L2_SOURCE)
	cp -r rtl model tb design.json $(L2_SOURCE)/
	@for patch in $(ECO1_PATCHES) $(L2_PATCHES); do \
		echo "l2 source: $$patch"; \
		patch -p1 -s -E -d $(L2_SOURCE) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	sed -E -i 's#"(rtl|model|tb)/#"$(L2_SOURCE)/\1/#; s#"tb"#"$(L2_SOURCE)/tb"#' $(L2_SOURCE)/design.json
	@touch $@

L2_STAGES := l2-synth l2-floorplan l2-ci-flow l2-place l2-cts l2-global-route l2-eco l2-route l2-views l2-timing l2-picture l2-equivalence l2-final-equivalence l2-final-equivalence-test
.PHONY: l2-source $(L2_STAGES)
l2-source: $(L2_STAMP_DIR)/source.done
$(L2_STAGES): l2-source
	$(MAKE) --no-print-directory GRADE=l2 $(patsubst l2-%,%,$@)

# L2's floorplan check and its test on the DEF of L2's latest placed database, which they write if it is older
.PHONY: l2-check-floorplan l2-check-floorplan-test
l2-check-floorplan l2-check-floorplan-test:
	$(MAKE) --no-print-directory GRADE=l2 $(patsubst l2-%,%,$@)

# L2's bench at 889 ps and its mutants on its patched copy
.PHONY: signoff-ci-l2
signoff-ci-l2: l2-source
	signoff run $(L2_SIGNOFF_CONFIG) --only lock,design,bench,mutants -j 8 --out build/signoff-ci-l2

# L2's own checks on its layout, with its bench copy, core period, constraints and two lanes, after its hand-off views.
# A failed hand-off is left to check-own to count, so that every other check still runs.
.PHONY: check-own-l2
check-own-l2: l2-route
	$(MAKE) --no-print-directory handoff GRADE=l2 || echo "check-own-l2: the hand-off views or their check failed"
	$(MAKE) --no-print-directory check-own GRADE=l2 CHECKS_DIR=$(L2_BUILD)/checks \
		IDLE_POWER_ARGS="--source $(L2_SOURCE) --period-ns 0.889 --sdc $(CURDIR)/constraints/abraxas_aq_l2_func.sdc" \
		RESET_X_ARGS="--design $(L2_SOURCE)/design.json --period-ns 0.889 --lanes 2" \
		RESET_X_TEST_ARGS="--design $(L2_SOURCE)/design.json --period-ns 0.889 --lanes 2" RESET_X_TEST_RTL=$(L2_SOURCE)/rtl \
		SCAN_SHIFT_ARGS="--lanes 2"

# Picture of L2's placed block, committed with this target as its generator
.PHONY: l2-placement-picture
l2-placement-picture: l2-place
	@mkdir -p $(L2_BUILD)/views
	$(MAKE) --no-print-directory GRADE=l2 views
	QT_QPA_PLATFORM=offscreen DEF=$(L2_BUILD)/flow/views/3_place.def IMAGE=$(CURDIR)/doc/l2_placement.png IMAGE_WIDTH=800 \
		openroad -no_init -exit flow/picture.tcl > $(L2_BUILD)/views/placement.png.log 2>&1 || (tail -20 $(L2_BUILD)/views/placement.png.log; exit 1)
	@echo "picture: doc/l2_placement.png"

# Setup slack by path class of L2's placed layout at the slow corner, from placement's wire estimates
L2_CLASSES_DIR := $(L2_BUILD)/classes
.PHONY: l2-slack-classes
l2-slack-classes: l2-place
	$(call slack_classes,$(L2_BUILD)/flow/results/asap7/abraxas_aq_l2/base/3_place.odb,,l2_placed,$(CURDIR)/constraints/abraxas_aq_l2_func.sdc,$(L2_CLASSES_DIR))

# The same of L2's routed layout, with its extraction
.PHONY: l2-slack-classes-routed
l2-slack-classes-routed: l2-route
	$(call slack_classes,$(L2_BUILD)/flow/results/asap7/abraxas_aq_l2/base/6_final.odb,$(L2_BUILD)/flow/results/asap7/abraxas_aq_l2/base/6_final.spef,l2_routed,$(CURDIR)/constraints/abraxas_aq_l2_func.sdc,$(L2_CLASSES_DIR))

# Cell count by unit: a synthesis of the level's sources that keeps every module, mapped to the plan's units, beside
# the flow's flat netlist where it exists. The release level counts release 1.1's patched copy.
ifeq ($(GRADE),release)
UNIT_COUNT_DIR := $(ECO1_BUILD)/unit_count
UNIT_COUNT_SOURCE := $(ECO1_STAMP_DIR)/source.done
UNIT_COUNT_RTL_FILES = $(ECO1_RTL_FILES)
UNIT_COUNT_FLAT ?= $(ECO1_SYNTH_DIR)/$(DESIGN_TOP).v
else
UNIT_COUNT_DIR := $(patsubst %/flow,%,$(FLOW_BUILD))/unit_count
UNIT_COUNT_SOURCE :=
UNIT_COUNT_RTL_FILES = $(RTL_FILES)
UNIT_COUNT_FLAT ?= $(SYNTH_DIR)/$(DESIGN_TOP).v
endif
UNIT_COUNT_TABLE := $(UNIT_COUNT_DIR)/unit_count.rst

.PHONY: unit-count l2-unit-count unit-count-test
unit-count: $(UNIT_COUNT_SOURCE)
	$(call run_unit_count,$(DESIGN_TOP),$(UNIT_COUNT_DIR),$(UNIT_COUNT_RTL_FILES))
	@test -f $(UNIT_COUNT_FLAT) || echo "unit count: no flat netlist $(UNIT_COUNT_FLAT), flat totals left out"
	python3 scripts/unit_count.py --report $(UNIT_COUNT_DIR)/cell_usage.rpt --top $(DESIGN_TOP) \
		$(if $(wildcard $(UNIT_COUNT_FLAT)),--flat $(UNIT_COUNT_FLAT)) --output $(UNIT_COUNT_TABLE)

l2-unit-count: l2-source
	$(MAKE) --no-print-directory GRADE=l2 unit-count

# The count on a well-formed report, and its failures on bad inputs
unit-count-test:
	tests/unit_count_bad_input.sh $(UNIT_COUNT_DIR)/tests

# Congestion map of L2's global route from the router's guides, after make l2-route. CONGESTION_BUILD names another
# L2 build to map instead, and the map of that one goes to build/<its folder name>/congestion. The build's placed DEF
# gives the die and the macros, or a DEF written here from its placed database where that DEF is older or missing.
CONGESTION_BUILD ?= $(L2_BUILD)
CONGESTION_DIR ?= build/$(notdir $(CONGESTION_BUILD))/congestion
CONGESTION_RESULTS = $(CONGESTION_BUILD)/flow/results/asap7/abraxas_aq_l2/base
CONGESTION_VIEW_DEF = $(CONGESTION_BUILD)/flow/views/3_place.def
CONGESTION_DEF = $(if $(shell test $(CONGESTION_VIEW_DEF) -nt $(CONGESTION_RESULTS)/3_place.odb && echo new),$(CONGESTION_VIEW_DEF),$(CONGESTION_DIR)/3_place.def)
ASAP7_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef

.PHONY: l2-congestion-map congestion-map-test
l2-congestion-map: $(CONGESTION_DEF)
	@mkdir -p $(CONGESTION_DIR)
	python3 scripts/congestion_map.py --guide $(CONGESTION_RESULTS)/route.guide --def $(CONGESTION_DEF) \
		--tech-lef $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef \
		$(foreach macro,fakeram_256x64 fakeram7_128x64 fakeram7_64x256,--macro-lef $(ASAP7_LEF_DIR)/$(macro).lef) \
		--log $(CONGESTION_BUILD)/flow/logs/asap7/abraxas_aq_l2/base/5_1_grt.log \
		--fastroute $(FLOW_HOME)/platforms/asap7/fastroute.tcl \
		--png $(CONGESTION_DIR)/congestion.png --summary $(CONGESTION_DIR)/congestion.txt

$(CONGESTION_DIR)/3_place.def: $(CONGESTION_RESULTS)/3_place.odb
	@mkdir -p $(@D)
	@echo "congestion map: DEF of $<"
	$(call write_views,$<,$@,$(@:.def=.v))

# The map of a small layout, and its failures on bad inputs
congestion-map-test:
	tests/congestion_map_bad_input.sh build/congestion_test

# Tables of L2's spare clusters for the integration notes, committed with this target as their generator.
# L2_SPARE_PLAN names another plan to tabulate.
L2_SPARE_PLAN ?= flow/l2_spare_plan.tsv
SPARE_CELL_LEF := $(ASAP7_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef
.PHONY: l2-spare-table spare-table-test
l2-spare-table:
	python3 scripts/spare_table.py --plan $(L2_SPARE_PLAN) --spares scripts/l2_spare_plan.tcl --lef $(SPARE_CELL_LEF) --output doc/l2_spares.rst

# The tables of a small plan, and their failures on bad plans
spare-table-test:
	tests/spare_table_bad_plan.sh $(SPARE_CELL_LEF) build/spare_table_test

# Picture of L2's routed block, committed with this target as its generator
.PHONY: l2-layout-picture
l2-layout-picture: l2-route
	@mkdir -p $(L2_BUILD)/views
	QT_QPA_PLATFORM=offscreen DEF=$(L2_BUILD)/flow/results/asap7/abraxas_aq_l2/base/6_final.def IMAGE=$(CURDIR)/doc/l2_layout.png IMAGE_WIDTH=800 \
		openroad -no_init -exit flow/picture.tcl > $(L2_BUILD)/views/layout.png.log 2>&1 || (tail -20 $(L2_BUILD)/views/layout.png.log; exit 1)
	@echo "picture: doc/l2_layout.png"

# Congestion map of L2's global route, committed with this target as its generator
.PHONY: l2-congestion-picture
l2-congestion-picture: l2-congestion-map
	cp $(CONGESTION_DIR)/congestion.png doc/l2_congestion.png
	@echo "picture: doc/l2_congestion.png"

# L2's spare plan, from a placed layout of L2 (SPARE_PLAN_ODB), committed with this target as its generator
SPARE_PLAN_ODB ?= $(L2_BUILD)/flow/results/asap7/abraxas_aq_l2/base/3_3_place_gp.odb
.PHONY: l2-spare-plan
l2-spare-plan:
	@mkdir -p $(L2_BUILD)
	$(call write_spare_plan,$(SPARE_PLAN_ODB),$(CURDIR)/flow/l2_spare_plan.tsv,20,$(L2_BUILD)/spare_plan.log)

# The spare stage on a small netlist and bad plans, and the plan's placement on L2's floorplan at two reaches
.PHONY: l2-spare-stage-test
l2-spare-stage-test: l2-ci-flow
	LAYOUT_SCRIPT="$(LAYOUT_SCRIPT)" tests/spare_stage_bad_input.sh $(L2_BUILD)/spare_stage_test \
		$(L2_BUILD)/flow/results/asap7/abraxas_aq_l2/base/2_3_floorplan_tapcell.odb

# Census of L2's hold buffers by region and by the pins they drive (HOLD_BUFFERS_ODB names another layout)
HOLD_BUFFERS_ODB ?= $(L2_BUILD)/flow/results/asap7/abraxas_aq_l2/base/6_final.odb
.PHONY: l2-hold-buffers
l2-hold-buffers:
	@mkdir -p $(L2_BUILD)
	ODB=$(HOLD_BUFFERS_ODB) $(LAYOUT_SCRIPT) scripts/hold_buffers.tcl > $(L2_BUILD)/hold_buffers.txt 2>&1 || (tail -20 $(L2_BUILD)/hold_buffers.txt; exit 1)
	@grep -A30 "^Hold buffers:" $(L2_BUILD)/hold_buffers.txt

# L2 with ECO 2 (release 1.4): a metal-only change of function on L2's signed-off layout. Its sources are L2's copy
# with the patches in eco/eco2/ applied after eco/ and l2/; the changed RTL is synthesized and passed through L2's
# spare stage with L2's plan, with GRADE=l2eco2.
L2ECO2_STAMP_DIR := $(shell mkdir -p $(L2ECO2_BUILD)/stamps && cd $(L2ECO2_BUILD)/stamps && pwd -P)
L2ECO2_PATCHES := $(sort $(wildcard eco/eco2/*.patch))
L2ECO2_SOURCE_INPUTS := $(L2_SOURCE_INPUTS) $(L2ECO2_PATCHES)

$(L2ECO2_STAMP_DIR)/source.hash: FORCE
	$(call update_eco1_hash,$(L2ECO2_SOURCE_INPUTS))
$(L2ECO2_STAMP_DIR)/source.done: $(L2ECO2_STAMP_DIR)/source.hash
	@echo "l2eco2 source: L2's copy with $(words $(L2ECO2_PATCHES)) ECO 2 patches in $(L2ECO2_SOURCE)"
	rm -rf $(L2ECO2_SOURCE) && mkdir -p $(L2ECO2_SOURCE)
	cp -r rtl model tb design.json $(L2ECO2_SOURCE)/
	@for patch in $(ECO1_PATCHES) $(L2_PATCHES) $(L2ECO2_PATCHES); do \
		echo "l2eco2 source: $$patch"; \
		patch -p1 -s -E -d $(L2ECO2_SOURCE) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	sed -E -i 's#"(rtl|model|tb)/#"$(L2ECO2_SOURCE)/\1/#; s#"tb"#"$(L2ECO2_SOURCE)/tb"#' $(L2ECO2_SOURCE)/design.json
	@touch $@

.PHONY: l2eco2-source l2eco2-synth
l2eco2-source: $(L2ECO2_STAMP_DIR)/source.done
l2eco2-synth: l2eco2-source
	$(MAKE) --no-print-directory GRADE=l2eco2 synth

# ECO 2's bench, mutants and planted faults on the patched copy
L2ECO2_SIGNOFF_CONFIG := signoff/abraxas_aq_l2_eco2.toml
L2ECO2_SIGNOFF_JOBS ?= 8

.PHONY: signoff-ci-l2eco2
signoff-ci-l2eco2: l2eco2-source
	signoff run $(L2ECO2_SIGNOFF_CONFIG) --only lock,design,bench,mutants,faults -j $(L2ECO2_SIGNOFF_JOBS) --out build/signoff-ci-l2eco2

# ECO 2's layout, with GRADE=l2eco2: the patch in flow/eco2.tcl on L2's final database, the patch's nets routed
# alone while every other net is held as fixed special wiring, and those nets spliced into the patched DEF, which
# then takes the flow's final views and GDS as L2's layout did. L2 builds first, exactly as its own stages make it.
L2_FINAL_DIR := $(abspath $(L2_BUILD))/flow/results/asap7/abraxas_aq_l2/base
ECO2_WORK_DIR = $(FLOW_DIR)/eco2
ECO2_LEFS := $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram_256x64 fakeram7_128x64 fakeram7_64x256,$(ASAP7_LEF_DIR)/$(macro).lef)
ECO2_SIGNAL_LAYERS := M2-M7
ECO2_LAYOUT_INPUTS := $(abspath $(L2_BUILD))/flow/stamps/route.hash flow/eco2.tcl flow/eco2_route.tcl \
	flow/eco2_database.tcl scripts/splice_def_nets.py $(FLOW_CONFIG_FILES) flow/final.tcl
$(STAMP_DIR)/eco2_layout.hash: FORCE
	$(call update_hash,$(ECO2_LAYOUT_INPUTS))
$(STAMP_DIR)/eco2_layout.done: $(STAMP_DIR)/eco2_layout.hash
	@echo "eco2 layout: running on $(L2_FINAL_DIR)/6_final.odb"
	rm -rf $(ECO2_WORK_DIR) $(LOG_DIR) $(REPORTS_DIR) $(RESULTS_DIR)/5_* $(RESULTS_DIR)/6_* $(RESULTS_DIR)/scan_chains*.txt
	@mkdir -p $(ECO2_WORK_DIR) $(LOG_DIR) $(REPORTS_DIR) $(RESULTS_DIR)
	$(call run_l2eco2,$(L2_FINAL_DIR)/6_final.odb,$(ECO2_WORK_DIR),$(RESULTS_DIR)/5_route.odb)
	cp $(L2_FINAL_DIR)/5_route.sdc $(RESULTS_DIR)/5_route.sdc
	cp $(L2_FINAL_DIR)/scan_chains.txt $(RESULTS_DIR)/scan_chains.txt
	@echo "eco2 layout: final views"
	$(LAYOUT_MAKE) do-finish do-gds
	@touch $@

# Picture of ECO 2's nets and spare on the routed block, whole and near the patch, committed with this target as its generator
.PHONY: l2eco2-picture
l2eco2-picture: l2eco2-layout
	python3 scripts/eco2_picture.py --def $(L2ECO2_BUILD)/flow/results/asap7/abraxas_aq_l2/base/6_final.def \
		--lef $(foreach vt,L R SL,$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
		$(foreach macro,fakeram_256x64 fakeram7_128x64 fakeram7_64x256,$(ASAP7_LEF_DIR)/$(macro).lef) \
		--nets $$(cat $(L2ECO2_BUILD)/flow/eco2/patch_nets.txt) \
		--cells $$(sed -n "s/^ECO2: spare \([^ ]*\) .*/\1/p" $(L2ECO2_BUILD)/flow/eco2/patch.log) --output doc/l2_eco2_layout.png

# Slack at the D pins of the decision unit's stage-17 registers, setup at SS and hold at FF in the functional mode,
# on L2's and ECO 2's layouts with the parasitics of each level's last sign-off run
REGISTER_SLACK_PATTERNS := u_back.u_decision.class_held* u_back.u_decision.base_held*
L2_SIGNOFF_OUT ?= build/signoff/abraxas_aq_l2
L2ECO2_SIGNOFF_OUT ?= build/signoff/abraxas_aq_l2_eco2
.PHONY: l2eco2-register-slack
l2eco2-register-slack:
	@for level in l2:$(L2_BUILD):$(L2_SIGNOFF_OUT) l2eco2:$(L2ECO2_BUILD):$(L2ECO2_SIGNOFF_OUT); do \
		IFS=: read -r label build signoff_out <<< "$$level"; \
		for corner in SS FF; do \
			if [ $$corner = SS ]; then libs="$(call corner_libs,SS)"; else libs="$(call corner_libs,FF)"; fi; \
			LIBS="$$libs" ODB=$$build/flow/results/asap7/abraxas_aq_l2/base/6_final.odb \
				SPEF=$$signoff_out/parasitics/$$corner.spef SDC=constraints/abraxas_aq_l2_func.sdc \
				REGISTERS="$(REGISTER_SLACK_PATTERNS)" LABEL="$$label $$corner" \
				$(LAYOUT_SCRIPT) scripts/register_slack.tcl > $(L2ECO2_BUILD)/register_slack_$${label}_$$corner.log 2>&1 \
				|| { tail -5 $(L2ECO2_BUILD)/register_slack_$${label}_$$corner.log; exit 1; }; \
			grep "^register slack:" $(L2ECO2_BUILD)/register_slack_$${label}_$$corner.log; \
		done; \
	done

# Setup slack by path class of ECO 2's routed layout at the slow corner, with its extraction, beside L2's
.PHONY: l2eco2-slack-classes-routed
l2eco2-slack-classes-routed: l2eco2-layout
	$(call slack_classes,$(L2ECO2_BUILD)/flow/results/asap7/abraxas_aq_l2/base/6_final.odb,$(L2ECO2_BUILD)/flow/results/asap7/abraxas_aq_l2/base/6_final.spef,l2eco2_routed,$(CURDIR)/constraints/abraxas_aq_l2_func.sdc,$(L2ECO2_BUILD)/classes)

# Gate-level runs of ECO 2's bench cases on the ECO's final netlist, which must pass, and on the netlist of a patch
# whose FLOOR_HI input is moved to the neighbouring floor compare _11602_ (F below FLOOR_LO), which must fail
ECO2_BENCH_TESTS ?= texture
L2ECO2_WRONG_DIR := $(L2ECO2_BUILD)/wrong_input
.PHONY: l2eco2-wrong-input-test
l2eco2-wrong-input-test: l2eco2-layout $(CELL_MODELS)
	@mkdir -p $(L2ECO2_WRONG_DIR)
	sed 's/^\(    spare_10_mux2 B[12] spare_10_low \)_11511_/\1_11602_/' flow/eco2.tcl > $(L2ECO2_WRONG_DIR)/eco2_wrong_input.tcl
	@test "$$(grep -c '^    spare_10_mux2 B[12] spare_10_low _11602_' $(L2ECO2_WRONG_DIR)/eco2_wrong_input.tcl)" = 2 \
		|| (echo "l2eco2-wrong-input-test: the patch's FLOOR_HI input was not moved"; exit 1)
	$(call write_eco2_netlist,$(L2_FINAL_DIR)/6_final.odb,$(L2ECO2_WRONG_DIR)/eco2_wrong_input.tcl,$(abspath $(L2ECO2_WRONG_DIR))/wrong_input.v)
	SIMULATE="$(SIMULATE)" python3 scripts/gate_bench.py --netlist $(L2ECO2_BUILD)/flow/results/asap7/abraxas_aq_l2/base/6_final.v \
		--cells $(CELL_MODELS) --source $(L2ECO2_SOURCE) --tests $(ECO2_BENCH_TESTS) --expect pass --work $(L2ECO2_WRONG_DIR)/eco
	SIMULATE="$(SIMULATE)" python3 scripts/gate_bench.py --netlist $(L2ECO2_WRONG_DIR)/wrong_input.v \
		--cells $(CELL_MODELS) --source $(L2ECO2_SOURCE) --tests $(ECO2_BENCH_TESTS) --expect fail --work $(L2ECO2_WRONG_DIR)/wrong

# ECO 2's patch on L2's placed layout, and its refusal of a missing spare, a spare in use and a pin on another net
.PHONY: eco2-patch-test
eco2-patch-test: l2-ci-flow
	LAYOUT_SCRIPT="$(LAYOUT_SCRIPT)" tests/eco2_bad_patch.sh $(L2_BUILD)/flow/results/asap7/abraxas_aq_l2/base/3_3_place_gp.odb \
		$(L2ECO2_BUILD)/patch_test

.PHONY: eco2-layout l2eco2-layout l2eco2
eco2-layout: $(STAMP_DIR)/eco2_layout.done
l2eco2-layout: l2-route l2eco2-source
	$(MAKE) --no-print-directory GRADE=l2eco2 eco2-layout
l2eco2: l2eco2-layout l2eco2-synth

# GDS of L2 with ECO 2 against L2's, layer by layer. A metal-only change may differ on M1 to M7 and V1 to V6 alone.
L2_FINAL_GDS := $(L2_BUILD)/flow/results/asap7/abraxas_aq_l2/base/6_final.gds
L2ECO2_RESULTS_DIR := $(L2ECO2_BUILD)/flow/results/asap7/abraxas_aq_l2/base
GDS_COMPARE_THREADS ?= 4
GDS_COMPARE_ARGS = --lyt $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --lyp $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
	--threads $(GDS_COMPARE_THREADS)
.PHONY: l2eco2-gds-compare gds-compare-test
l2eco2-gds-compare: l2eco2-layout
	$(PYTHON_EXE) scripts/gds_layer_diff.py $(L2_FINAL_GDS) $(L2ECO2_RESULTS_DIR)/6_final.gds --top abraxas_aq_l2 $(GDS_COMPARE_ARGS) \
		| tee $(L2ECO2_BUILD)/gds_compare.txt

# The comparison on a small block of kit cells and its changed copies. GDS_COMPARE_TEST_GDS and GDS_COMPARE_TEST_TOP
# name a layout to change instead, such as L2's.
GDS_COMPARE_TEST_GDS ?=
GDS_COMPARE_TEST_TOP ?=
gds-compare-test:
	tests/gds_layer_diff_bad_input.sh build/gds_compare_test $(PYTHON_EXE) $(GDS_COMPARE_TEST_GDS) $(GDS_COMPARE_TEST_TOP)

# Hand-off views of L2 with ECO 2 after its layout, and their abstract against L2's, which a metal-only change keeps
ifeq ($(GRADE),l2eco2)
handoff: $(STAMP_DIR)/eco2_layout.done
endif
.PHONY: check-handoff-lef-equal check-handoff-lef-equal-test
check-handoff-lef-equal:
	@test -n "$(HANDOFF_LEF_REFERENCE)" || (echo "compare lef: FAIL: GRADE=$(GRADE) names no abstract to equal"; exit 1)
	@mkdir -p $(HANDOFF_LOG_DIR)
	python3 scripts/compare_lef.py $(HANDOFF_LEF_COMPARE_ARGS) --reference $(HANDOFF_LEF_REFERENCE) --lef $(HANDOFF_DIR)/$(HANDOFF_NAME).lef \
		| tee $(HANDOFF_LOG_DIR)/compare_lef.log

# The comparison on copies of L2's abstract, or of a small one where L2's is missing
check-handoff-lef-equal-test:
	tests/compare_lef_moved_pin.sh $(HANDOFF_DIR)/tests/compare_lef $(wildcard $(HANDOFF_LEF_REFERENCE))

# The comparison of size and pins alone on copies of the abstract to equal, or of a small one where it is missing
.PHONY: check-handoff-lef-pins-test
check-handoff-lef-pins-test:
	tests/compare_lef_pins_moved_pin.sh $(HANDOFF_DIR)/tests/compare_lef_pins $(wildcard $(HANDOFF_LEF_REFERENCE))

# L2's own checks on the layout of L2 with ECO 2, with the ECO's bench copy, after its hand-off views. The ECO's
# results hold the final stage alone, so the duplication that it keeps and the placed stage of the clock tree test are L2's.
L2_RESULTS_DIR := $(L2_BUILD)/flow/results/asap7/abraxas_aq_l2/base
.PHONY: check-own-l2-eco2
check-own-l2-eco2: l2eco2-layout l2eco2-source
	@test -f $(L2_BUILD)/handoff/abraxas_aq_l2.lef || $(MAKE) --no-print-directory handoff GRADE=l2
	$(MAKE) --no-print-directory handoff GRADE=l2eco2 || echo "check-own-l2-eco2: the hand-off views or their check failed"
	$(MAKE) --no-print-directory check-own GRADE=l2eco2 CHECKS_DIR=$(L2ECO2_BUILD)/checks \
		IDLE_POWER_ARGS="--source $(L2ECO2_SOURCE) --period-ns 0.889 --sdc $(CURDIR)/constraints/abraxas_aq_l2_func.sdc" \
		RESET_X_ARGS="--design $(L2ECO2_SOURCE)/design.json --period-ns 0.889 --lanes 2" \
		RESET_X_TEST_ARGS="--design $(L2ECO2_SOURCE)/design.json --period-ns 0.889 --lanes 2" RESET_X_TEST_RTL=$(L2ECO2_SOURCE)/rtl \
		SCAN_SHIFT_ARGS="--lanes 2" \
		DUPLICATION_LOG=$(L2_BUILD)/flow/logs/asap7/abraxas_aq_l2/base/3_5_place_dp.log \
		DUPLICATION_FLOW_RECORD=$(L2_BUILD)/flow/reports/asap7/abraxas_aq_l2/base/duplication.csv \
		CLOCK_TREE_TEST_ODB=$(L2_RESULTS_DIR)/3_place.odb

# LP (release 1.5): release 1.1's function at lower power, with a clock gate in front of BS, SE, PE and both half
# buffers, laid out anew from synthesis at 889 ps on release 1.1's die, pins and pin order, with the macros at release
# 1.1's places. Its sources are a copy of the release's RTL, model, testbench and bench list with ECO 1's patches in
# eco/ and then LP's own in lp/; each stage runs as the release's does, with GRADE=lp.
LP_STAMP_DIR := $(shell mkdir -p $(LP_BUILD)/stamps && cd $(LP_BUILD)/stamps && pwd -P)
LP_PATCHES := $(sort $(wildcard lp/*.patch))
LP_SOURCE_INPUTS := $(ECO1_PATCHES) $(LP_PATCHES) $(RELEASE_RTL_FILES) $(wildcard model/*.sv tb/*.sv tb/*.svh) design.json
LP_SIGNOFF_CONFIG := signoff/abraxas_aq_lp.toml

$(LP_STAMP_DIR)/source.hash: FORCE
	$(call update_eco1_hash,$(LP_SOURCE_INPUTS))
$(LP_STAMP_DIR)/source.done: $(LP_STAMP_DIR)/source.hash
	@echo "lp source: $(words $(ECO1_PATCHES)) release 1.1 patches and $(words $(LP_PATCHES)) LP patches on a copy in $(LP_SOURCE)"
	rm -rf $(LP_SOURCE) && mkdir -p $(LP_SOURCE)
	cp -r rtl model tb design.json $(LP_SOURCE)/
	@for patch in $(ECO1_PATCHES) $(LP_PATCHES); do \
		echo "lp source: $$patch"; \
		patch -p1 -s -E -d $(LP_SOURCE) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	sed -E -i 's#"(rtl|model|tb)/#"$(LP_SOURCE)/\1/#; s#"tb"#"$(LP_SOURCE)/tb"#' $(LP_SOURCE)/design.json
	@touch $@

LP_STAGES := lp-synth lp-floorplan lp-ci-flow lp-place lp-cts lp-global-route lp-eco lp-route lp-views lp-timing lp-equivalence \
	lp-check-floorplan lp-check-floorplan-test
.PHONY: lp-source lp $(LP_STAGES)
lp-source: $(LP_STAMP_DIR)/source.done
$(LP_STAGES): lp-source
	$(MAKE) --no-print-directory GRADE=lp $(patsubst lp-%,%,$@)
lp: lp-route

# LP's bench at 889 ps and its mutants on its patched copy: release 1.1's bench and model judge it
.PHONY: signoff-ci-lp
signoff-ci-lp: lp-source
	signoff run $(LP_SIGNOFF_CONFIG) --only lock,design,bench,mutants -j 4 --out build/signoff-ci-lp

# Release 1.1's power, the tables of LP's run record: by group and unit, each SRAM's accesses and clock edges over the
# workload, the flops without a clock gate of their own, the hold buffers in and out of the west channel and the clock
# arrival at each SRAM at SS and FF. They read release 1.1's final layout (RELEASE11_RESULTS) and its last sign-off run
# (RELEASE11_SIGNOFF), whose name the tables carry (RELEASE11_RUN).
RELEASE11_RESULTS ?= $(ECO1_RESULTS_DIR)
RELEASE11_SIGNOFF ?= build/signoff/abraxas_aq_eco1
RELEASE11_RUN ?= release 1.1 signed off at 0afe544
LP_RELEASE11_DIR := $(LP_BUILD)/release11_power
ASAP7_CELL_LEFS := $(foreach vt,L R SL,$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram_256x64 fakeram7_128x64 fakeram7_64x256,$(ASAP7_LEF_DIR)/$(macro).lef)
LP_RELEASE11_INPUTS = --netlist $(RELEASE11_RESULTS)/6_final.v --lef $(ASAP7_CELL_LEFS) --instances $(RELEASE11_SIGNOFF)/power/instances.tsv

.PHONY: lp-release11-power lp-release11-power-test
lp-release11-power: eco1-source
	@mkdir -p $(LP_RELEASE11_DIR)
	python3 scripts/power_units.py $(LP_RELEASE11_INPUTS) --report $(RELEASE11_SIGNOFF)/report.json --run "$(RELEASE11_RUN)" \
		--output $(LP_RELEASE11_DIR)/units.rst --cells $(LP_RELEASE11_DIR)/units.tsv
	python3 scripts/ungated_flops.py $(LP_RELEASE11_INPUTS) --activity $(RELEASE11_SIGNOFF)/activity/activity.tcl --run "$(RELEASE11_RUN)" \
		--output $(LP_RELEASE11_DIR)/ungated_flops.rst --registers $(LP_RELEASE11_DIR)/ungated_flops.tsv
	SIMULATE="$(SIMULATE)" python3 scripts/sram_activity.py --source $(ECO1_SOURCE) --report $(RELEASE11_SIGNOFF)/report.json \
		--instances $(RELEASE11_SIGNOFF)/power/instances.tsv --libs $(MACRO_LIBS) --run "$(RELEASE11_RUN)" \
		--work $(LP_RELEASE11_DIR)/sram_activity --output $(LP_RELEASE11_DIR)/sram_activity.rst
	HOLD_BUFFER_REGIONS=release ODB=$(RELEASE11_RESULTS)/6_final.odb $(LAYOUT_SCRIPT) scripts/hold_buffers.tcl \
		> $(LP_RELEASE11_DIR)/hold_buffers.txt 2>&1 || (tail -20 $(LP_RELEASE11_DIR)/hold_buffers.txt; exit 1)
	@grep -A30 "^Hold buffers" $(LP_RELEASE11_DIR)/hold_buffers.txt
	@for corner in SS FF; do \
		CORNER=$$corner ODB=$(RELEASE11_RESULTS)/6_final.odb SPEF=$(RELEASE11_RESULTS)/6_final.spef SDC=$(RELEASE11_RESULTS)/6_final.sdc \
			OUTPUT=$(LP_RELEASE11_DIR)/sram_clocks_$$corner.tsv $(LAYOUT_SCRIPT) scripts/sram_clock_arrival.tcl \
			> $(LP_RELEASE11_DIR)/sram_clocks_$$corner.log 2>&1 || { tail -20 $(LP_RELEASE11_DIR)/sram_clocks_$$corner.log; exit 1; }; \
		grep "^sram clock arrival:" $(LP_RELEASE11_DIR)/sram_clocks_$$corner.log; \
	done
	python3 scripts/arrival_table.py --arrivals $(LP_RELEASE11_DIR)/sram_clocks_SS.tsv $(LP_RELEASE11_DIR)/sram_clocks_FF.tsv \
		--run "$(RELEASE11_RUN)" --output $(LP_RELEASE11_DIR)/sram_clocks.rst

# The same scripts on small and broken inputs, each of which must stop with its own message
lp-release11-power-test: eco1-source
	SIMULATE="$(SIMULATE)" LAYOUT_SCRIPT="$(LAYOUT_SCRIPT)" tests/lp_release11_power_bad_input.sh $(LP_RELEASE11_DIR)/tests \
		$(RELEASE11_RESULTS) $(RELEASE11_SIGNOFF) $(ECO1_SOURCE) "$(ASAP7_CELL_LEFS)" "$(MACRO_LIBS)"

# LP's power by unit and kind, its flops without a gate of their own, its hold buffers in and out of the west channel
# and its SRAM clock arrivals, from LP's final layout and its last sign-off run, beside release 1.1's tables
LP_RESULTS_DIR := $(LP_BUILD)/flow/results/asap7/abraxas_aq/base
LP_SIGNOFF_OUT ?= build/signoff/abraxas_aq_lp
LP_RUN ?= LP's last sign-off run
LP_POWER_DIR := $(LP_BUILD)/power
LP_POWER_INPUTS = --netlist $(LP_RESULTS_DIR)/6_final.v --lef $(ASAP7_CELL_LEFS) --instances $(LP_SIGNOFF_OUT)/power/instances.tsv

.PHONY: lp-power
lp-power:
	@mkdir -p $(LP_POWER_DIR)
	python3 scripts/power_units.py $(LP_POWER_INPUTS) --report $(LP_SIGNOFF_OUT)/report.json --run "$(LP_RUN)" \
		--output $(LP_POWER_DIR)/units.rst --cells $(LP_POWER_DIR)/units.tsv
	python3 scripts/ungated_flops.py $(LP_POWER_INPUTS) --activity $(LP_SIGNOFF_OUT)/activity/activity.tcl --run "$(LP_RUN)" \
		--output $(LP_POWER_DIR)/ungated_flops.rst --registers $(LP_POWER_DIR)/ungated_flops.tsv
	HOLD_BUFFER_REGIONS=release ODB=$(LP_RESULTS_DIR)/6_final.odb $(LAYOUT_SCRIPT) scripts/hold_buffers.tcl \
		> $(LP_POWER_DIR)/hold_buffers.txt 2>&1 || (tail -20 $(LP_POWER_DIR)/hold_buffers.txt; exit 1)
	@grep -A30 "^Hold buffers" $(LP_POWER_DIR)/hold_buffers.txt
	@for corner in SS FF; do \
		CORNER=$$corner ODB=$(LP_RESULTS_DIR)/6_final.odb SPEF=$(LP_RESULTS_DIR)/6_final.spef SDC=$(LP_RESULTS_DIR)/6_final.sdc \
			OUTPUT=$(LP_POWER_DIR)/sram_clocks_$$corner.tsv $(LAYOUT_SCRIPT) scripts/sram_clock_arrival.tcl \
			> $(LP_POWER_DIR)/sram_clocks_$$corner.log 2>&1 || { tail -20 $(LP_POWER_DIR)/sram_clocks_$$corner.log; exit 1; }; \
		grep "^sram clock arrival:" $(LP_POWER_DIR)/sram_clocks_$$corner.log; \
	done
	python3 scripts/arrival_table.py --arrivals $(LP_POWER_DIR)/sram_clocks_SS.tsv $(LP_POWER_DIR)/sram_clocks_FF.tsv \
		--run "$(LP_RUN)" --output $(LP_POWER_DIR)/sram_clocks.rst

# Picture of LP's routed block with the five SRAM clock gates, their gated clock, clock feed and enable wires, and the
# hold buffers of the west channel, committed with this target as its generator. LP_PICTURE_DEF names another routed
# DEF of LP to draw instead of the final layout, which is then not rebuilt.
LP_PICTURE_DEF ?=
.PHONY: lp-picture lp-picture-test
lp-picture: $(if $(LP_PICTURE_DEF),,lp-route)
	python3 scripts/lp_picture.py --def $(or $(LP_PICTURE_DEF),$(LP_RESULTS_DIR)/6_final.def) --lef $(ASAP7_CELL_LEFS) \
		--output doc/lp_layout.png

# The picture on a small layout, on LP's final DEF where it exists, and on broken copies, each of which must stop
# with its own message
lp-picture-test:
	tests/lp_picture_bad_input.sh build/lp_picture_test $(wildcard $(or $(LP_PICTURE_DEF),$(LP_RESULTS_DIR)/6_final.def))

# LP's own checks on its layout, with its bench copy at 889 ps, after its hand-off views and release 1.1's abstract, which
# LP's must equal in size and pins. Idle power is printed beside release 1.1's own figures. A failed hand-off is left to
# check-own to count, so that every other check still runs.
LP_CHECK_ARGS = GRADE=lp CHECKS_DIR=$(LP_BUILD)/checks \
	IDLE_POWER_ARGS="--source $(LP_SOURCE) --period-ns 0.889 --release11-pct 1.9 2.0" \
	RESET_X_ARGS="--design $(LP_SOURCE)/design.json --period-ns 0.889" \
	RESET_X_TEST_ARGS="--design $(LP_SOURCE)/design.json --period-ns 0.889" RESET_X_TEST_RTL=$(LP_SOURCE)/rtl \
	SRAM_GATE_ARGS="--source $(LP_SOURCE) --config $(LP_SIGNOFF_CONFIG) --period-ns 0.889"
.PHONY: check-own-lp
check-own-lp: lp-route
	@test -f build/handoff/abraxas_aq.lef || $(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory handoff GRADE=lp || echo "check-own-lp: the hand-off views or their check failed"
	$(MAKE) --no-print-directory check-own $(LP_CHECK_ARGS)

# Clock edges against accesses at LP's gated SRAMs over the sign-off's power run, and the check's failure with one gate held open
.PHONY: lp-sram-gate-check lp-sram-gate-check-test
lp-sram-gate-check lp-sram-gate-check-test: lp-route
	$(MAKE) --no-print-directory $(LP_CHECK_ARGS) $(patsubst lp-sram-gate-check%,check-sram-gate%,$@)

# The bench's twelve runs, each with its own seed, on LP's final netlist with the kit's cell models
.PHONY: lp-gate-bench
lp-gate-bench: lp-route $(CELL_MODELS)
	SIMULATE="$(SIMULATE)" python3 scripts/gate_bench.py --netlist $(LP_RESULTS_DIR)/6_final.v \
		--cells $(CELL_MODELS) --source $(LP_SOURCE) --tests all --expect pass --work $(LP_BUILD)/gate_bench

# Setup slack by path class at the slow corner: release 1.1's routed layout and LP's, each with its extraction
LP_CLASSES_DIR := $(LP_BUILD)/classes
.PHONY: lp-slack-classes
lp-slack-classes:
	$(call slack_classes,$(ECO1_RESULTS_DIR)/6_final.odb,$(ECO1_RESULTS_DIR)/6_final.spef,release11_routed,$(FUNCTIONAL_SDC),$(LP_CLASSES_DIR))
	$(call slack_classes,$(LP_RESULTS_DIR)/6_final.odb,$(LP_RESULTS_DIR)/6_final.spef,lp_routed,$(FUNCTIONAL_SDC),$(LP_CLASSES_DIR))

# Power on a sign-off run's workload and the setup endpoints within 30 ps at SS, of one routed database (STAGE_ODB)
# on a given extraction (STAGE_SPEF), so that two stages of one layout can be compared on the same wires
STAGE_SPEF ?= $(RESULTS_DIR)/6_final.spef
STAGE_ACTIVITY ?= $(LP_SIGNOFF_OUT)/activity/activity.tcl
STAGE_OUT ?= $(FLOW_BUILD)/stage_power/$(basename $(notdir $(STAGE_ODB)))
.PHONY: stage-power stage-compare
stage-power:
	@test -n "$(STAGE_ODB)" || (echo "stage-power: STAGE_ODB names no database"; exit 1)
	@mkdir -p $(STAGE_OUT)
	LIBS="$(TYPICAL_LIBS)" ODB=$(STAGE_ODB) SDC=$(FUNCTIONAL_SDC) SET_RC_TCL=$(SET_RC_TCL) SPEF=$(STAGE_SPEF) \
		ACTIVITY=$(STAGE_ACTIVITY) $(LAYOUT_SCRIPT) scripts/stage_power.tcl > $(STAGE_OUT)/power.log 2>&1 \
		|| (tail -5 $(STAGE_OUT)/power.log; exit 1)
	@grep -E "^(Activity|Total) " $(STAGE_OUT)/power.log
	LIBS="$(SLOW_LIBS)" ODB=$(STAGE_ODB) SDC=$(FUNCTIONAL_SDC) SET_RC_TCL=$(SET_RC_TCL) SPEF=$(STAGE_SPEF) SLACK_MAX_PS=30 \
		OUTPUT=$(STAGE_OUT)/setup.tsv $(LAYOUT_SCRIPT) scripts/slack_classes.tcl > $(STAGE_OUT)/setup.log 2>&1 \
		|| (tail -5 $(STAGE_OUT)/setup.log; exit 1)

# Two stage-power folders side by side (STAGE_BEFORE, STAGE_AFTER), and the table's failure on a power report cut short
stage-compare:
	python3 scripts/stage_compare.py $(STAGE_BEFORE) $(STAGE_AFTER) --labels $(or $(STAGE_LABELS),before after) \
		$(if $(STAGE_TABLE),--output $(STAGE_TABLE))
	@rm -rf $(FLOW_BUILD)/stage_compare_test && mkdir -p $(FLOW_BUILD)/stage_compare_test
	@grep -v "^Macro " $(STAGE_AFTER)/power.log > $(FLOW_BUILD)/stage_compare_test/power.log
	@cp $(STAGE_AFTER)/setup.tsv $(FLOW_BUILD)/stage_compare_test/
	@if python3 scripts/stage_compare.py $(STAGE_BEFORE) $(FLOW_BUILD)/stage_compare_test > /dev/null; then \
		echo "stage-compare: FAIL, a power report without its macro row was read"; exit 1; \
	else echo "stage-compare: a power report without its macro row is refused, as it must be"; fi

# LP's RTL against release 1.1's, macros at their pins: outputs and every macro's ce_in, we_in, addr_in and wd_in from
# reset, through a netlist of LP's RTL that is first proved equal to it. The second proof clocks the gated macros from
# the core clock, since their clock pins differ by design; the enable proof gives each gated macro its gate's enable as ce_in.
LP_PROOF_RTL ?= $(LP_SOURCE)/rtl
LP_PROOF_DIR ?= $(shell mkdir -p $(LP_BUILD) && cd $(LP_BUILD) && pwd -P)/rtl_equiv
.PHONY: lp-rtl-equivalence lp-rtl-enable-equivalence lp-rtl-equivalence-test
lp-rtl-equivalence: lp-source eco1-source
	$(call lp_rtl_proof_inputs,$(ECO1_SOURCE)/rtl,$(LP_PROOF_RTL),$(LP_PROOF_DIR))
	$(call lp_rtl_proof,$(LP_PROOF_DIR),lp,lp_netlist,lp_rtl_netlist)
	$(call lp_rtl_proof,$(LP_PROOF_DIR),release,lp_macro_clock,release_lp_netlist)

lp-rtl-enable-equivalence: lp-source eco1-source
	$(call lp_rtl_proof_inputs,$(ECO1_SOURCE)/rtl,$(LP_PROOF_RTL),$(LP_PROOF_DIR))
	$(call lp_rtl_proof,$(LP_PROOF_DIR),release,lp_enable_as_ce,release_lp_enable)

# The proofs on broken copies of LP's RTL: one BS address bit, and the PE gate's enable from the BS access
lp-rtl-equivalence-test: lp-source eco1-source
	tests/lp_rtl_equivalence_broken.sh $(LP_SOURCE)/rtl $(dir $(LP_PROOF_DIR))rtl_equiv_test "$(MAKE) --no-print-directory"

# The gate enable assertion on a copy of LP's sources whose PE enable takes the wrong row
.PHONY: lp-gate-enable-assertion-test
lp-gate-enable-assertion-test: lp-source $(CELL_MODELS)
	SIMULATE="$(SIMULATE)" CELL_MODELS=$(CELL_MODELS) tests/lp_gate_enable_wrong_access.sh $(LP_BUILD)/tests/gate_enable $(LP_SOURCE)

# Each SRAM gate's enable against its macro's ce_in, proved on LP's RTL by PDR and by k-induction from the core reset on,
# with every macro a black box and the kit's clock gate as the simulator's model. A third run then must find a trace to
# an access of each gated macro after that reset, so that the proof is not vacuous. Each run has 30 minutes; an open,
# timed-out or failed run stops the target.
LP_GATE_PROOF_RTL ?= $(LP_SOURCE)/rtl
LP_GATE_PROOF_DIR ?= $(shell mkdir -p $(LP_BUILD) && cd $(LP_BUILD) && pwd -P)/gate_enable_proof
LP_GATE_REACH := half0_reach half1_reach pe_reach bs_reach se_reach
.PHONY: lp-gate-enable-proof lp-gate-enable-proof-test
lp-gate-enable-proof: lp-source
	rm -rf $(LP_GATE_PROOF_DIR) && mkdir -p $(LP_GATE_PROOF_DIR)
	cp -r $(LP_GATE_PROOF_RTL) $(LP_GATE_PROOF_DIR)/rtl
	cp formal/lp_gate_enable.sby formal/lp_gate_enable_check.sv formal/lp_gate_enable_reach.sv formal/lp_macro_stubs.sv \
		sim/cells/ICGx1_ASAP7_75t_L.v $(LP_GATE_PROOF_DIR)/
	cd $(LP_GATE_PROOF_DIR) && sby -f -j 2 lp_gate_enable.sby pdr induction > proof.log 2>&1; status=$$?; \
		grep -E "summary: .*(returned|failed assertion|counterexample|successful)|DONE" $(LP_GATE_PROOF_DIR)/proof.log; \
		if [ $$status -ne 0 ]; then echo "gate enable proof: FAIL: sby exit $$status, not proved"; exit 1; fi
	@echo "gate enable proof: proved by PDR and by k-induction"
	cd $(LP_GATE_PROOF_DIR) && sby -f lp_gate_enable.sby reach > reach.log 2>&1; status=$$?; \
		grep -E "summary: .*returned|DONE" $(LP_GATE_PROOF_DIR)/reach.log; \
		test $$status -eq 0 -o $$status -eq 2 || { echo "gate enable proof: FAIL: the access search ended with sby exit $$status"; exit 1; }
	@for property in $(LP_GATE_REACH); do \
		step=$$(grep -m 1 -oE "failed assertion .*u_gate_enable_reach.$$property .* steps? [0-9]+" $(LP_GATE_PROOF_DIR)/reach.log | grep -oE "[0-9]+$$"); \
		test -n "$$step" || { echo "gate enable proof: FAIL: no trace reaches $$property, so its enable proof is vacuous"; exit 1; }; \
		echo "gate enable proof: $$property at step $$step"; \
	done
	@echo "gate enable proof: every gated macro is accessed after the core reset"

# The proof on broken copies of LP's RTL: a PE enable from the wrong row, and a root gate held closed
lp-gate-enable-proof-test: lp-source
	tests/lp_gate_enable_proof_broken.sh $(LP_SOURCE)/rtl $(LP_BUILD)/tests/gate_enable_proof "$(MAKE) --no-print-directory"

# Release 1.1's SRAM clock arrivals at SS and FF, without derates, from its routed layout and extraction, which LP's
# tree scripts size and feed each SRAM gate to; committed with this target as its generator
LP_SRAM_ARRIVALS := flow/lp_sram_arrivals.tsv
.PHONY: lp-sram-arrivals
lp-sram-arrivals: $(ECO1_STAMP_DIR)/layout.done
	@mkdir -p $(LP_BUILD)/sram_arrivals
	@for corner in SS FF; do \
		CORNER=$$corner ODB=$(ECO1_RESULTS_DIR)/6_final.odb SPEF=$(ECO1_RESULTS_DIR)/6_final.spef SDC=$(ECO1_RESULTS_DIR)/6_final.sdc \
			OUTPUT=$(LP_BUILD)/sram_arrivals/$$corner.tsv $(LAYOUT_SCRIPT) scripts/sram_clock_arrival.tcl \
			> $(LP_BUILD)/sram_arrivals/$$corner.log 2>&1 || { tail -20 $(LP_BUILD)/sram_arrivals/$$corner.log; exit 1; }; \
	done
	@{ echo "# Release 1.1's SRAM clock arrivals in ps, without derates (make lp-sram-arrivals)"; \
		echo -e "macro\tss_ps\tff_ps\tss_slew_ps"; \
		join -t $$'\t' <(tail -n +2 $(LP_BUILD)/sram_arrivals/SS.tsv | cut -f1,3,4 | sort) <(tail -n +2 $(LP_BUILD)/sram_arrivals/FF.tsv | cut -f1,3 | sort) \
			| awk -F'\t' -v OFS='\t' '{print $$1, $$2, $$4, $$3}'; } > $(LP_SRAM_ARRIVALS)
	@test "$$(grep -c '_macro' $(LP_SRAM_ARRIVALS))" = 9 || (echo "lp-sram-arrivals: FAIL: not nine SRAMs in $(LP_SRAM_ARRIVALS)"; exit 1)
	@cat $(LP_SRAM_ARRIVALS)

# ECO 3: a settled code for the counters' receiver, as an ECO on each level's signed-off database
# Each level's patched copy takes the patches in eco/eco3/ after its own, and builds in build/eco3/LEVEL.
ECO3_LEVELS := release eco1 g1250 l2 l2eco2 lp
ECO3_PATCHES := $(sort $(wildcard eco/eco3/*.patch))
ECO3_PATCH_SOURCE := eco/eco3/gray_hold_patch.sv
ECO3_PATCH_SDC := eco/eco3/gray_hold_patch.sdc
ECO3_PATCH_DIR := $(shell mkdir -p build/eco3/patch && cd build/eco3/patch && pwd -P)
ECO3_PATCH_CELLS := $(ECO3_PATCH_DIR)/patch_cells.tcl

# Each level's sources, the make target that builds them and its final layout, top, constraints and flow settings
ECO3_BASE_release := .
ECO3_BASE_eco1 := $(ECO1_SOURCE)
ECO3_BASE_g1250 := $(G1250_SOURCE)
ECO3_BASE_l2 := $(L2_SOURCE)
ECO3_BASE_l2eco2 := $(L2ECO2_SOURCE)
ECO3_BASE_lp := $(LP_SOURCE)
ECO3_SOURCE_TARGET_release :=
ECO3_SOURCE_TARGET_eco1 := eco1-source
ECO3_SOURCE_TARGET_g1250 := g1250-source
ECO3_SOURCE_TARGET_l2 := l2-source
ECO3_SOURCE_TARGET_l2eco2 := l2eco2-source
ECO3_SOURCE_TARGET_lp := lp-source
ECO3_START_TARGET_release := route
ECO3_START_TARGET_eco1 := eco1
ECO3_START_TARGET_g1250 := g1250-route
ECO3_START_TARGET_l2 := l2-route
ECO3_START_TARGET_l2eco2 := l2eco2-layout
ECO3_START_TARGET_lp := lp
ECO3_START_release := build/flow/results/asap7/abraxas_aq/base
ECO3_START_eco1 := build/eco1/flow/results/asap7/abraxas_aq/base
ECO3_START_g1250 := $(G1250_BUILD)/flow/results/asap7/abraxas_aq/base
ECO3_START_l2 := $(L2_BUILD)/flow/results/asap7/abraxas_aq_l2/base
ECO3_START_l2eco2 := $(L2ECO2_BUILD)/flow/results/asap7/abraxas_aq_l2/base
ECO3_START_lp := $(LP_BUILD)/flow/results/asap7/abraxas_aq/base
ECO3_TOP_release := abraxas_aq
ECO3_TOP_eco1 := abraxas_aq
ECO3_TOP_g1250 := abraxas_aq
ECO3_TOP_l2 := abraxas_aq_l2
ECO3_TOP_l2eco2 := abraxas_aq_l2
ECO3_TOP_lp := abraxas_aq
ECO3_SDC_release := $(CURDIR)/constraints/abraxas_aq_func.sdc
ECO3_SDC_eco1 := $(CURDIR)/constraints/abraxas_aq_func.sdc
ECO3_SDC_g1250 := $(CURDIR)/constraints/abraxas_aq_g1250_func.sdc
ECO3_SDC_l2 := $(CURDIR)/constraints/abraxas_aq_l2_func.sdc
ECO3_SDC_l2eco2 := $(CURDIR)/constraints/abraxas_aq_l2_func.sdc
ECO3_SDC_lp := $(CURDIR)/constraints/abraxas_aq_func.sdc
ECO3_CONFIG_release := flow/config.mk
ECO3_CONFIG_eco1 := flow/config.mk
ECO3_CONFIG_g1250 := flow/g1250.mk
ECO3_CONFIG_l2 := flow/l2.mk
ECO3_CONFIG_l2eco2 := flow/l2.mk
ECO3_CONFIG_lp := flow/lp.mk

define update_eco3_hash
	@mkdir -p $(dir $@)
	@cat $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $(basename $@)): inputs changed"; fi
endef

# The patch logic, shared by every level
$(ECO3_PATCH_DIR)/patch.hash: FORCE
	$(call update_eco3_hash,$(ECO3_PATCH_SOURCE) $(ECO3_PATCH_SDC) tools/eco3_patch.tcl scripts/eco1_patch_cells.py)
$(ECO3_PATCH_DIR)/patch.done: $(ECO3_PATCH_DIR)/patch.hash
	$(call run_eco3_patch_synthesis,$(ECO3_PATCH_DIR))
	python3 scripts/eco1_patch_cells.py --netlist $(ECO3_PATCH_DIR)/gray_hold_patch.v --output $(ECO3_PATCH_CELLS)
	@touch $@

# Patched copy, synthesis (through L2's spare stage for L2's levels) and the ECO on the level's final layout
define eco3_level
ECO3_BUILD_$(1) := build/eco3/$(1)
ECO3_SOURCE_$(1) := build/eco3/$(1)/src
ECO3_STAMPS_$(1) := $$(shell mkdir -p build/eco3/$(1)/stamps && cd build/eco3/$(1)/stamps && pwd -P)
ECO3_FLOW_$(1) := $$(shell mkdir -p build/eco3/$(1)/flow && cd build/eco3/$(1)/flow && pwd -P)
ECO3_RESULTS_$(1) := $$(ECO3_FLOW_$(1))/results/asap7/$$(ECO3_TOP_$(1))/base
ECO3_REPORTS_$(1) := $$(ECO3_FLOW_$(1))/reports/asap7/$$(ECO3_TOP_$(1))/base
ECO3_LOGS_$(1) := $$(ECO3_FLOW_$(1))/logs/asap7/$$(ECO3_TOP_$(1))/base
ECO3_NETLIST_$(1) := $$(ECO3_FLOW_$(1))/synth/$$(ECO3_TOP_$(1))$$(if $$(filter l2 l2eco2,$(1)),_spares).v

$$(ECO3_STAMPS_$(1))/source.hash: FORCE
	$$(if $$(ECO3_SOURCE_TARGET_$(1)),@$$(MAKE) --no-print-directory $$(ECO3_SOURCE_TARGET_$(1)))
	@find $$(ECO3_BASE_$(1))/rtl $$(ECO3_BASE_$(1))/model $$(ECO3_BASE_$(1))/tb $$(ECO3_BASE_$(1))/design.json -type f | LC_ALL=C sort > $$@.files
	$$(call update_eco3_hash,$$$$(cat $$@.files) $$(ECO3_PATCHES))
$$(ECO3_STAMPS_$(1))/source.done: $$(ECO3_STAMPS_$(1))/source.hash
	@echo "eco3 $(1) source: $$(words $$(ECO3_PATCHES)) ECO 3 patches on a copy of $$(ECO3_BASE_$(1)) in $$(ECO3_SOURCE_$(1))"
	rm -rf $$(ECO3_SOURCE_$(1)) && mkdir -p $$(ECO3_SOURCE_$(1))
	cp -r $$(ECO3_BASE_$(1))/rtl $$(ECO3_BASE_$(1))/model $$(ECO3_BASE_$(1))/tb $$(ECO3_BASE_$(1))/design.json $$(ECO3_SOURCE_$(1))/
	@for patch in $$(ECO3_PATCHES); do \
		echo "eco3 $(1) source: $$$$patch"; \
		patch -p1 -s -E -d $$(ECO3_SOURCE_$(1)) --no-backup-if-mismatch < $$$$patch || exit 1; \
	done
	$$(if $$(filter release,$(1)),sed -E -i 's#"(rtl|model|tb)/#"$$(ECO3_SOURCE_$(1))/\1/#; s#"tb"#"$$(ECO3_SOURCE_$(1))/tb"#',sed -i 's#"$$(ECO3_BASE_$(1))/#"$$(ECO3_SOURCE_$(1))/#; s#"$$(ECO3_BASE_$(1))/tb"#"$$(ECO3_SOURCE_$(1))/tb"#') $$(ECO3_SOURCE_$(1))/design.json
	$$(if $$(filter release,$(1)),,@! grep -q '"$$(ECO3_BASE_$(1))/' $$(ECO3_SOURCE_$(1))/design.json \
		|| (echo "eco3 $(1) source: design.json still names $$(ECO3_BASE_$(1))"; exit 1))
	@touch $$@

$$(ECO3_STAMPS_$(1))/synth.hash: $$(ECO3_STAMPS_$(1))/source.done FORCE
	$$(call update_eco3_hash,$$$$(LC_ALL=C ls $$(ECO3_SOURCE_$(1))/rtl/*.sv) $$(ECO3_SDC_$(1)) tools/synth.tcl $$(if $$(filter l2 l2eco2,$(1)),flow/l2_spare_plan.tsv scripts/add_spares.py))
$$(ECO3_STAMPS_$(1))/synth.done: $$(ECO3_STAMPS_$(1))/synth.hash
	$$(call run_eco3_synthesis,$$(ECO3_SOURCE_$(1)),$$(ECO3_TOP_$(1)),$$(ECO3_SDC_$(1)),$$(ECO3_FLOW_$(1))/synth)
	$$(if $$(filter l2 l2eco2,$(1)),python3 scripts/add_spares.py --netlist $$(ECO3_FLOW_$(1))/synth/$$(ECO3_TOP_$(1)).v \
		--plan flow/l2_spare_plan.tsv --top $$(ECO3_TOP_$(1)) --output $$(ECO3_NETLIST_$(1)) > $$(ECO3_FLOW_$(1))/synth/spares.log \
		|| (cat $$(ECO3_FLOW_$(1))/synth/spares.log; exit 1))
	@touch $$@

$$(ECO3_STAMPS_$(1))/layout.hash: $$(ECO3_STAMPS_$(1))/synth.done $$(ECO3_PATCH_DIR)/patch.done FORCE
	@$$(MAKE) --no-print-directory $$(ECO3_START_TARGET_$(1))
	$$(call update_eco3_hash,$$(ECO3_START_$(1))/6_final.def $$(ECO3_START_$(1))/scan_chains.txt $$(ECO3_STAMPS_$(1))/synth.hash \
		$$(ECO3_PATCH_DIR)/patch.hash flow/eco3.tcl flow/final.tcl flow/config.mk $$(ECO3_CONFIG_$(1)))
$$(ECO3_STAMPS_$(1))/layout.done: $$(ECO3_STAMPS_$(1))/layout.hash
	@echo "eco3 $(1) layout: running on $$(ECO3_START_$(1))/6_final.odb"
	rm -rf $$(ECO3_FLOW_$(1))/results $$(ECO3_FLOW_$(1))/reports $$(ECO3_FLOW_$(1))/logs $$(ECO3_FLOW_$(1))/objects
	@mkdir -p $$(ECO3_RESULTS_$(1)) $$(ECO3_REPORTS_$(1)) $$(ECO3_LOGS_$(1))
	ECO3_START=$$(CURDIR)/$$(ECO3_START_$(1))/6_final.odb ECO3_OUTPUT=$$(ECO3_RESULTS_$(1))/5_route.odb \
		ECO3_PATCH_CELLS=$$(ECO3_PATCH_CELLS) ECO3_REGISTERS=$$(ECO3_FLOW_$(1))/synth/registers.tsv \
		ECO3_CHAINS_IN=$$(CURDIR)/$$(ECO3_START_$(1))/scan_chains.txt ECO3_CHAINS_OUT=$$(ECO3_RESULTS_$(1))/scan_chains.txt \
		ECO3_REPORT=$$(ECO3_REPORTS_$(1))/eco3.rpt \
		$$(call run_eco3,$$(CURDIR)/$$(ECO3_CONFIG_$(1)),$$(ECO3_FLOW_$(1)),$$(ECO3_NETLIST_$(1)),$$(ECO3_LOGS_$(1)))
	cp $$(ECO3_START_$(1))/6_final.sdc $$(ECO3_RESULTS_$(1))/5_route.sdc
	@echo "eco3 $(1) layout: final views"
	$$(call eco3_layout_make,$$(CURDIR)/$$(ECO3_CONFIG_$(1)),$$(ECO3_FLOW_$(1)),$$(ECO3_NETLIST_$(1))) do-finish do-gds
	@touch $$@

.PHONY: eco3-$(1)-source eco3-$(1)-synth eco3-$(1)
eco3-$(1)-source: $$(ECO3_STAMPS_$(1))/source.done
eco3-$(1)-synth: $$(ECO3_STAMPS_$(1))/synth.done
eco3-$(1): $$(ECO3_STAMPS_$(1))/layout.done
endef
$(foreach level,$(ECO3_LEVELS),$(eval $(call eco3_level,$(level))))

.PHONY: eco3-patch eco3-layouts
eco3-patch: $(ECO3_PATCH_DIR)/patch.done
eco3-layouts: $(foreach level,$(ECO3_LEVELS),eco3-$(level))

# The own checks that ECO 3 bears on: the hand-off views, scan shift through the new registers with its failing test,
# the clock tree with the new sinks, outputs after reset, and the threshold voltage share
ECO3_CHECKS := check-scan-shift check-scan-shift-test check-clock-tree check-reset-x check-vt-share
ECO3_GRADE_release := release
ECO3_GRADE_eco1 := release
ECO3_GRADE_g1250 := g1250
ECO3_GRADE_l2 := l2
ECO3_GRADE_l2eco2 := l2eco2
ECO3_GRADE_lp := lp
ECO3_HANDOFF_ARGS_release := HANDOFF_LAYOUT=release
ECO3_HANDOFF_ARGS_eco1 :=
ECO3_HANDOFF_ARGS_g1250 := GRADE=g1250
ECO3_HANDOFF_ARGS_l2 := GRADE=l2
ECO3_HANDOFF_ARGS_l2eco2 := GRADE=l2eco2
ECO3_HANDOFF_ARGS_lp := GRADE=lp
ECO3_HANDOFF_LEF_release := build/handoff/abraxas_aq.lef
ECO3_HANDOFF_LEF_eco1 := build/handoff/abraxas_aq.lef
ECO3_HANDOFF_LEF_g1250 := $(G1250_BUILD)/handoff/abraxas_aq.lef
ECO3_HANDOFF_LEF_l2 := $(L2_BUILD)/handoff/abraxas_aq_l2.lef
ECO3_HANDOFF_LEF_l2eco2 := $(L2ECO2_BUILD)/handoff/abraxas_aq_l2.lef
ECO3_HANDOFF_LEF_lp := $(LP_BUILD)/handoff/abraxas_aq.lef
define eco3_checks
# Hand-off views of the level with ECO 3, after the level's own, whose abstract they must equal in size and pins
.PHONY: handoff-eco3-$(1)
handoff-eco3-$(1): eco3-$(1)
	$$(if $$(filter l2eco2,$(1)),@test -f $$(ECO3_HANDOFF_LEF_l2) || $$(MAKE) --no-print-directory handoff GRADE=l2)
	$$(if $$(filter lp,$(1)),@test -f $$(ECO3_HANDOFF_LEF_eco1) || $$(MAKE) --no-print-directory handoff)
	@test -f $$(ECO3_HANDOFF_LEF_$(1)) || $$(MAKE) --no-print-directory handoff $$(ECO3_HANDOFF_ARGS_$(1))
	$$(MAKE) --no-print-directory handoff $$(ECO3_HANDOFF_ARGS_$(1)) ECO3=$(1)

.PHONY: check-own-eco3-$(1)
check-own-eco3-$(1): eco3-$(1)
	@passed=0; failed=0; \
	if $$(MAKE) --no-print-directory handoff-eco3-$(1); then passed=1; else failed=1; echo "check-own-eco3-$(1): handoff-eco3-$(1) failed"; fi; \
	for target in $$(ECO3_CHECKS); do \
		echo "check-own-eco3-$(1): $$$$target"; \
		if $$(MAKE) --no-print-directory $$$$target GRADE=$$(ECO3_GRADE_$(1)) FLOW_BUILD=$$(ECO3_BUILD_$(1))/flow \
			CHECKS_DIR=$$(ECO3_BUILD_$(1))/checks \
			RESET_X_ARGS="--design $$(ECO3_SOURCE_$(1))/design.json --period-ns $$(if $$(filter g1250,$(1)),0.8,0.889)$$(if $$(filter l2 l2eco2,$(1)), --lanes 2)" \
			SCAN_SHIFT_ARGS="$$(if $$(filter l2 l2eco2,$(1)),--lanes 2)"; \
		then passed=$$$$((passed + 1)); else failed=$$$$((failed + 1)); echo "check-own-eco3-$(1): $$$$target failed"; fi; \
	done; \
	echo "$$$$passed passed, $$$$failed failed"; \
	test $$$$failed -eq 0
endef
$(foreach level,$(ECO3_LEVELS),$(eval $(call eco3_checks,$(level))))

# Skew among the bits of RESULTS and STRIPES at their first synchronizer stages, at SS and FF, on each level with
# ECO 3 with the parasitics of its last sign-off run; the block specification and the run record ECO 3 quote it.
# It is a figure, not a check: it reads no limit and stops on a missing file, register, driver or arrival.
ECO3_SIGNOFF_release := build/signoff/abraxas_aq_eco3
ECO3_SIGNOFF_eco1 := build/signoff/abraxas_aq_eco1_eco3
ECO3_SIGNOFF_g1250 := build/signoff/abraxas_aq_g1250_eco3
ECO3_SIGNOFF_l2 := build/signoff/abraxas_aq_l2_eco3
ECO3_SIGNOFF_l2eco2 := build/signoff/abraxas_aq_l2_eco2_eco3
ECO3_SIGNOFF_lp := build/signoff/abraxas_aq_lp_eco3
.PHONY: gray-skew
gray-skew:
	@mkdir -p $(ECO3_BUILD)/gray_skew
	@echo "gray skew: level corner counter, earliest and latest offset of a bit (data at D less hclk at CLK), spread, ps"
	@$(foreach level,$(ECO3_LEVELS),for corner in SS FF; do \
		if [ $$corner = SS ]; then libs="$(call corner_libs,SS)"; else libs="$(call corner_libs,FF)"; fi; \
		log=$(ECO3_BUILD)/gray_skew/$(level)_$$corner.log; \
		LIBS="$$libs" ODB=$(ECO3_RESULTS_$(level))/6_final.odb SPEF=$(ECO3_SIGNOFF_$(level))/parasitics/$$corner.spef \
			SDC=$(ECO3_SDC_$(level)) LABEL="$(level)	$$corner" $(LAYOUT_SCRIPT) scripts/gray_skew.tcl > $$log 2>&1 \
			|| { tail -5 $$log; exit 1; }; \
		test $$(grep -c "^gray skew: " $$log) -eq 2 || { echo "gray skew: error: $$log has no two counter lines"; exit 1; }; \
		grep "^gray skew: " $$log; \
	done &&) true

# ECO 3's counter test: STRIPES and RESULTS read in every hclk cycle across core resets, with the synchronizer model
# sim/sync/aq_sync.sv in place of rtl/aq_sync.sv, whose first stage resolves an input that moved since its last edge to
# the old or the new level at random. A level's copy with ECO 3's RTL and testbench patches must pass, and its copy
# with the testbench patch alone must fail on a read of a count that the core never held. LEVEL is release, eco1,
# g1250, l2, l2eco2 or lp; the copies are build/eco3/LEVEL/src and build/eco3/LEVEL/unmended.
LEVEL ?= release
COUNT_RESET_LEVELS := release eco1 g1250 l2 l2eco2 lp
COUNT_RESET_SEED ?= 1
COUNT_RESET_SECONDS ?= 300
ECO3_BUILD ?= build/eco3
ECO3_RTL_PATCH := eco/eco3/rtl.patch
ECO3_TB_PATCH := eco/eco3/tb.patch
COUNT_RESET_MODELS := sim/sync/aq_sync.sv
COUNT_RESET_EXTRA := $(sort $(wildcard sim/cells/*.v)) $(sort $(wildcard sim/macros/*.v))

# Copy a level's sources, patch the copy and point its design file at it: level, folder, patches
define eco3_copy
	rm -rf $(2) && mkdir -p $(2)
	cp -r $(addprefix $(if $(filter release,$(1)),.,build/$(1)/src)/,rtl model tb design.json) $(2)/
	@for patch in $(3); do \
		echo "eco3 source: $(1) with $$patch"; \
		patch -p1 -s -E -d $(2) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	sed -E -i 's#"(build/[a-z0-9]+/src/)?(rtl|model|tb)/#"$(2)/\2/#; s#"(build/[a-z0-9]+/src/)?tb"#"$(2)/tb"#' $(2)/design.json
endef

# Run count_reset on a copy and judge the run: folder, pass or fail. A failing run must fail on counter reads alone.
define count_reset_run
	@python3 scripts/bench_args.py --design $(1)/design.json --model $(COUNT_RESET_MODELS) --extra $(COUNT_RESET_EXTRA) \
		--output $(1).args
	@echo "count reset: $(LEVEL) $(notdir $(1)) with +seed=$(COUNT_RESET_SEED), expected to $(2)"
	@start=$$(date +%s%N); status=0; \
	$(call bench_run,$(1).args,+test=count_reset +seed=$(COUNT_RESET_SEED),$(1).log,$(COUNT_RESET_SECONDS)) || status=$$?; \
	seconds=$$(awk "BEGIN { printf \"%.1f\", ($$(date +%s%N) - $$start) / 1e9 }"); \
	grep -E "^count reset: (round [0-9]+, [0-9]+ stripes|.* neither|[0-9]+ counter reads)|^BENCH FAIL: |^BENCH PASS" $(1).log; \
	wrong=$$(grep -c "^BENCH FAIL .*a count the core did not hold" $(1).log); \
	other=$$(grep "^BENCH FAIL " $(1).log | grep -vc "a count the core did not hold"); \
	verdict=$$(grep "^BENCH" $(1).log | tail -1); \
	if [ $$status -eq 124 ]; then \
		echo "count reset: FAIL: $(LEVEL) $(notdir $(1)) gave no verdict in $(COUNT_RESET_SECONDS) s, see $(1).log"; exit 1; \
	elif [ "$(2)" = pass ] && { [ $$status -ne 0 ] || [ "$$verdict" != "BENCH PASS" ]; }; then \
		echo "count reset: FAIL: $(LEVEL) $(notdir $(1)) should pass, and ended with exit $$status, see $(1).log"; exit 1; \
	elif [ "$(2)" = fail ] && { [ $$wrong -eq 0 ] || [ $$other -ne 0 ] || [ "$${verdict%%:*}" != "BENCH FAIL" ]; }; then \
		echo "count reset: FAIL: $(LEVEL) $(notdir $(1)) should fail on wrong counts alone, and gave $$wrong wrong counts, $$other other failures and exit $$status, see $(1).log"; \
		exit 1; \
	fi; \
	echo "count reset: $(LEVEL) $(notdir $(1)) $(2)ed as expected, $$wrong wrong counts read, $$seconds s"
endef

.PHONY: count-reset-source count-reset-test count-reset-test-unmended count-reset-tests
count-reset-source: $(addsuffix -source,$(filter-out release,$(filter $(LEVEL),$(COUNT_RESET_LEVELS))))
	@test -n "$(filter $(LEVEL),$(COUNT_RESET_LEVELS))" || { echo "count reset: LEVEL is one of $(COUNT_RESET_LEVELS)"; exit 1; }
	@$(MAKE) --no-print-directory eco3-$(LEVEL)-source
	$(call eco3_copy,$(LEVEL),$(ECO3_BUILD)/$(LEVEL)/unmended,$(ECO3_TB_PATCH))

count-reset-test: count-reset-source
	$(call count_reset_run,$(ECO3_BUILD)/$(LEVEL)/src,pass)

count-reset-test-unmended: count-reset-source
	$(call count_reset_run,$(ECO3_BUILD)/$(LEVEL)/unmended,fail)

# All twelve runs, level by level, and a line for each at the end
count-reset-tests:
	@failed=0; summary=""; \
	for level in $(COUNT_RESET_LEVELS); do \
		for target in count-reset-test count-reset-test-unmended; do \
			if $(MAKE) --no-print-directory $$target LEVEL=$$level; then result=passed; else result=FAILED; failed=$$((failed + 1)); fi; \
			summary="$$summary$$level $$target: $$result\n"; \
		done; \
	done; \
	printf "$$summary"; \
	if [ $$failed -ne 0 ]; then echo "count reset: $$failed of 12 targets failed"; exit 1; fi; \
	echo "count reset: 12 of 12 targets passed"

# Release 1.1 with ECO 3: its bench and mutants on the patched copy
.PHONY: signoff-ci-eco1-eco3
signoff-ci-eco1-eco3: eco3-eco1-source
	signoff run signoff/abraxas_aq_eco1_eco3.toml --only lock,design,bench,mutants -j 8 --out build/signoff-ci-eco1-eco3

# ECO 3's counter crossing, proved by k-induction on a copy of rtl/ with ECO 3's RTL patch: settled codes at both clock
# ratios, the age of a RESULTS read at release, L2 and grade spacing, and a trace in which a many-bit count is cleared
# and the receiver steps from it to 0 past a mixed sample. Each task has 10 minutes; a task that is not proved stops
# the target.
ECO3_PROOF_DIR ?= $(shell mkdir -p $(ECO3_BUILD) && cd $(ECO3_BUILD) && pwd -P)/proof
ECO3_PROOF_TASKS := stripes grade results results_reset l2 grade_results grade_results_reset
ECO3_PROOF_TEST_TASKS := unmended stripes_reset1 results_age7 results_reset_age8 l2_age4 grade_results_age8

# Copy rtl/ with and without ECO 3's RTL patch, and the proof, into a folder
define eco3_proof_copy
	rm -rf $(1) && mkdir -p $(1)
	cp -r rtl $(1)/rtl
	cp -r rtl $(1)/unmended
	patch -p1 -s -E -d $(1) --no-backup-if-mismatch < $(ECO3_RTL_PATCH)
	cp formal/eco3_gray_hold.sby formal/eco3_gray_hold_check.sv $(1)/
endef

.PHONY: eco3-proof eco3-proof-test
eco3-proof:
	$(call eco3_proof_copy,$(ECO3_PROOF_DIR))
	@echo "eco3 proof: $(ECO3_PROOF_TASKS) and reach, started $$(date +%H:%M:%S)"
	@cd $(ECO3_PROOF_DIR) && sby -f -j 6 eco3_gray_hold.sby $(ECO3_PROOF_TASKS) reach > proof.log 2>&1; \
		grep -E "summary: .*(successful proof|failed assertion|reached cover)|DONE" proof.log | sed 's/^SBY [0-9:]* //'
	@for task in $(ECO3_PROOF_TASKS); do \
		status=$$(cat $(ECO3_PROOF_DIR)/eco3_gray_hold_$$task/status 2>/dev/null); \
		test "$${status%% *}" = PASS || { echo "eco3 proof: FAIL: $$task ended $${status:-without a status}, not proved"; exit 1; }; \
	done
	@grep -q "summary: *reached cover statement eco3_gray_hold_check.load_after_mixed" $(ECO3_PROOF_DIR)/proof.log \
		|| { echo "eco3 proof: FAIL: no trace steps past a mixed sample of a cleared count, so the proof may be vacuous"; exit 1; }
	@python3 scripts/eco3_trace.py $(ECO3_PROOF_DIR)/eco3_gray_hold_reach/engine_0/trace0.vcd
	@echo "eco3 proof: every task proved, ended $$(date +%H:%M:%S)"

# The proof on the unmended receiver must fail on a mixed code with a trace, and so must the mended one with a core
# reset of one clk edge. Each age one hclk edge below its bound must fail with a trace, so that the bounds are exact.
eco3-proof-test:
	$(call eco3_proof_copy,$(ECO3_PROOF_DIR)_test)
	@echo "eco3 proof test: $(ECO3_PROOF_TEST_TASKS), started $$(date +%H:%M:%S)"
	@cd $(ECO3_PROOF_DIR)_test && sby -f -j 4 eco3_gray_hold.sby $(ECO3_PROOF_TEST_TASKS) > proof.log 2>&1; \
		grep -E "summary: .*failed assertion .* step|DONE" proof.log | sed 's/^SBY [0-9:]* //'
	@for task in $(ECO3_PROOF_TEST_TASKS); do \
		case $$task in unmended|stripes_reset1) property=settled_code;; *) property=read_age;; esac; \
		status=$$(cat $(ECO3_PROOF_DIR)_test/eco3_gray_hold_$$task/status 2>/dev/null); \
		test "$${status%% *}" = FAIL -a -f $(ECO3_PROOF_DIR)_test/eco3_gray_hold_$$task/engine_0/trace.vcd \
			&& grep -q "\[eco3_gray_hold_$$task\] summary: *failed assertion .*$$property" $(ECO3_PROOF_DIR)_test/proof.log \
			|| { echo "eco3 proof test: FAIL: $$task ended $${status:-without a status}, with no trace that fails $$property"; exit 1; }; \
	done
	@python3 scripts/eco3_trace.py $(ECO3_PROOF_DIR)_test/eco3_gray_hold_unmended/engine_0/trace.vcd
	@echo "eco3 proof test: the unmended receiver takes a mixed code, and every limit and bound is needed, ended $$(date +%H:%M:%S)"

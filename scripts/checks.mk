# ABRAXAS-AQ own checks

include tools/sim.mk

# Checks folder, build/checks unless make's command line names another. The override puts its full path in place of the given one.
CHECKS_DIR ?= build/checks
override CHECKS_DIR := $(shell mkdir -p $(CHECKS_DIR) && cd $(CHECKS_DIR) && pwd -P)
CELL_MODELS := $(CHECKS_DIR)/asap7_cells.v
SET_RC_TCL := $(FLOW_HOME)/platforms/asap7/setRC.tcl
MACRO_LIBS := $(foreach macro,fakeram_256x64 fakeram7_128x64 fakeram7_64x256,$(ASAP7_LIB_DIR)/$(macro).lib)
corner_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib*))) $(MACRO_LIBS)
TYPICAL_LIBS := $(call corner_libs,TT)
SLOW_LIBS := $(call corner_libs,SS)

# Latest layout of any stage, and the latest with a clock tree
LATEST_ODB = $(firstword $(shell ls -t $(wildcard $(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/4_cts.odb $(RESULTS_DIR)/3_place.odb) 2>/dev/null))
TREE_ODB = $(firstword $(shell ls -t $(wildcard $(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/4_cts.odb) 2>/dev/null))
VIEWS_DIR := $(CHECKS_DIR)/views/$(notdir $(FLOW_DIR))
LATEST_NETLIST = $(VIEWS_DIR)/$(basename $(notdir $(LATEST_ODB))).v
spef_of = $(if $(findstring 6_final,$(1)),$(wildcard $(RESULTS_DIR)/6_final.spef))

CHECK_TARGETS := check-idle-power check-vt-share check-clock-tree check-scan-shift check-reset-x check-duplication check-handoff
# L2 with ECO 2 keeps L2's abstract
ifeq ($(GRADE),l2eco2)
CHECK_TARGETS += check-handoff-lef-equal
endif
CHECK_TESTS := $(addsuffix -test,$(CHECK_TARGETS)) check-idle-power-limit-test check-idle-power-root-gate-test
# Spare flops, which only L2 and its ECO carry, and the scan shift check on one stitched into no chain
ifneq ($(filter l2 l2eco2,$(GRADE)),)
CHECK_TESTS += check-scan-shift-spare-test
endif
# Utilization of L2 with ECO 2 beside L2's
ifeq ($(GRADE),l2eco2)
CHECK_TARGETS += utilization
endif
# LP's SRAM gates, each pair an SRAM and the clock gate in front of it, and the checks that only LP takes: edges against
# accesses at the gated SRAMs, its abstract's pins against release 1.1's, and utilization beside release 1.1's
LP_SRAM_GATES := u_half_sram0.u_macro=u_half_clock_gate0.u_cell u_half_sram1.u_macro=u_half_clock_gate1.u_cell \
	u_pe_sram.u_macro=u_pe_clock_gate.u_cell u_bs_sram.u_macro=u_bs_clock_gate.u_cell u_se_sram.u_macro=u_se_clock_gate.u_cell
SRAM_GATES ?=
ifeq ($(GRADE),lp)
SRAM_GATES := $(LP_SRAM_GATES)
CHECK_TARGETS += check-sram-gate check-handoff-lef-equal utilization
CHECK_TESTS += check-sram-gate-test check-clock-tree-gates-test check-handoff-lef-pins-test
endif

# Netlist of a layout and models of the kit's cells
$(VIEWS_DIR)/%.v: $(RESULTS_DIR)/%.odb
	@mkdir -p $(@D)
	@echo "checks: netlist of $<"
	@$(call write_views,$<,$(@:.v=.def),$@)

$(CELL_MODELS): scripts/cell_models.py
	@python3 scripts/cell_models.py --models $(FLOW_HOME)/platforms/asap7/verilog/stdcell --output $@

.PHONY: latest-layout
ifeq ($(LATEST_ODB),)
latest-layout:
	@echo "checks: no placed or routed database in $(RESULTS_DIR)"; exit 1
else
latest-layout: $(LATEST_NETLIST) $(CELL_MODELS)
	@echo "checks: latest layout $(LATEST_ODB), netlist $(LATEST_NETLIST)"
endif

# Idle power, its failures on a netlist that fails the bench and on a stream that never stops, and its run with the root clock gate held open
.PHONY: check-idle-power check-idle-power-test check-idle-power-limit-test check-idle-power-root-gate-test
# A grade names its own bench copy, period and constraints in IDLE_POWER_ARGS and RESET_X_ARGS, and L2 its lanes too
IDLE_POWER_ARGS ?=
RESET_X_ARGS ?=
SCAN_SHIFT_ARGS ?=
IDLE_POWER_ENV = SIMULATE="$(SIMULATE)" LAYOUT_SCRIPT="$(LAYOUT_SCRIPT)" POWER_SCRIPT="$(POWER_SCRIPT)" IDLE_POWER_ARGS="$(IDLE_POWER_ARGS)"
IDLE_POWER_INPUTS = $(LATEST_ODB) $(LATEST_NETLIST) "$(call spef_of,$(LATEST_ODB))" $(CELL_MODELS) "$(TYPICAL_LIBS)" $(SET_RC_TCL)

check-idle-power: latest-layout
	@$(IDLE_POWER_ENV) python3 scripts/idle_power.py $(IDLE_POWER_ARGS) --odb $(LATEST_ODB) --netlist $(LATEST_NETLIST) \
		$(if $(call spef_of,$(LATEST_ODB)),--spef $(call spef_of,$(LATEST_ODB))) \
		--cells $(CELL_MODELS) --libs "$(TYPICAL_LIBS)" --set-rc $(SET_RC_TCL) --work $(CHECKS_DIR)/idle_power

check-idle-power-test: latest-layout
	@$(IDLE_POWER_ENV) tests/idle_power_sram_clock_stopped.sh $(IDLE_POWER_INPUTS) $(CHECKS_DIR)/tests/idle_power_sram

check-idle-power-limit-test: latest-layout
	@$(IDLE_POWER_ENV) tests/idle_power_stream_running.sh $(IDLE_POWER_INPUTS) $(CHECKS_DIR)/tests/idle_power_stream

# The limit is expected to catch a root gate that never closes
check-idle-power-root-gate-test: latest-layout
	@$(IDLE_POWER_ENV) tests/idle_power_root_gate_open.sh $(IDLE_POWER_INPUTS) $(CHECKS_DIR)/tests/idle_power_root_gate

# SLVT share, and its failure on a copy with its LVT cells swapped to SLVT
.PHONY: check-vt-share check-vt-share-test
check-vt-share: latest-layout
	@ODB=$(LATEST_ODB) LIMIT_PCT=32 $(LAYOUT_SCRIPT) scripts/vt_share.tcl > $(CHECKS_DIR)/vt_share.log 2>&1; status=$$?; \
		grep "^vt share" $(CHECKS_DIR)/vt_share.log || tail -5 $(CHECKS_DIR)/vt_share.log; exit $$status

check-vt-share-test: latest-layout
	@LAYOUT_SCRIPT="$(LAYOUT_SCRIPT)" tests/vt_share_slvt_heavy.sh $(LATEST_ODB) $(CHECKS_DIR)/tests/vt_share

# Clock tree figures, and their failure on a layout without a tree
.PHONY: check-clock-tree check-clock-tree-test
check-clock-tree:
	@test -n "$(TREE_ODB)" || (echo "clock tree: clk and hclk insertion delay and skew N/A"; \
		echo "clock tree: FAIL: no database with a clock tree in $(RESULTS_DIR)"; exit 1)
	@echo "clock tree: $(TREE_ODB) at the slow corner"
	@ODB=$(TREE_ODB) SPEF="$(call spef_of,$(TREE_ODB))" LIBS="$(SLOW_LIBS)" SDC=$(FUNCTIONAL_SDC) SET_RC_TCL=$(SET_RC_TCL) SRAM_GATES="$(SRAM_GATES)" \
		$(LAYOUT_SCRIPT) scripts/clock_tree.tcl > $(CHECKS_DIR)/clock_tree.log 2>&1; status=$$?; \
		grep "^clock tree" $(CHECKS_DIR)/clock_tree.log || tail -5 $(CHECKS_DIR)/clock_tree.log; exit $$status

# A layout made by an ECO has no placed stage of its own, and names the one that it started from
CLOCK_TREE_TEST_ODB ?= $(RESULTS_DIR)/3_place.odb
check-clock-tree-test:
	@LAYOUT_SCRIPT="$(LAYOUT_SCRIPT)" tests/clock_tree_no_tree.sh $(CLOCK_TREE_TEST_ODB) "$(SLOW_LIBS)" $(FUNCTIONAL_SDC) $(SET_RC_TCL) $(CHECKS_DIR)/tests/clock_tree

# The SRAM pins behind their gates, with the two half buffers' gates swapped
.PHONY: check-clock-tree-gates-test
check-clock-tree-gates-test:
	@test -n "$(TREE_ODB)" || (echo "clock tree: FAIL: no database with a clock tree in $(RESULTS_DIR)"; exit 1)
	@LAYOUT_SCRIPT="$(LAYOUT_SCRIPT)" tests/clock_tree_swapped_gates.sh $(TREE_ODB) "$(call spef_of,$(TREE_ODB))" "$(SLOW_LIBS)" $(FUNCTIONAL_SDC) \
		$(SET_RC_TCL) "$(SRAM_GATES)" $(CHECKS_DIR)/tests/clock_tree_gates

# Clock edges against accesses at each gated SRAM over the sign-off's power run, and their failure with one gate held open.
# SRAM_GATE_ARGS names the level's bench copy and sign-off configuration.
.PHONY: check-sram-gate check-sram-gate-test
SRAM_GATE_ARGS ?=
check-sram-gate: latest-layout
	@SIMULATE="$(SIMULATE)" python3 scripts/sram_gate_check.py $(SRAM_GATE_ARGS) --netlist $(LATEST_NETLIST) --cells $(CELL_MODELS) \
		--work $(CHECKS_DIR)/sram_gate

check-sram-gate-test: latest-layout
	@SIMULATE="$(SIMULATE)" tests/sram_gate_open.sh $(LATEST_NETLIST) $(CELL_MODELS) $(CHECKS_DIR)/tests/sram_gate $(SRAM_GATE_ARGS)

# Scan shift, and its failures with a flop left out of a chain list and with a spare flop stitched into no chain
.PHONY: check-scan-shift check-scan-shift-test check-scan-shift-spare-test
check-scan-shift: latest-layout
	@SIMULATE="$(SIMULATE)" python3 scripts/scan_shift.py $(SCAN_SHIFT_ARGS) --netlist $(LATEST_NETLIST) --chains $(RESULTS_DIR)/scan_chains.txt \
		--cells $(CELL_MODELS) --log $(CHECKS_DIR)/scan_shift.log

check-scan-shift-test: latest-layout
	@SIMULATE="$(SIMULATE)" SCAN_SHIFT_ARGS="$(SCAN_SHIFT_ARGS)" tests/scan_shift_short_chain.sh $(LATEST_NETLIST) $(RESULTS_DIR)/scan_chains.txt \
		$(CELL_MODELS) $(CHECKS_DIR)/tests/scan_shift

check-scan-shift-spare-test: latest-layout
	@SIMULATE="$(SIMULATE)" SCAN_SHIFT_ARGS="$(SCAN_SHIFT_ARGS)" tests/scan_shift_spare_unchained.sh $(LATEST_NETLIST) $(RESULTS_DIR)/scan_chains.txt \
		$(CELL_MODELS) $(CHECKS_DIR)/tests/scan_shift_spare

# Control outputs after reset, and their failure with the reset of out_valid removed
.PHONY: check-reset-x check-reset-x-test
# The test copies the RTL folder that its design file lists
RESET_X_TEST_ARGS ?=
RESET_X_TEST_RTL ?= rtl
check-reset-x: latest-layout
	@SIMULATE="$(SIMULATE)" python3 scripts/reset_x.py $(RESET_X_ARGS) --netlist $(LATEST_NETLIST) --cells $(CELL_MODELS) --work $(CHECKS_DIR)/reset_x

check-reset-x-test:
	@SIMULATE="$(SIMULATE)" RESET_X_ARGS="$(RESET_X_TEST_ARGS)" tests/reset_x_lost_reset.sh $(CHECKS_DIR)/tests/reset_x $(RESET_X_TEST_RTL)

# Duplication record, and its failure on a row without a slack
.PHONY: check-duplication check-duplication-test
# A layout made by an ECO names the placement whose duplication it keeps
DUPLICATION_LOG ?= $(LOG_DIR)/3_5_place_dp.log
DUPLICATION_FLOW_RECORD ?= $(REPORTS_DIR)/duplication.csv
check-duplication:
	@python3 scripts/check_duplication.py --record $(DUPLICATION_RECORD) --log $(DUPLICATION_LOG) --flow-record $(DUPLICATION_FLOW_RECORD)

check-duplication-test:
	@tests/duplication_missing_slack.sh $(CHECKS_DIR)/tests/duplication

# Utilization on the specification's definition, at the floorplan and on the routed layouts of both releases, the grade and L2,
# with GRADE=lp on release 1.1's routed layout and LP's floorplan and routed layout, or with GRADE=l2eco2 on L2's floorplan
# and routed layout and the ECO's
UTILIZATION_LAYOUTS = "release 1.0 at the floorplan=$(RESULTS_DIR)/2_floorplan.odb" "release 1.0 routed=$(RESULTS_DIR)/6_final.odb" \
	"release 1.1 routed=$(ECO1_RESULTS_DIR)/6_final.odb" \
	"grade 1250 at the floorplan=$(G1250_BUILD)/flow/results/asap7/abraxas_aq/base/2_floorplan.odb" \
	"grade 1250 routed=$(G1250_BUILD)/flow/results/asap7/abraxas_aq/base/6_final.odb" \
	"L2 at the floorplan=$(L2_BUILD)/flow/results/asap7/abraxas_aq_l2/base/2_floorplan.odb" \
	"L2 routed=$(L2_BUILD)/flow/results/asap7/abraxas_aq_l2/base/6_final.odb"
ifeq ($(GRADE),lp)
UTILIZATION_LAYOUTS = "release 1.1 routed=$(ECO1_RESULTS_DIR)/6_final.odb" "LP at the floorplan=$(RESULTS_DIR)/2_floorplan.odb" \
	"LP routed=$(RESULTS_DIR)/6_final.odb"
endif
ifeq ($(GRADE),l2eco2)
UTILIZATION_LAYOUTS = "L2 at the floorplan=$(L2_BUILD)/flow/results/asap7/abraxas_aq_l2/base/2_floorplan.odb" \
	"L2 routed=$(L2_BUILD)/flow/results/asap7/abraxas_aq_l2/base/6_final.odb" "L2 with ECO 2 routed=$(RESULTS_DIR)/6_final.odb"
endif
.PHONY: utilization
utilization:
	@set -e; for entry in $(UTILIZATION_LAYOUTS); do \
		LABEL="$${entry%%=*}" ODB="$${entry#*=}" $(LAYOUT_SCRIPT) scripts/utilization.tcl > $(CHECKS_DIR)/utilization.log 2>&1 \
			|| { tail -3 $(CHECKS_DIR)/utilization.log; exit 1; }; \
		grep "^utilization" $(CHECKS_DIR)/utilization.log; \
	done

# Every check, then every check's bad input
.PHONY: check-own
check-own:
	@passed=0; failed=0; \
	for target in $(CHECK_TARGETS) $(CHECK_TESTS); do \
		echo "check-own: $$target"; \
		if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "check-own: $$target failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ABRAXAS-AQ tool commands

SYNTH_TOOL := $(shell command -v gatesyn)
LAYOUT_TOOL := $(shell command -v laypnr)
EQUIV_TOOL := $(shell command -v eqcheck)
THREADS ?= 8

# Tool versions, and a stop when one is missing
.PHONY: check-tools
check-tools:
	@for tool in gatesyn laypnr poppy eqcheck; do \
		command -v $$tool > /dev/null || { echo "check-tools: $$tool is not installed"; exit 1; }; \
	done
	@echo "check-tools: $$(gatesyn --version 2>&1 | head -1)"
	@echo "check-tools: $$(laypnr -version 2>&1 | head -1)"
	@echo "check-tools: $$(eqcheck --version 2>&1 | head -1)"
	@echo "check-tools: poppy $$(poppy --version 2>&1 | head -1)"

# Synthesis
SYNTH_SCRIPT := tools/synth.tcl
define run_synthesis
	@echo "synth: gatesyn on $(words $(RTL_FILES)) files"
	@mkdir -p $(SYNTH_DIR) $(RESULTS_DIR) $(LOG_DIR)
	SYNTH_TOP=$(DESIGN_TOP) $(SYNTH_TOOL) $(SYNTH_SCRIPT) $(SYNTH_DIR) $(FUNCTIONAL_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -30 $(SYNTH_DIR)/synth.log; exit 1)
	@grep -E "FLOW-040|FLOW-042|PROOF-001" $(SYNTH_DIR)/synth.log || true
	$(NETLIST_STAGE)
	cp $(LAYOUT_NETLIST) $(RESULTS_DIR)/1_2_yosys.v
	cp $(FUNCTIONAL_SDC) $(RESULTS_DIR)/1_2_yosys.sdc
	$(LAYOUT_MAKE) do-1_synth
endef

# Layout through the ORFS Makefile, with the synthesized netlist taken as made
LAYOUT_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=$(FLOW_DIR) \
	OPENROAD_EXE=$(LAYOUT_TOOL) \
	SYNTH_NETLIST_FILES=$(LAYOUT_NETLIST) \
	NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
	-o $(RESULTS_DIR)/1_2_yosys.v -o $(RESULTS_DIR)/1_2_yosys.sdc

# ECO of a routed database in a session of the flow, from the router's copy $(1) to $(2)
define run_eco
	ECO_INPUT=$(1) ECO_OUTPUT=$(2) $(LAYOUT_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco > /dev/null \
		|| (tail -20 $(LOG_DIR)/5_4_eco.log; exit 1)
	@grep "^ECO:" $(LOG_DIR)/5_4_eco.log
endef

# L2's spare plan from a placed layout $(1) into $(2), every row within $(3) um of a cluster, logged to $(4)
define write_spare_plan
	ODB=$(1) PLAN=$(2) L2_SPARE_REACH=$(3) $(LAYOUT_TOOL) -exit -no_init scripts/l2_spare_plan.tcl > $(4) 2>&1 || (tail -20 $(4); exit 1)
	@grep "^Spare plan:" $(4)
endef

# Views of a saved layout for the checks outside the flow
define write_views
	ODB=$(1) DEF=$(2) NETLIST=$(3) $(LAYOUT_TOOL) -exit -no_init flow/views.tcl > $(2).log 2>&1 || (tail -20 $(2).log; exit 1)
endef

# The placement checks against a broken copy of a layout
define run_checks_test
	@ODB=$(1) CHECKS=flow/checks.tcl FUNCTIONAL_SDC=$(FUNCTIONAL_SDC) BROKEN_SDC=$(2:.log=.sdc) \
		$(LAYOUT_TOOL) -exit -no_init tests/flow_checks_bad_input.tcl > $(2) 2>&1; \
		grep -E "^flow_checks_bad_input|FLW-09|Checks:" $(2); \
		for fault in FLW-0931 "[1-9][0-9]* unconstrained endpoints" FLW-0932 FLW-0933 FLW-0937 FLW-0930; do \
			grep -qE "$$fault" $(2) || { echo "FAIL: the checks did not report $$fault"; echo "0 passed, 1 failed"; exit 1; }; \
		done; \
		grep -E "passed|FAIL" $(2) | tail -1; grep -q "^1 passed" $(2)
endef

# One hand-off view of the routed layout: abstract, or the slow or fast timing model from the given constraints
define write_handoff
	ODB=$(HANDOFF_RESULTS_DIR)/6_final.odb SPEF=$(HANDOFF_RESULTS_DIR)/6_final.spef SDC=$(2) VIEW=$(1) HANDOFF_DIR=$(HANDOFF_DIR) \
		NAME=$(HANDOFF_NAME) $(LAYOUT_TOOL) -exit -no_init -threads $(THREADS) flow/handoff.tcl > $(HANDOFF_LOG_DIR)/$(1).log 2>&1 || (tail -20 $(HANDOFF_LOG_DIR)/$(1).log; exit 1)
	@grep "^Hand-off:" $(HANDOFF_LOG_DIR)/$(1).log
endef

# Plain constraints of one mode at one corner (SS or FF), with the port delays resolved on the routed tree
define write_handoff_sdc
	@ODB=$(HANDOFF_RESULTS_DIR)/6_final.odb SPEF=$(HANDOFF_RESULTS_DIR)/6_final.spef CORNER=$(1) SDC=$(2) PLAIN_SDC=$(3) \
		$(LAYOUT_TOOL) -exit -no_init -threads $(THREADS) flow/handoff_sdc.tcl > $(HANDOFF_LOG_DIR)/$(notdir $(3)).log 2>&1 || (tail -20 $(HANDOFF_LOG_DIR)/$(notdir $(3)).log; exit 1)
	@grep "^handoff sdc:" $(HANDOFF_LOG_DIR)/$(notdir $(3)).log
endef

# Port group slacks at one corner of the routed block (view block) or of the abstract and a timing model (view model)
define time_handoff
	@VIEW=$(1) CORNER=$(2) SDC=$(3) REPORT=$(4) ODB=$(HANDOFF_RESULTS_DIR)/6_final.odb SPEF=$(HANDOFF_RESULTS_DIR)/6_final.spef \
		NAME=$(HANDOFF_NAME) LEF=$(HANDOFF_DIR)/$(HANDOFF_NAME).lef LIB=$(5) TOP=$(HANDOFF_READBACK_DIR)/$(HANDOFF_NAME)_top.v \
		$(LAYOUT_TOOL) -exit -no_init -threads $(THREADS) flow/handoff_timing.tcl > $(4:.tsv=.log) 2>&1 || (tail -20 $(4:.tsv=.log); exit 1)
	@echo "handoff timing: $(1) at $(2) with $(notdir $(3)) into $(notdir $(4))"
endef

# Timing of a saved layout at the slow corner
define report_timing
	ODB=$(1) SDC=$(FUNCTIONAL_SDC) $(LAYOUT_TOOL) -exit -no_init -threads $(THREADS) flow/timing.tcl > $(2) 2>&1 || (tail -20 $(2); exit 1)
	@grep -E "^worst slack|^tns" $(2)
endef

# Equivalence of a layout's netlist with the RTL, in functional mode with scan held off
define run_equivalence
	@echo "eqcheck: $(1) against the RTL"
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/inputs
	@echo "eqcheck: reference from $(words $(RTL_FILES)) RTL files"
	@$(SYNTH_TOOL) ref --top $(DESIGN_TOP) --names slang --ignore-assertions $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
		-o $(EQUIV_DIR)/inputs/reference.v --findings $(EQUIV_DIR)/findings.txt $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1 || (tail -20 $(EQUIV_DIR)/reference.log; exit 1)
	@perl -0pe 's{^(module $(DESIGN_TOP) \()(.*?)(\);)}{my ($$head, $$ports, $$tail) = ($$1, $$2, $$3); $$ports =~ s/,\s*scan_out\b//; "$$head$$ports$$tail"}sme; s/\boutput \[8:0\] scan_out;/wire [8:0] scan_out;/' $(1) > $(EQUIV_DIR)/inputs/layout.v
	@printf '%s\n' \
		"input_paths:" \
		"  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
		"  - ['inputs/layout.v', 'inputs/reference.v.boxes']" \
		"verilog_design1_top: '$(DESIGN_TOP)'" \
		"verilog_design2_top: '$(DESIGN_TOP)'" \
		"liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]" \
		"mode: replace" \
		"golden_x: dont_care" \
		"coarse_cells: true" \
		"clock: ['clk', 'hclk']" \
		"control_rule: off" \
		"clock_gates: as_enables" \
		"reset: {rst_n: 0, hresetn: 0}" \
		"reset_cycles: 16" \
		"constants: {scan_en: 0, scan_mode: 0}" \
		"hints: ['$(SYNTH_DIR)/hints']" \
		"threads: $(THREADS)" \
		"budget_wall_s: 900" \
		"report_json: report.json" \
		> $(EQUIV_DIR)/job.yaml
	@cd $(EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; \
		if [ $$status -ne 0 ]; then echo "eqcheck: exit $$status, not proved"; exit 1; fi
	@echo "eqcheck: $(1) proved equal to the RTL"
endef

# ECO 1: synthesis of the patched copy, the reference for the ECO's equivalence and the guide of its patch
define run_eco1_synthesis
	@echo "eco1 synth: gatesyn on $(words $(ECO1_RTL_FILES)) patched files"
	@mkdir -p $(ECO1_SYNTH_DIR)
	$(SYNTH_TOOL) $(SYNTH_SCRIPT) $(ECO1_SYNTH_DIR) $(FUNCTIONAL_SDC) $(ECO1_RTL_FILES) > $(ECO1_SYNTH_DIR)/synth.log 2>&1 || (tail -30 $(ECO1_SYNTH_DIR)/synth.log; exit 1)
	@grep -E "FLOW-040|PROOF-001" $(ECO1_SYNTH_DIR)/synth.log || true
endef

# ECO 1: synthesis of the patch logic alone, whose cells the layout ECO adds
define run_eco1_patch_synthesis
	@echo "eco1 patch: gatesyn on $(ECO1_PATCH_SOURCE)"
	@mkdir -p $(ECO1_PATCH_DIR)
	$(SYNTH_TOOL) tools/eco1_patch.tcl $(ECO1_PATCH_DIR) $(ECO1_PATCH_SDC) $(ECO1_PATCH_SOURCE) > $(ECO1_PATCH_DIR)/synth.log 2>&1 || (tail -30 $(ECO1_PATCH_DIR)/synth.log; exit 1)
	@grep -E "FLOW-040|PROOF-001" $(ECO1_PATCH_DIR)/synth.log || true
endef

# ECO 1 layout: the flow's make on the ECO's own folder, with the patched netlist as its synthesis
ECO1_LAYOUT_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=$(ECO1_FLOW_DIR) \
	OPENROAD_EXE=$(LAYOUT_TOOL) \
	SYNTH_NETLIST_FILES=$(ECO1_SYNTH_DIR)/abraxas_aq.v \
	NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="$(LAYOUT_DONT_USE)"

# ECO 1 on release 1.0's final database, in a session of the flow
define run_eco1
	$(ECO1_LAYOUT_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco1.tcl RUN_LOG_NAME_STEM=5_4_eco1 > /dev/null \
		|| (tail -30 $(ECO1_LOG_DIR)/5_4_eco1.log; exit 1)
	@grep "^ECO1:" $(ECO1_LOG_DIR)/5_4_eco1.log | grep -v "^ECO1:   " || true
endef

# Count by unit: synthesis of one level's sources with every module kept, and its cell usage by module
UNIT_COUNT_SCRIPT := tools/unit_count.tcl
UNIT_COUNT_THREADS ?= 4
define run_unit_count
	@echo "unit count: gatesyn with kept levels on $(words $(3)) files, top $(1)"
	@mkdir -p $(2)
	SYNTH_TOP=$(1) SYNTH_THREADS=$(UNIT_COUNT_THREADS) $(SYNTH_TOOL) $(UNIT_COUNT_SCRIPT) $(2) $(FUNCTIONAL_SDC) $(3) > $(2)/synth.log 2>&1 || (tail -30 $(2)/synth.log; exit 1)
	@grep -E "FLOW-040|PROOF-001|SV-014|FLOW-085|FLOW-086" $(2)/synth.log || true
endef

# ECO 2 on L2's final database $(1), in the work folder $(2): the patch, its nets routed alone in a scratch session,
# the routed nets spliced into the patched DEF, and the database $(3) of that DEF. The DEF lists the supply pins
# first, which L2's database made last, so the splice puts them last again and the abstract keeps L2's pin order.
define run_l2eco2
	@mkdir -p $(2)
	ECO2_START=$(1) ECO2_DEF=$(2)/patched.def ECO2_NETS=$(2)/patch_nets.txt \
		$(LAYOUT_TOOL) -exit -no_init flow/eco2.tcl > $(2)/patch.log 2>&1 || (tail -20 $(2)/patch.log; exit 1)
	@grep "^ECO2:" $(2)/patch.log
	ECO2_LEFS="$(ECO2_LEFS)" ECO2_DEF=$(2)/patched.def ECO2_NETS=$(2)/patch_nets.txt ECO2_DRC=$(2)/route_drc.rpt \
		ECO2_ROUTED_DEF=$(2)/routed.def ECO2_SIGNAL_LAYERS=$(ECO2_SIGNAL_LAYERS) \
		$(LAYOUT_TOOL) -threads $(THREADS) -exit -no_init flow/eco2_route.tcl > $(2)/route.log 2>&1 || (tail -20 $(2)/route.log; exit 1)
	@grep "^ECO2 route:" $(2)/route.log
	python3 scripts/splice_def_nets.py --into $(2)/patched.def --routed $(2)/routed.def --nets $(2)/patch_nets.txt --output $(2)/spliced.def \
		--supply-pins-last
	ECO2_LEFS="$(ECO2_LEFS)" ECO2_DEF=$(2)/spliced.def ECO2_ODB=$(3) \
		$(LAYOUT_TOOL) -exit -no_init flow/eco2_database.tcl > $(2)/database.log 2>&1 || (tail -20 $(2)/database.log; exit 1)
endef

# Netlist $(3) of ECO 2's patch script $(2) on L2's final database $(1), without routing, for gate-level runs
define write_eco2_netlist
	@mkdir -p $(dir $(3))
	ECO2_START=$(1) ECO2_DEF=$(3:.v=_patched.def) ECO2_NETS=$(3:.v=_nets.txt) \
		$(LAYOUT_TOOL) -exit -no_init $(2) > $(3:.v=_patch.log) 2>&1 || (tail -20 $(3:.v=_patch.log); exit 1)
	@grep "^ECO2:" $(3:.v=_patch.log)
	ECO2_LEFS="$(ECO2_LEFS)" ECO2_DEF=$(3:.v=_patched.def) ECO2_ODB=$(3:.v=.odb) \
		$(LAYOUT_TOOL) -exit -no_init flow/eco2_database.tcl > $(3:.v=_database.log) 2>&1 || (tail -20 $(3:.v=_database.log); exit 1)
	$(call write_views,$(3:.v=.odb),$(3:.v=.def),$(3))
endef

# LP's RTL against release 1.1's: references of both RTL copies, a netlist of LP's RTL as the candidate, and a job
# for each pair. $(1) release 1.1's RTL folder, $(2) LP's RTL folder, $(3) the work folder (no symbolic link)
PROOF_THREADS ?= 4
define lp_rtl_proof_inputs
	@echo "rtl equivalence: references of $(1) and $(2) in $(3)"
	@rm -rf $(3) && mkdir -p $(3)/inputs
	@$(SYNTH_TOOL) ref --top $(DESIGN_TOP) --names slang --ignore-assertions $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
		-o $(3)/inputs/release.v --findings $(3)/release_findings.txt $(1)/aq_pkg.sv $(filter-out %/aq_pkg.sv,$(sort $(wildcard $(1)/*.sv))) \
		> $(3)/release_reference.log 2>&1 || (tail -20 $(3)/release_reference.log; exit 1)
	@$(SYNTH_TOOL) ref --top $(DESIGN_TOP) --names slang --ignore-assertions $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
		-o $(3)/inputs/lp.v --findings $(3)/lp_findings.txt $(2)/aq_pkg.sv $(filter-out %/aq_pkg.sv,$(sort $(wildcard $(2)/*.sv))) \
		> $(3)/lp_reference.log 2>&1 || (tail -20 $(3)/lp_reference.log; exit 1)
	@echo "rtl equivalence: gatesyn netlist of $(2) with every register kept"
	@PROOF_THREADS=$(PROOF_THREADS) $(SYNTH_TOOL) tools/proof_synth.tcl $(3)/synth $(2)/aq_pkg.sv $(filter-out %/aq_pkg.sv,$(sort $(wildcard $(2)/*.sv))) \
		> $(3)/synth.log 2>&1 || (tail -20 $(3)/synth.log; exit 1)
	@grep -E "FLOW-040|FLOW-050" $(3)/synth.log || true
	@cp $(3)/synth/abraxas_aq.v $(3)/inputs/lp_netlist.v
	@python3 scripts/gated_macro_copy.py --netlist $(3)/synth/abraxas_aq.v --output $(3)/inputs/lp_macro_clock.v
	@python3 scripts/gated_macro_copy.py --netlist $(3)/synth/abraxas_aq.v --output $(3)/inputs/lp_enable_as_ce.v --ce-from-enable > /dev/null
endef

# One eqcheck job in $(1): golden $(2) against candidate $(3), named $(4); exit 0 alone passes
define lp_rtl_proof
	@printf '%s\n' \
		"input_paths:" \
		"  - ['inputs/$(2).v', 'inputs/$(2).v.boxes']" \
		"  - ['inputs/$(3).v', 'inputs/$(2).v.boxes']" \
		"verilog_design1_top: '$(DESIGN_TOP)'" \
		"verilog_design2_top: '$(DESIGN_TOP)'" \
		"liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]" \
		"mode: reset" \
		"coarse_cells: true" \
		"clock: ['clk', 'hclk']" \
		"control_rule: off" \
		"clock_gates: as_enables" \
		"reset: {rst_n: 0, hresetn: 0}" \
		"reset_cycles: 16" \
		"hints: ['synth/stages']" \
		"threads: $(PROOF_THREADS)" \
		"budget_wall_s: $(PROOF_BUDGET_S)" \
		"report_json: $(4).json" \
		> $(1)/$(4).yaml
	@echo "rtl equivalence: eqcheck $(4): $(2) against $(3)"
	@cd $(1) && $(EQUIV_TOOL) --config $(4).yaml > $(4).log 2>&1; status=$$?; grep -E "Verdict" $(4).log | cut -c1-400; \
		if [ $$status -ne 0 ]; then echo "rtl equivalence: $(4): exit $$status, not proved"; exit 1; fi
	@echo "rtl equivalence: $(4): proved"
endef
PROOF_BUDGET_S ?= 900

# ECO 3: synthesis of a level's patched copy in $(1) for top $(2) with constraints $(3), into $(4)
define run_eco3_synthesis
	@echo "eco3 synth: gatesyn on the patched copy in $(1), top $(2)"
	@mkdir -p $(4)
	files="$(1)/rtl/aq_pkg.sv $$(LC_ALL=C ls $(1)/rtl/*.sv | grep -v '/aq_pkg\.sv$$')"; \
		SYNTH_TOP=$(2) $(SYNTH_TOOL) $(SYNTH_SCRIPT) $(4) $(3) $$files > $(4)/synth.log 2>&1 || (tail -30 $(4)/synth.log; exit 1)
	@grep -E "FLOW-040|FLOW-042|PROOF-001" $(4)/synth.log || true
endef

# ECO 3: synthesis of the patch logic alone, whose cells the layout ECO adds, into $(1)
define run_eco3_patch_synthesis
	@echo "eco3 patch: gatesyn on $(ECO3_PATCH_SOURCE)"
	@mkdir -p $(1)
	$(SYNTH_TOOL) tools/eco3_patch.tcl $(1) $(ECO3_PATCH_SDC) $(ECO3_PATCH_SOURCE) > $(1)/synth.log 2>&1 || (tail -30 $(1)/synth.log; exit 1)
	@grep -E "FLOW-040|PROOF-001" $(1)/synth.log || true
endef

# ECO 3 layout: the flow's make with a level's settings $(1) on the ECO's folder $(2), with netlist $(3)
eco3_layout_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(1) \
	WORK_HOME=$(2) \
	OPENROAD_EXE=$(LAYOUT_TOOL) \
	SYNTH_NETLIST_FILES=$(3) \
	NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="$(LAYOUT_DONT_USE)"

# ECO 3 on a level's final database, in a session of the flow; $(4) is the log folder
define run_eco3
	$(call eco3_layout_make,$(1),$(2),$(3)) run RUN_SCRIPT=$(CURDIR)/flow/eco3.tcl RUN_LOG_NAME_STEM=5_4_eco3 > /dev/null \
		|| (tail -30 $(4)/5_4_eco3.log; exit 1)
	@grep "^ECO3:" $(4)/5_4_eco3.log | grep -v "^ECO3:   " || true
endef

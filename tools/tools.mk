LAYOUT_THREADS := 8
TOOL_THREADS := 4

SYNTH_VERSION = $(shell gatesyn --version)
LAYOUT_VERSION = $(shell laypnr --version)

# synthesis
# The RTL is copied first, so that the reference of the equivalence check is read from the same text
# as the netlist even when the sources move on in between.
SYNTH_RTL = $(addprefix $(SYNTH_DIR)/rtl/,$(notdir $(RTL_FILES)))

define synthesize
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)/rtl
	cp $(RTL_FILES) $(SYNTH_DIR)/rtl/
	start=$$(date +%s)
	env DESIGN_NAME=$(DESIGN_NAME) SYNTH_DIR=$(SYNTH_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	    RTL_FILES="$(SYNTH_RTL)" RTL_INCLUDES="$(RTL_INCLUDES)" MACROS="$(MACROS)" \
	    SDC_FUNC=$(SDC_FUNC) THREADS=$(TOOL_THREADS) \
	    gatesyn tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log
	test -s $@
	echo "synth $$(( $$(date +%s) - start )) s" > $(SYNTH_DIR)/wall_time.txt
endef

# layout step $(1), after step $(2) (empty for the first)
define run_layout
	rm -rf $(DESIGN_DIR)/$(1)
	mkdir -p $(DESIGN_DIR)/$(1)/reports
	start=$$(date +%s)
	env DESIGN_NAME=$(DESIGN_NAME) DESIGN_DIR=$(DESIGN_DIR) NETLIST=$(NETLIST) \
	    $(if $(2),IN=$(call step_base,$(2))) OUT=$(call step_base,$(1)) \
	    REPORTS_DIR=$(DESIGN_DIR)/$(1)/reports SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) \
	    THREADS=$(LAYOUT_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) TOOL_HOOKS=tools/hooks \
	    laypnr -threads $(LAYOUT_THREADS) -no_init -exit -log $(DESIGN_DIR)/$(1)/$(1).log \
	    -metrics $(DESIGN_DIR)/$(1)/$(1).metrics.json $(FLOW_DIR)/$(1).tcl
	test -s $(call step_base,$(1)).odb
	test -s $(call step_base,$(1)).def
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(DESIGN_DIR)/$(1)/wall_time.txt
endef

# floorplan and scan targets on the placed database
define run_floorplan_check
	env DESIGN_NAME=$(DESIGN_NAME) DESIGN_DIR=$(DESIGN_DIR) NETLIST=$(NETLIST) \
	    IN=$(PLACED) REPORTS_DIR=$(dir $(PLACED))reports \
	    SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) THREADS=$(LAYOUT_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	    laypnr -threads $(LAYOUT_THREADS) -no_init -exit -log $(dir $(PLACED))check_floorplan.log \
	    $(FLOW_DIR)/check_floorplan.tcl
endef

# equivalence of the last netlist with the RTL
# eqcheck refuses paths through a link and inputs in its own folder, so it runs in the real design
# folder and reads everything from folders below it. scan_out leaves both designs, because the
# RTL ties it low and the stitched netlist drives it from the chains.
EQ_DIR = $(DESIGN_DIR)/eqcheck
EQ_LIBS = $(foreach flavour,LVT RVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
    INVBUF_$(flavour)_SS_nldm_220122.lib.gz SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
    AO_$(flavour)_SS_nldm_211120.lib.gz OA_$(flavour)_SS_nldm_211120.lib.gz SEQ_$(flavour)_SS_nldm_220123.lib)) \
    $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

define run_equivalence
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/reference $(EQ_DIR)/netlist
	gatesyn ref --top $(DESIGN_NAME) $(addprefix --lib ,$(EQ_LIBS)) $(addprefix -I ,$(RTL_INCLUDES)) \
	    --remove-port scan_out --threads $(TOOL_THREADS) --findings $(EQ_DIR)/reference/findings.txt \
	    -o $(EQ_DIR)/reference/$(DESIGN_NAME).v $(SYNTH_RTL) 2>&1 | tee $(EQ_DIR)/reference.log
	tclsh tools/eqcheck_job.tcl -design $(DESIGN_NAME) -netlist $(EQ_NETLIST) -dir $(EQ_DIR) \
	    -hints $(SYNTH_DIR)/stages -threads $(TOOL_THREADS) -clocks "$(CLOCKS)" -constants "scan_en 0" \
	    -libs "$(EQ_LIBS)"
	start=$$(date +%s)
	(cd "$$(realpath $(DESIGN_DIR))" && eqcheck --config eqcheck/job.yaml)
	echo "eqcheck $$(( $$(date +%s) - start )) s" > $(EQ_DIR)/wall_time.txt
endef

# testbench
define run_bench
	tclsh tools/bench.tcl $(DESIGN_DIR)/bench $(TOOL_THREADS)
endef

# B0 ECO step on A0's final database
define run_eco_b0
	rm -rf $(B0_DIR)/eco_b0 $(B0_DIR)/final
	mkdir -p $(B0_DIR)/final $(B0_DIR)/eco_b0/reports
	env DESIGN_NAME=$(DESIGN_NAME) DESIGN_DIR=$(B0_DIR) IN=$(A0_FINAL) OUT=$(B0_FINAL) \
	    REPORTS_DIR=$(B0_DIR)/eco_b0/reports SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) \
	    REVISION=B0 THREADS=$(LAYOUT_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) TOOL_HOOKS=tools/hooks \
	    laypnr -threads $(LAYOUT_THREADS) -no_init -exit -log $(B0_DIR)/eco_b0/eco_b0.log \
	    -metrics $(B0_DIR)/eco_b0/eco_b0.metrics.json $(FLOW_DIR)/eco_b0.tcl
	for suffix in odb def v gds; do test -s $(B0_FINAL).$$suffix; done
endef

# scan shift of netlist $(1) along the chains of report $(2), with the kit's cell models in $(3) and the
# macro models $(4), in folder $(5)
# The kit has RVT models only, so the LVT and SLVT copies are made in the run folder.
SIM_TIMEOUT_S := 900

define run_scan_shift
	rm -rf $(5)
	mkdir -p $(5)
	test -s $(1) || { echo "FAIL $(1) is missing"; exit 1; }
	python3 scripts/kit_cell_models.py $(3) $(5)/cells
	python3 scripts/scan_chain_params.py $(2) -o $(5)/scan_chains.svh
	start=$$(date +%s)
	status=0
	timeout $(SIM_TIMEOUT_S) poppy sim -nospecify --threads $(TOOL_THREADS) --seed 1 --top scan_shift_tb \
	    +incdir+$(5) -f $(5)/cells/cells.f $(4) $(1) tb/scan_shift_tb.sv > $(5)/scan_shift.log 2>&1 || status=$$?
	echo "scan_shift $$(( $$(date +%s) - start )) s, exit $$status" | tee $(5)/wall_time.txt
	cat $(5)/scan_shift.log
	test $$status -eq 0 && grep -q "^SCAN SHIFT PASS" $(5)/scan_shift.log
endef

# four-state reset of netlist $(1) from X, with the kit's cell models in $(2) and the macro models $(3),
# in folder $(4)
define run_reset_x
	rm -rf $(4)
	mkdir -p $(4)
	test -s $(1) || { echo "FAIL $(1) is missing"; exit 1; }
	python3 scripts/kit_cell_models.py $(2) $(4)/cells
	start=$$(date +%s)
	status=0
	timeout $(SIM_TIMEOUT_S) poppy sim -nospecify --threads $(TOOL_THREADS) --seed 1 --top reset_x_tb \
	    -f $(4)/cells/cells.f $(3) $(1) tb/reset_x_tb.sv > $(4)/reset_x.log 2>&1 || status=$$?
	echo "reset_x $$(( $$(date +%s) - start )) s, exit $$status" | tee $(4)/wall_time.txt
	cat $(4)/reset_x.log
	test $$status -eq 0 && grep -q "^RESET X PASS" $(4)/reset_x.log
endef

# report script $(1) on database $(2), reports into $(3), with the extra environment $(4)
define run_report
	mkdir -p $(3)
	env DESIGN_NAME=$(DESIGN_NAME) DESIGN_DIR=$(DESIGN_DIR) IN=$(2) REPORTS_DIR=$(3) \
	    SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) THREADS=$(LAYOUT_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) $(4) \
	    laypnr -threads $(LAYOUT_THREADS) -no_init -exit -log $(3)/$(basename $(notdir $(1))).log $(1)
endef

# hand-off views of final database $(1) at corner $(2) in mode $(3), for revision $(4), into $(5) with the
# work files in $(6)
define run_views
	mkdir -p $(5) $(6)
	env DESIGN_NAME=$(DESIGN_NAME) IN=$(1) SPEF_BASE=$(1) CORNER=$(2) MODE=$(3) REVISION=$(4) \
	    VIEWS_DIR=$(5) REPORTS_DIR=$(6) SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) \
	    THREADS=$(TOOL_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	    laypnr -threads $(TOOL_THREADS) -no_init -exit -log $(6)/views_$(2)_$(3).log $(FLOW_DIR)/views.tcl
endef

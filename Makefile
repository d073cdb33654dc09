DESIGN_NAME := ldpc_decoder
DESIGN_DIR := build/$(DESIGN_NAME)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
FLOW_DIR ?= flow
SIGNOFF_CONFIG := signoff/$(DESIGN_NAME).toml

SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc
CLOCKS := clk apb_clk
MACROS := fakeram7_64x256 fakeram_256x128 fakeram7_256x256

design_field = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open("design.json"))[sys.argv[1]] or []))' $(1) 2>/dev/null)
RTL_FILES := $(call design_field,files)
RTL_INCLUDES := $(call design_field,inc)

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.ONESHELL:
.DELETE_ON_ERROR:
.PHONY: FORCE synth floorplan place cts route finish eco_b0 signoff signoff_a0 signoff_b0 equivalence early bench model views \
    check_floorplan check_timing ci scan_shift scan_shift_b0 reset_x reset_x_b0 clock_segments floorplan_picture

include tools/tools.mk

STAMP_DIR := $(DESIGN_DIR)/stamps

# content stamps
# A stamp holds the settings and the sha256 of every input, and is rewritten only when that text
# changes, so make redoes a stage for new content and never for a new date.
define update_stamp
	@mkdir -p $(@D)
	{ printf '%s\n' $(1); sha256sum $(2); } > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
SYNTH_DIR := $(DESIGN_DIR)/synth
NETLIST := $(SYNTH_DIR)/$(DESIGN_NAME).v

$(STAMP_DIR)/synth: FORCE
	@test -n "$(RTL_FILES)" || { echo "design.json lists no RTL files"; exit 1; }
	$(call update_stamp,"$(SYNTH_VERSION)" "$(MACROS)" "$(RTL_INCLUDES)",$(RTL_FILES) tools/synth.tcl $(SDC_FUNC) /opt/signoff/sdc.tcl)

$(NETLIST): $(STAMP_DIR)/synth
	$(synthesize)

synth: $(NETLIST)

# layout
STAGES := floorplan place cts route finish
STEPS_floorplan := floorplan scan_swap pdn
STEPS_place := place
STEPS_cts := cts
STEPS_route := route
# A0's first full pass goes through detailed routing with its global-route misses reported, not
# stopped at, so that every miss shows at sign-off; signoff/pending lists them.
export ROUTE_GATE := report
STEPS_finish := finish
LAYOUT_STEPS := $(foreach stage,$(STAGES),$(STEPS_$(stage)))

step_base = $(DESIGN_DIR)/$(1)/$(DESIGN_NAME)
step_input = $(if $(2),$(call step_base,$(2)).odb,$(NETLIST))
FLOW_SHARED = $(filter-out $(LAYOUT_STEPS:%=$(FLOW_DIR)/%.tcl) $(FLOW_DIR)/eco_b0.tcl $(FLOW_DIR)/eco_procs.tcl $(FLOW_DIR)/check_% $(FLOW_DIR)/clock_segments.tcl $(FLOW_DIR)/views.tcl,$(wildcard $(FLOW_DIR)/*))
# the repair rounds on routed wires, in the route step and the B0 ECO
STEP_PROCS_route := $(FLOW_DIR)/eco_procs.tcl

# step $(1) after step $(2)
define layout_step
$(STAMP_DIR)/$(1): $(call step_input,$(1),$(2)) FORCE
	$$(call update_stamp,"$$(LAYOUT_VERSION)" "$(FLOW_DIR)" "$(PLATFORM_DIR)" "$(LAYOUT_THREADS)",$(call step_input,$(1),$(2)) $(FLOW_DIR)/$(1).tcl $$(FLOW_SHARED) $$(STEP_PROCS_$(1)) $$(wildcard tools/hooks/$(1).tcl) $(SDC_FUNC) $(SDC_SHIFT))

$(call step_base,$(1)).odb: $(STAMP_DIR)/$(1)
	$$(call run_layout,$(1),$(2))

$(call step_base,$(1)).def $(call step_base,$(1)).v: $(call step_base,$(1)).odb
	test -s $$@
endef
previous :=
$(foreach step,$(LAYOUT_STEPS),$(eval $(call layout_step,$(step),$(previous)))$(eval previous := $(step)))

$(foreach stage,$(STAGES),$(eval $(stage): $(call step_base,$(lastword $(STEPS_$(stage)))).odb))

# The flow runs as far as the scripts reach: a stage counts once each of its steps has a script.
stage_ready = $(if $(filter-out $(wildcard $(FLOW_DIR)/*.tcl),$(STEPS_$(1):%=$(FLOW_DIR)/%.tcl)),,$(1))
LAST_STAGE = $(lastword $(foreach stage,$(STAGES),$(call stage_ready,$(stage))))
LAST_STEP = $(lastword $(STEPS_$(LAST_STAGE)))
PLACED = $(call step_base,$(lastword $(STEPS_place)))
EQ_NETLIST = $(if $(filter floorplan,$(LAST_STAGE)),$(NETLIST),$(call step_base,$(LAST_STEP)).v)

# B0 ECO on A0's routed database
B0_DIR := build/$(DESIGN_NAME)_b0
B0_FINAL := $(B0_DIR)/final/$(DESIGN_NAME)
A0_FINAL := $(DESIGN_DIR)/final/$(DESIGN_NAME)

$(STAMP_DIR)/eco_b0: $(call step_base,finish).odb FORCE
	$(call update_stamp,"$(LAYOUT_VERSION)" "$(LAYOUT_THREADS)",$(A0_FINAL).odb $(A0_FINAL)_slow.spef $(A0_FINAL)_fast.spef $(FLOW_DIR)/eco_b0.tcl $(FLOW_DIR)/eco_procs.tcl $(FLOW_SHARED) $(wildcard tools/hooks/eco_b0.tcl) $(SDC_FUNC) $(SDC_SHIFT))

$(B0_FINAL).odb: $(STAMP_DIR)/eco_b0
	$(run_eco_b0)

eco_b0: $(B0_FINAL).odb

# hand-off views of each revision
# The timing models and the constraints come from one session a corner, each with that corner's libraries
# alone: with several corners loaded the fast model takes the slow clock-to-output.
VIEW_SESSIONS := slow_func fast_func slow_shift
VIEWS_a0 := $(DESIGN_DIR)/views
VIEWS_b0 := $(B0_DIR)/views
FINAL_a0 := $(A0_FINAL)
FINAL_b0 := $(B0_FINAL)
REVISION_a0 := A0
REVISION_b0 := B0
VIEW_DB_a0 := $(call step_base,finish).odb
VIEW_DB_b0 := $(B0_FINAL).odb

define views_rules
$(STAMP_DIR)/views_$(1): $$(VIEW_DB_$(1)) FORCE
	$$(call update_stamp,"$$(LAYOUT_VERSION)" "$(VIEW_SESSIONS)",$$(FINAL_$(1)).odb $$(FINAL_$(1)).def $$(FINAL_$(1)).v $$(FINAL_$(1)).gds $$(FINAL_$(1))_slow.spef $$(FINAL_$(1))_fast.spef $(FLOW_DIR)/views.tcl $(FLOW_DIR)/read_libraries.tcl scripts/check_views.py $(SDC_FUNC) $(SDC_SHIFT))

$$(VIEWS_$(1))/views_check.txt: $(STAMP_DIR)/views_$(1)
	rm -rf $$(VIEWS_$(1)) $$(VIEWS_$(1))_work
	$$(foreach session,$(VIEW_SESSIONS),$$(call run_views,$$(FINAL_$(1)),$$(word 1,$$(subst _, ,$$(session))),$$(word 2,$$(subst _, ,$$(session))),$$(REVISION_$(1)),$$(VIEWS_$(1)),$$(VIEWS_$(1))_work)
	)
	for mode in func shift; do cp $$(VIEWS_$(1))_work/$(DESIGN_NAME)_$$$${mode}_slow.sdc $$(VIEWS_$(1))/$(DESIGN_NAME)_$$$$mode.sdc; done
	for suffix in .gds .v _slow.spef _fast.spef; do cp $$(FINAL_$(1))$$$$suffix $$(VIEWS_$(1))/; done
	python3 scripts/check_views.py --def $$(FINAL_$(1)).def --lef $$(VIEWS_$(1))/$(DESIGN_NAME).lef \
	    --liberty slow=$$(VIEWS_$(1))/$(DESIGN_NAME)_slow.lib fast=$$(VIEWS_$(1))/$(DESIGN_NAME)_fast.lib \
	    --ports slow=$$(VIEWS_$(1))_work/ports_slow.tsv fast=$$(VIEWS_$(1))_work/ports_fast.tsv \
	    -o $$@.new
	mv $$@.new $$@
endef
$(foreach revision,a0 b0,$(eval $(call views_rules,$(revision))))

views: $(VIEWS_a0)/views_check.txt $(VIEWS_b0)/views_check.txt

# sign-off of both revisions, one whole run at a time, with the own checks of the targets that the
# sign-off command does not measure
SIGNOFF_B0 := signoff/$(DESIGN_NAME)_b0.toml
# Four jobs at a time: at eight, the rtl check's proof (25.5 GB) was killed for memory beside the gate-level
# bench builds, on run r23.
SIGNOFF_CORES ?= 4
SIGNOFF_ARGS ?=
SIGNOFF_VERSION = $(shell signoff --version)
KIT_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

signoff: $(call step_base,finish).odb $(B0_FINAL).odb
	status=0
	$(MAKE) --no-print-directory signoff_a0 || status=1
	python3 scripts/check_clock.py $(DESIGN_DIR)/finish/reports/clock_arrivals.tsv || status=1
	$(MAKE) --no-print-directory clock_segments || status=1
	python3 scripts/check_cells.py $(A0_FINAL).v $(KIT_LEFS) || status=1
	$(MAKE) --no-print-directory scan_shift || status=1
	$(MAKE) --no-print-directory reset_x || status=1
	$(MAKE) --no-print-directory signoff_b0 || status=1
	python3 scripts/check_clock.py $(B0_DIR)/eco_b0/reports/clock_arrivals.tsv || status=1
	python3 scripts/check_cells.py $(B0_FINAL).v $(KIT_LEFS) || status=1
	$(MAKE) --no-print-directory scan_shift_b0 || status=1
	$(MAKE) --no-print-directory reset_x_b0 || status=1
	$(MAKE) --no-print-directory views || status=1
	exit $$status

# one revision's whole run, into its own build folder
# The stamp holds the sha256 of every input: the configuration and all that it includes or names, design.json
# and all that it names, the lock's verdict and the signoff version. A run whose verdict is SIGNOFF PASS
# copies it to signoff.pass, and while the two agree the revision is not run again. Each run adds its wall
# time and the peak resident size of its largest process to signoff_runs.tsv.
SIGNOFF_CONFIG_a0 := $(SIGNOFF_CONFIG)
SIGNOFF_CONFIG_b0 := $(SIGNOFF_B0)
SIGNOFF_DIR_a0 := $(DESIGN_DIR)
SIGNOFF_DIR_b0 := $(B0_DIR)

signoff_a0 signoff_b0: signoff_%: FORCE
	@folder=$(SIGNOFF_DIR_$*)
	stamp=$$folder/stamps/signoff
	mkdir -p $$folder/stamps
	python3 scripts/signoff_inputs.py $(SIGNOFF_CONFIG_$*) > $$stamp.files
	{ printf '%s\n' "$(SIGNOFF_VERSION)" "$(SIGNOFF_ARGS)"; signoff lock || true; xargs -a $$stamp.files -d '\n' sha256sum; } > $$stamp
	rm $$stamp.files
	if cmp -s $$stamp $$stamp.pass; then
	    echo "$@: the last whole run passed on these inputs ($$stamp.pass), so it is not run again"
	    exit 0
	fi
	rm -f $$stamp.pass
	command="signoff run $(SIGNOFF_CONFIG_$*) -j $(SIGNOFF_CORES) --out $$folder/signoff $(SIGNOFF_ARGS)"
	echo "$$command"
	rm -f $$folder/signoff/report.json
	start=$$(date -u +%FT%TZ)
	begin=$$(date +%s)
	status=0
	/usr/bin/time -v -o $$folder/signoff.time $$command || status=$$?
	wall=$$(( $$(date +%s) - begin ))
	peak=$$(awk '/Maximum resident set size/ { printf "%.1f", $$NF / 1048576 }' $$folder/signoff.time)
	verdict=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' $$folder/signoff/report.json 2> /dev/null || echo none)
	test -s $$folder/signoff_runs.tsv || printf 'start\twall_s\tpeak_gb\texit\tverdict\tcommand\n' > $$folder/signoff_runs.tsv
	printf '%s\t%s\t%s\t%s\t%s\t%s\n' $$start $$wall "$$peak" $$status $$verdict "$$command" >> $$folder/signoff_runs.tsv
	echo "$@: $$verdict, exit $$status, $$wall s, largest process $$peak GB"
	if [ $$status -eq 0 ] && [ "$$verdict" = PASS ]; then
	    cp $$stamp $$stamp.pass
	fi
	exit $$status

# clock insertion by segment, on the tree's estimates (SEGMENT_STEP=cts) or the final extraction
SEGMENT_STEP ?= finish
SEGMENT_REPORTS = $(DESIGN_DIR)/$(SEGMENT_STEP)/reports
clock_segments: $(call step_base,$(SEGMENT_STEP)).odb
	$(call run_report,$(FLOW_DIR)/clock_segments.tcl,$(call step_base,$(SEGMENT_STEP)),$(SEGMENT_REPORTS),$(if $(filter finish,$(SEGMENT_STEP)),SPEF_BASE=$(A0_FINAL)))
	python3 scripts/clock_segments.py $(SEGMENT_REPORTS)/clock_segments.tsv $(SEGMENT_REPORTS)/clock_slews.tsv

# floorplan picture and its legend for the README, from A0's final DEF
floorplan_picture: $(call step_base,finish).def
	python3 scripts/floorplan_picture.py --def $(A0_FINAL).def \
	    --lef $(KIT_LEFS) $(MACROS:%=$(PLATFORM_DIR)/lef/%.lef) \
	    -o doc/floorplan.png --legend doc/floorplan_legend.rst

# checks
# Negative slack or unconstrained endpoints after the last step, and router violations, fail unless
# signoff/pending lists the key flow_STEP_setup, flow_STEP_hold, flow_STEP_unconstrained or
# flow_route_violations.
check_timing: $(call step_base,$(LAST_STEP)).odb
	@report=$(DESIGN_DIR)/$(LAST_STEP)/reports/timing.txt
	test -s $$report || { echo "$$report is missing"; exit 1; }
	status=0
	for item in setup_slack_ps hold_slack_ps unconstrained_endpoints bare_ports test_mode_free_slew_pins; do
	    value=$$(awk -v item=$$item '$$1 == item { value = $$2 } END { print value }' $$report)
	    key=flow_$(LAST_STEP)_$${item%%_*}
	    if [ -z "$$value" ]; then echo "$$report gives no $$item"; status=1; continue; fi
	    if awk -v value=$$value -v item=$$item 'BEGIN { exit !(item ~ /slack/ ? value < 0 : value > 0) }'; then
	        if grep -qs "^$$key[[:space:]]" signoff/pending; then
	            echo "$$key $$value (listed in signoff/pending)"
	        else
	            echo "$$key $$value, not listed in signoff/pending"; status=1
	        fi
	    else
	        echo "$$key $$value"
	    fi
	done
	route=$(DESIGN_DIR)/route/reports/timing.txt
	if [ -s $$route ]; then
	    value=$$(awk '$$1 == "router_violations" { value = $$2 } END { print value }' $$route)
	    if [ -z "$$value" ]; then echo "$$route gives no router_violations"; status=1
	    elif [ "$$value" -gt 0 ] && ! grep -qs "^flow_route_violations[[:space:]]" signoff/pending; then
	        echo "flow_route_violations $$value, not listed in signoff/pending"; status=1
	    else
	        echo "flow_route_violations $$value"
	    fi
	fi
	exit $$status

check_floorplan: $(PLACED).odb
	$(run_floorplan_check)

equivalence: $(EQ_NETLIST)
	$(run_equivalence)

early: $(PLACED).def
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED).def

bench:
	$(run_bench)

# scan shift through every chain and four-state reset of the final netlists
# B0 is an ECO on A0's database and keeps its chains, so both take the stitch report of placement.
SCAN_REPORT := $(DESIGN_DIR)/place/reports/scan_chains.tsv
SIM_CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
SIM_MACRO_MODELS := $(MACROS:%=sim/%.v)

scan_shift:
	$(call run_scan_shift,$(A0_FINAL).v,$(SCAN_REPORT),$(SIM_CELL_MODELS),$(SIM_MACRO_MODELS),$(DESIGN_DIR)/scan_shift)

scan_shift_b0:
	$(call run_scan_shift,$(B0_FINAL).v,$(SCAN_REPORT),$(SIM_CELL_MODELS),$(SIM_MACRO_MODELS),$(B0_DIR)/scan_shift)

reset_x:
	$(call run_reset_x,$(A0_FINAL).v,$(SIM_CELL_MODELS),$(SIM_MACRO_MODELS),$(DESIGN_DIR)/reset_x)

reset_x_b0:
	$(call run_reset_x,$(B0_FINAL).v,$(SIM_CELL_MODELS),$(SIM_MACRO_MODELS),$(B0_DIR)/reset_x)

model:
	model/murphi/run.sh

# continuous integration
# Every check runs even when an earlier one failed, but nothing after a failed flow stage. The
# equivalence check and the early sign-off run side by side, because each takes minutes.
ci:
	status=0
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants || status=1
	$(MAKE) --no-print-directory $(LAST_STAGE) || exit 1
	for check in $(if $(filter floorplan,$(LAST_STAGE)),,check_timing) check_floorplan \
	    $(if $(filter finish,$(LAST_STAGE)),scan_shift reset_x); do
	    $(MAKE) --no-print-directory $$check || { echo "ci: $$check failed"; status=1; }
	done
	$(MAKE) --no-print-directory -j 2 -k --output-sync=target equivalence early || { echo "ci: equivalence or early failed"; status=1; }
	exit $$status

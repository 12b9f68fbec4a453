THREADS ?= 4
DESIGN_JSON ?= design.json
TOP := medora_trf
BUILD := build/$(TOP)
SYNTH_NETLIST := $(BUILD)/synth/$(TOP).v
SIGNOFF ?= signoff
SIGNOFF_CONFIG ?= signoff/$(TOP).toml
PYTHON_EXE ?= python3

include flow/settings.mk
include tools/tools.mk

# A speed grade's build sets its clock period and a folder of its own settings by stage, and
# both go into every stage's inputs. Release 1.0's build takes neither from the environment.
CLK_PERIOD_PS :=
GRADE_SETTINGS :=
ifeq ($(CLK_PERIOD_PS),)
unexport CLK_PERIOD_PS
else
export CLK_PERIOD_PS
endif
ifeq ($(GRADE_SETTINGS),)
unexport GRADE_SETTINGS
else
export GRADE_SETTINGS
endif
GRADE_INPUTS = $(if $(CLK_PERIOD_PS),echo "clock period $(CLK_PERIOD_PS) ps";)

# a stage's settings files, the grade's own among them: $(call settings,NAME...)
settings = $(foreach name,$(1),flow/settings/$(name).tcl $(foreach folder,$(GRADE_SETTINGS),$(wildcard $(folder)/$(name).tcl)))

# the floorplan DEF of a released layout whose pins a build keeps
PIN_SOURCE ?=
.DEFAULT_GOAL := synth

include flow/power.mk
include flow/views.mk
include tb/probes.mk
include tb/registers.mk
include tb/recip.mk
include doc/integration.mk
include eco/check_hold.mk
include eco/eco.mk
include speed/speed.mk
include spare/spare.mk
include eco/eco2.mk
include lowpower/measure.mk
include lowpower/lp.mk

SHELL := bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
export THREADS

RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
SS_LIBS = $(shell echo 'source flow/kit.tcl; puts [kit_libs SS]' | tclsh)
STAMP := flow/stamp.sh
KIT = flow/kit.tcl tools/router_options.tcl $(call settings,common)
OPEN_STAGE := flow/open_stage.tcl $(KIT) $(FLOW_SDC)

# a stage runs its script from the repository root, logs to its folder and reports its time
define run_stage
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	STAGE_DIR=$(@D) $(2) $(PNR) flow/$(1).tcl > $(@D)/$(1).log 2>&1 || { tail -n 40 $(@D)/$(1).log; exit 1; }; \
	echo "$(1): $$(( $$(date +%s) - start )) s"
endef

.PHONY: synth floorplan pdn scan_swap spare place_global scan_stitch place_detail cts route_global route_detail eco gds \
	clock-check ci-flow flow-checks \
	check-floorplan check-floorplan-fails check-spare-fails spare-scan-fails scan-shift scan-shift-fails reset-sim \
	reset-sim-fails ir-estimate early equivalence outline versions clean ci ci-signoff ci-mutants FORCE \
	signoff eco-signoff eco-signoff-inputs release signoff-ir-map own-floorplan own-clock own-scan_shift own-reset

synth: $(SYNTH_NETLIST)
floorplan: $(BUILD)/floorplan/floorplan.odb
pdn: $(BUILD)/pdn/pdn.odb
scan_swap: $(BUILD)/scan_swap/scan_swap.odb
place_global: $(BUILD)/place_global/place_global.odb
scan_stitch: $(BUILD)/scan_stitch/scan_stitch.odb
place_detail: $(BUILD)/place_detail/place_detail.odb
cts: $(BUILD)/cts/cts.odb
spare: $(BUILD)/spare/spare.odb
route_global: $(BUILD)/route_global/route_global.odb
route_detail: $(BUILD)/route_detail/route_detail.odb
eco: $(BUILD)/eco/eco.odb
gds: $(BUILD)/final/$(TOP).gds

# each stage is redone when the hash of its inputs changes, whatever their dates
$(BUILD)/synth/inputs.sha: FORCE
	@test -f $(DESIGN_JSON) || { echo "$(DESIGN_JSON) not found"; exit 1; }
	@{ $(GRADE_INPUTS) echo "top $(TOP) lanes $(LANES)"; sha256sum $(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl $(KIT) $(SYNTH_SDC); } | $(STAMP) $@

$(SYNTH_NETLIST): $(BUILD)/synth/inputs.sha
	@rm -rf $(@D)/stages $(@D)/hints
	@start=$$(date +%s); \
	SYNTH_DIR=$(@D) TOP=$(TOP) LANES=$(LANES) SYNTH_SDC=$(SYNTH_SDC) RTL_FILES="$(RTL_FILES)" \
	  $(SYNTH) > $(@D)/synth.log 2>&1 || { tail -n 40 $(@D)/synth.log; exit 1; }; \
	echo "synth: $$(( $$(date +%s) - start )) s"

$(BUILD)/floorplan/inputs.sha: $(SYNTH_NETLIST) FORCE
	@{ $(GRADE_INPUTS) sha256sum $< flow/floorplan.tcl $(KIT) $(PIN_SOURCE) $(call settings,floorplan scan); } | $(STAMP) $@

$(BUILD)/floorplan/floorplan.odb: $(BUILD)/floorplan/inputs.sha
	$(call run_stage,floorplan,NETLIST=$(SYNTH_NETLIST) PIN_SOURCE=$(PIN_SOURCE))

$(BUILD)/pdn/inputs.sha: $(BUILD)/floorplan/floorplan.odb FORCE
	@{ $(GRADE_INPUTS) sha256sum $< flow/pdn.tcl $(KIT) $(call settings,floorplan pdn); } | $(STAMP) $@

$(BUILD)/pdn/pdn.odb: $(BUILD)/pdn/inputs.sha
	$(call run_stage,pdn,INPUT_DB=$(BUILD)/floorplan/floorplan.odb)

$(BUILD)/scan_swap/inputs.sha: $(BUILD)/pdn/pdn.odb FORCE
	@{ $(GRADE_INPUTS) sha256sum $< flow/scan_swap.tcl $(KIT); } | $(STAMP) $@

$(BUILD)/scan_swap/scan_swap.odb: $(BUILD)/scan_swap/inputs.sha
	$(call run_stage,scan_swap,INPUT_DB=$(BUILD)/pdn/pdn.odb)

# a production base places its spare-cell groups, fixed, ahead of global placement
SPARES ?=
PLACE_INPUT := $(if $(SPARES),spare,scan_swap)

$(BUILD)/spare/inputs.sha: $(BUILD)/scan_swap/scan_swap.odb FORCE
	@{ $(GRADE_INPUTS) sha256sum $< flow/spare.tcl $(KIT) $(call settings,floorplan spare); } | $(STAMP) $@

$(BUILD)/spare/spare.odb: $(BUILD)/spare/inputs.sha
	$(call run_stage,spare,INPUT_DB=$(BUILD)/scan_swap/scan_swap.odb)

$(BUILD)/place_global/inputs.sha: $(BUILD)/$(PLACE_INPUT)/$(PLACE_INPUT).odb FORCE
	@{ $(GRADE_INPUTS) sha256sum $< flow/place_global.tcl $(OPEN_STAGE) $(call settings,place); } | $(STAMP) $@

$(BUILD)/place_global/place_global.odb: $(BUILD)/place_global/inputs.sha
	$(call run_stage,place_global,INPUT_DB=$(BUILD)/$(PLACE_INPUT)/$(PLACE_INPUT).odb FLOW_SDC=$(FLOW_SDC))

$(BUILD)/scan_stitch/inputs.sha: $(BUILD)/place_global/place_global.odb FORCE
	@{ $(GRADE_INPUTS) sha256sum $< flow/scan_stitch.tcl $(OPEN_STAGE) $(call settings,scan); } | $(STAMP) $@

$(BUILD)/scan_stitch/scan_stitch.odb: $(BUILD)/scan_stitch/inputs.sha
	$(call run_stage,scan_stitch,INPUT_DB=$(BUILD)/place_global/place_global.odb FLOW_SDC=$(FLOW_SDC))

$(BUILD)/place_detail/inputs.sha: $(BUILD)/scan_stitch/scan_stitch.odb FORCE
	@{ $(GRADE_INPUTS) sha256sum $< flow/place_detail.tcl $(OPEN_STAGE) $(call settings,repair); } | $(STAMP) $@

$(BUILD)/place_detail/place_detail.odb: $(BUILD)/place_detail/inputs.sha
	$(call run_stage,place_detail,INPUT_DB=$(BUILD)/scan_stitch/scan_stitch.odb FLOW_SDC=$(FLOW_SDC))

$(BUILD)/cts/inputs.sha: $(BUILD)/place_detail/place_detail.odb FORCE
	@{ $(GRADE_INPUTS) sha256sum $< flow/cts.tcl $(OPEN_STAGE) $(call settings,repair cts); } | $(STAMP) $@

$(BUILD)/cts/cts.odb: $(BUILD)/cts/inputs.sha
	$(call run_stage,cts,INPUT_DB=$(BUILD)/place_detail/place_detail.odb FLOW_SDC=$(FLOW_SDC))

$(BUILD)/route_global/inputs.sha: $(BUILD)/cts/cts.odb FORCE
	@{ $(GRADE_INPUTS) sha256sum $< flow/route_global.tcl flow/recover.tcl $(OPEN_STAGE) $(call settings,repair route); } | $(STAMP) $@

$(BUILD)/route_global/route_global.odb: $(BUILD)/route_global/inputs.sha
	$(call run_stage,route_global,INPUT_DB=$(BUILD)/cts/cts.odb FLOW_SDC=$(FLOW_SDC))

$(BUILD)/route_detail/inputs.sha: $(BUILD)/route_global/route_global.odb FORCE
	@{ $(GRADE_INPUTS) sha256sum $< flow/route_detail.tcl $(OPEN_STAGE) $(call settings,route); } | $(STAMP) $@

$(BUILD)/route_detail/route_detail.odb: $(BUILD)/route_detail/inputs.sha
	$(call run_stage,route_detail,INPUT_DB=$(BUILD)/route_global/route_global.odb FLOW_SDC=$(FLOW_SDC))

$(BUILD)/eco/inputs.sha: $(BUILD)/route_detail/route_detail.odb FORCE
	@{ $(GRADE_INPUTS) sha256sum $< flow/eco.tcl $(OPEN_STAGE) $(call settings,repair route eco); } | $(STAMP) $@

$(BUILD)/eco/eco.odb: $(BUILD)/eco/inputs.sha
	$(call run_stage,eco,INPUT_DB=$(BUILD)/route_detail/route_detail.odb FLOW_SDC=$(FLOW_SDC))

# the final DEF and its GDS, where the sign-off configuration looks for them
$(BUILD)/final/$(TOP).gds: $(BUILD)/eco/eco.odb flow/gds.py
	@mkdir -p $(@D)
	cp $(BUILD)/eco/eco.def $(BUILD)/final/$(TOP).def
	$(PYTHON_EXE) flow/gds.py $(BUILD)/final/$(TOP).def $@ > $(BUILD)/final/gds.log 2>&1 || { tail -n 20 $(BUILD)/final/gds.log; exit 1; }

# skew, insertion delay, clock pin slew and port registers of a stage with a tree
CLOCK_STAGE ?= cts
CLOCK_PARASITICS ?= placement
clock-check: $(BUILD)/$(CLOCK_STAGE)/$(CLOCK_STAGE).odb
	@mkdir -p $(BUILD)/checks
	@status=0; for corner in ss tt; do \
	  CHECK_CORNER=$$corner CHECK_PARASITICS=$(CLOCK_PARASITICS) INPUT_DB=$< FLOW_SDC=$(FLOW_SDC) \
	    $(PNR) flow/checks/clock_check.tcl > $(BUILD)/checks/clock_$$corner.log 2>&1 || status=1; \
	  sed -n '/^clock check/,$$p' $(BUILD)/checks/clock_$$corner.log; \
	done; exit $$status

# checks on a placed stage: constraints in every mode, macros, supplies, floorplan and scan
CHECK_DB = $(BUILD)/$(CHECK_STAGE)/$(CHECK_STAGE).odb
CHECK_DEF = $(BUILD)/$(CHECK_STAGE)/$(CHECK_STAGE).def

ci-flow: flow-checks check-floorplan

# shift mode is left out of the endpoint check: OpenSTA passes no clock through an ICG whose
# SE is held at 1, so the gated registers read as unconstrained there
flow-checks: $(CHECK_DB)
	@mkdir -p $(BUILD)/checks
	@for mode in func:1 shift:0 flow:1; do \
	  INPUT_DB=$(CHECK_DB) CHECK_SDC=constraints/$${mode%:*}.sdc CHECK_ENDPOINTS=$${mode#*:} \
	    $(PNR) flow/checks/flow_checks.tcl > $(BUILD)/checks/$${mode%:*}.log 2>&1 \
	    || { grep -E '^FAIL|flow checks' $(BUILD)/checks/$${mode%:*}.log; exit 1; }; \
	  echo "flow checks, $${mode%:*}.sdc: passed"; \
	done

check-floorplan: $(CHECK_DB)
	python3 flow/checks/floorplan_check.py $(CHECK_DEF) $(if $(SPARES),--spares)

# a base with spares: the check must fail on a copy with one spare gate resized and one group
# taken away (renamed), which leaves a hole beside the map banks
SPARE_DAMAGE := -e 's/- spare_07_nand2_1 NAND2x1_/- spare_07_nand2_1 NAND2xp5_/' -e 's/- spare_40_/- moved_40_/'
check-spare-fails: $(CHECK_DB)
	@mkdir -p $(BUILD)/checks
	@sed $(SPARE_DAMAGE) $(CHECK_DEF) > $(BUILD)/checks/damaged_spares.def
	@if python3 flow/checks/floorplan_check.py $(BUILD)/checks/damaged_spares.def --spares > $(BUILD)/checks/damaged_spares.log; then \
	  echo "floorplan check passed damaged spare groups"; exit 1; fi
	@grep '^FAIL  spare' $(BUILD)/checks/damaged_spares.log
	@grep -q '^FAIL  spare groups .*group 07 holds NAND2x1_ASAP7_75t_L 1 of 2, NAND2xp5_ASAP7_75t_L 1 of 0' $(BUILD)/checks/damaged_spares.log
	@grep -q '^FAIL  spare reach' $(BUILD)/checks/damaged_spares.log
	@echo "floorplan check: fails on a resized spare gate and a missing group, as it must"

# the floorplan check must fail on a copy of the placed DEF with one map bank turned
check-floorplan-fails: $(CHECK_DB)
	@mkdir -p $(BUILD)/checks
	@sed '0,/fakeram7_256x32 + FIXED \(.*\) FN ;/s//fakeram7_256x32 + FIXED \1 N ;/' $(CHECK_DEF) > $(BUILD)/checks/turned_bank.def
	@if python3 flow/checks/floorplan_check.py $(BUILD)/checks/turned_bank.def > $(BUILD)/checks/turned_bank.log; then \
	  echo "floorplan check passed a turned map bank"; exit 1; fi
	@grep -q '^FAIL  map banks .* is N, not FN' $(BUILD)/checks/turned_bank.log
	@echo "floorplan check: fails on a turned map bank, as it must"

# shift and reset simulation, on the RTL and on a stage's netlist with the kit's cell models
SIM_STAGE ?= scan_stitch
SIM_DIR = $(BUILD)/simulation
SIM_DB = $(BUILD)/$(SIM_STAGE)/$(SIM_STAGE).odb
SIM_NETLIST = $(BUILD)/$(SIM_STAGE)/$(SIM_STAGE).v
SCAN_REPORT = $(BUILD)/scan_stitch/scan_chains.txt
KIT_VERILOG = $(FLOW_HOME)/platforms/asap7/verilog
MACRO_MODELS = $(KIT_VERILOG)/fakeram7_256x32.v $(KIT_VERILOG)/fakeram_256x64.v tb/macros/fakeram7_64x256.v
RTL_CELLS := ICGx1_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_L INVx1_ASAP7_75t_L AO22x1_ASAP7_75t_L
CELL_MODELS = python3 flow/checks/cell_models.py --kit $(KIT_VERILOG)/stdcell
CROSSED_CHAINS := 3:100 9:400
BROKEN_RESET := ready_register

# a stage that writes no netlist gets one from its database
$(SIM_NETLIST): $(SIM_DB)
	@mkdir -p $(SIM_DIR)
	INPUT_DB=$< NETLIST=$@ $(PNR) flow/checks/write_netlist.tcl > $(SIM_DIR)/write_netlist.log 2>&1 \
	  || { tail -n 20 $(SIM_DIR)/write_netlist.log; exit 1; }

# file list for a shift run of a netlist: $(call scan_files,NETLIST,PREFIX)
define scan_files
	@$(CELL_MODELS) --netlist $(1) -o $(2)_cells.v > /dev/null
	@python3 flow/checks/scan_chains.py $(1) $(SCAN_REPORT) -o $(2)_plan.sv
	@printf '%s\n' $(2)_cells.v $(MACRO_MODELS) $(1) $(2)_plan.sv flow/checks/scan_shift_tb.sv > $(2).f
endef

# runs a file list at a bench's top and prints its report, leaving the exit code in status:
# $(call simulate,LIST,TOP,LOG)
define simulate
start=$$(date +%s); status=0; \
	$(call SIM_RUN,$(1),$(2)) > $(3) 2>&1 || status=$$?; \
	grep -v ' in fakeram' $(3) | tail -n 30; \
	echo "$(notdir $(basename $(3))): $$(( $$(date +%s) - start )) s"
endef

scan-shift: $(SIM_NETLIST)
	@mkdir -p $(SIM_DIR)
	$(call scan_files,$(SIM_NETLIST),$(SIM_DIR)/scan_shift)
	@$(call simulate,$(SIM_DIR)/scan_shift.f,scan_shift_tb,$(SIM_DIR)/scan_shift.log); \
	exit $$status

# the shift check must fail on a copy of the netlist with the scan inputs of two flops of
# chains 3 and 9 swapped
scan-shift-fails: $(SIM_NETLIST)
	@mkdir -p $(SIM_DIR)
	@python3 flow/checks/swap_scan_inputs.py $(SIM_NETLIST) $(SCAN_REPORT) $(CROSSED_CHAINS) \
	  -o $(SIM_DIR)/crossed_chains.v
	$(call scan_files,$(SIM_DIR)/crossed_chains.v,$(SIM_DIR)/crossed_chains)
	@if $(call SIM_RUN,$(SIM_DIR)/crossed_chains.f,scan_shift_tb) > $(SIM_DIR)/crossed_chains.log 2>&1; then \
	  echo "scan shift passed two crossed chains"; exit 1; fi
	@grep -v ' in fakeram' $(SIM_DIR)/crossed_chains.log | grep -E '^ *(chain|[0-9]+ ) ' | grep -E 'chain|FAIL'
	@grep -q '^scan shift: 14 passed, 2 failed' $(SIM_DIR)/crossed_chains.log
	@test $$(grep -cE '^ *(3|9) .*FAIL$$' $(SIM_DIR)/crossed_chains.log) -eq 2
	@echo "scan shift: fails on chains 3 and 9 crossed, as it must"

# a base with spares: shift must fail on a copy of the netlist with one spare flop's scan enable
# tied low, since that flop then loads its tied data input and breaks its chain
TIED_SPARE := spare_07_sdfh_0
spare-scan-fails: $(SIM_NETLIST)
	@mkdir -p $(SIM_DIR)
	@python3 flow/checks/tie_scan_enable.py $(SIM_NETLIST) $(TIED_SPARE) -o $(SIM_DIR)/tied_spare.v
	$(call scan_files,$(SIM_DIR)/tied_spare.v,$(SIM_DIR)/tied_spare)
	@if $(call SIM_RUN,$(SIM_DIR)/tied_spare.f,scan_shift_tb) > $(SIM_DIR)/tied_spare.log 2>&1; then \
	  echo "scan shift passed a spare flop with its scan enable tied low"; exit 1; fi
	@grep -v ' in fakeram' $(SIM_DIR)/tied_spare.log | grep -E '^scan shift|FAIL$$'
	@grep -q '^scan shift: 15 passed, 1 failed' $(SIM_DIR)/tied_spare.log
	@echo "scan shift: fails on a spare flop with its scan enable tied low, as it must"

reset-sim: $(SIM_NETLIST)
	@mkdir -p $(SIM_DIR)
	@$(CELL_MODELS) $(addprefix --cell ,$(RTL_CELLS)) -o $(SIM_DIR)/reset_rtl_cells.v > /dev/null
	@printf '%s\n' $(SIM_DIR)/reset_rtl_cells.v $(MACRO_MODELS) $(RTL_FILES) flow/checks/reset_tb.sv \
	  > $(SIM_DIR)/reset_rtl.f
	@$(CELL_MODELS) --netlist $(SIM_NETLIST) -o $(SIM_DIR)/reset_netlist_cells.v > /dev/null
	@printf '%s\n' $(SIM_DIR)/reset_netlist_cells.v $(MACRO_MODELS) $(SIM_NETLIST) flow/checks/reset_tb.sv \
	  > $(SIM_DIR)/reset_netlist.f
	@failed=0; echo "reset, RTL:"; \
	$(call simulate,$(SIM_DIR)/reset_rtl.f,reset_tb,$(SIM_DIR)/reset_rtl.log); \
	test $$status -eq 0 || failed=1; \
	echo "reset, $(SIM_STAGE) netlist with scan off:"; \
	$(call simulate,$(SIM_DIR)/reset_netlist.f,reset_tb,$(SIM_DIR)/reset_netlist.log); \
	test $$status -eq 0 || failed=1; \
	exit $$failed

# the reset check must fail on a copy of the RTL in which the input register's ready bit
# keeps its value through a reset
reset-sim-fails:
	@rm -rf $(SIM_DIR)/broken_reset && mkdir -p $(SIM_DIR)/broken_reset
	@cp $(RTL_FILES) $(SIM_DIR)/broken_reset/
	@sed -i "/^ *$(BROKEN_RESET) <= 1'b0;/d" $(SIM_DIR)/broken_reset/packet_unpacker.v
	@! cmp -s rtl/packet_unpacker.v $(SIM_DIR)/broken_reset/packet_unpacker.v
	@$(CELL_MODELS) $(addprefix --cell ,$(RTL_CELLS)) -o $(SIM_DIR)/broken_reset_cells.v > /dev/null
	@printf '%s\n' $(SIM_DIR)/broken_reset_cells.v $(MACRO_MODELS) \
	  $(addprefix $(SIM_DIR)/broken_reset/,$(notdir $(RTL_FILES))) flow/checks/reset_tb.sv \
	  > $(SIM_DIR)/broken_reset.f
	@if $(call SIM_RUN,$(SIM_DIR)/broken_reset.f,reset_tb) > $(SIM_DIR)/broken_reset.log 2>&1; then \
	  echo "reset check passed a ready bit left out of the reset"; exit 1; fi
	@grep -v ' in fakeram' $(SIM_DIR)/broken_reset.log | grep -E '^ *(output|cluster_ready|cycle) '
	@grep -qE '^ *cluster_ready +[1-9][0-9]* .*FAIL$$' $(SIM_DIR)/broken_reset.log
	@echo "reset check: fails on the ready bit left out of the reset, as it must"

# static IR drop of a placed stage at every bump phase: a bench test runs on the stage's
# netlist for the activity, then the grid is solved with the bumps as sources. The test runs
# once to its end for its window (the FIGURE lines TEST_from_ns and TEST_to_ns), and again
# with the window dumped.
IR_STAGE ?= place_detail
IR_DIR ?= build/ir
IR_TEST ?= virus
BENCH_ARGS ?=
IR_DB = $(BUILD)/$(IR_STAGE)/$(IR_STAGE).odb
IR_NETLIST = $(BUILD)/$(IR_STAGE)/$(IR_STAGE).v
BENCH_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_JSON))

$(IR_DIR)/bench/power_window: $(IR_DB) flow/ir/power_window.sv flow/ir/sim_models.v $(BENCH_FILES)
	@mkdir -p $(IR_DIR)
	@$(CELL_MODELS) --netlist $(IR_NETLIST) -o $(IR_DIR)/cells.v > /dev/null
	$(VERILATE) --binary --timing --trace-vcd -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --top-module power_window --Mdir $(IR_DIR)/bench -o power_window \
	  $(IR_DIR)/cells.v flow/ir/sim_models.v tb/macros/fakeram7_64x256.v $(IR_NETLIST) $(BENCH_FILES) \
	  flow/ir/power_window.sv > $(IR_DIR)/bench.log 2>&1 || { grep -m 20 Error $(IR_DIR)/bench.log; exit 1; }

$(IR_DIR)/%.vcd: $(IR_DIR)/bench/power_window
	$< +test=$* $(BENCH_ARGS) > $(IR_DIR)/$*_figures.log 2>&1 || { tail -n 20 $(IR_DIR)/$*_figures.log; exit 1; }
	@! grep -m 10 ERROR $(IR_DIR)/$*_figures.log
	from=$$(awk '$$1 == "FIGURE" && $$2 == "$*_from_ns" { print $$3 }' $(IR_DIR)/$*_figures.log); \
	to=$$(awk '$$1 == "FIGURE" && $$2 == "$*_to_ns" { print $$3 }' $(IR_DIR)/$*_figures.log); \
	test -n "$$from" -a -n "$$to" || { echo "test=$*: no FIGURE $*_from_ns and $*_to_ns"; exit 1; }; \
	$< +test=$* $(BENCH_ARGS) +from_ns=$$from +to_ns=$$to +vcd=$@ > $(IR_DIR)/$*.log 2>&1
	@! grep -m 10 ERROR $(IR_DIR)/$*.log
	@grep 'power window' $(IR_DIR)/$*.log

ir-estimate: $(IR_DIR)/$(IR_TEST).vcd
	IR_DIR=$(IR_DIR) INPUT_DB=$(IR_DB) POWER_SDC=constraints/func.sdc ACTIVITY=$< \
	  ACTIVITY_SCOPE=power_window/bench/dut $(PNR) flow/ir_estimate.tcl > $(IR_DIR)/ir_estimate.log 2>&1 \
	  || { tail -n 40 $(IR_DIR)/ir_estimate.log; exit 1; }
	python3 flow/ir/ir_map.py $(IR_DIR) $(IR_DIR)/ir_map.png
	@grep -v 'feed points' $(IR_DIR)/ir_summary.txt
	@! grep -qE 'misses|no bump' $(IR_DIR)/ir_summary.txt

early: $(BUILD)/$(EARLY_STAGE)/$(EARLY_STAGE).odb $(CHECK_DESIGN)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD)/$(EARLY_STAGE)/$(EARLY_STAGE).def

# equivalence of a stage's netlist with the RTL, with scan held off
EQ := $(BUILD)/equivalence
EQ_HINTS ?= $(BUILD)/synth/stages
comma := ,
EQ_LIBS = $(subst ' ','$(comma) ',$(patsubst %,'%',$(SS_LIBS)))
equivalence: $(BUILD)/$(PROOF_STAGE)/$(PROOF_STAGE).odb $(SYNTH_NETLIST)
	@rm -rf $(EQ) && mkdir -p $(EQ)/in
	$(EQUIV_REF) $(addprefix --lib ,$(SS_LIBS)) -o $(EQ)/in/ref.v --findings $(EQ)/in/ref.found $(RTL_FILES) > $(EQ)/ref.log 2>&1
	INPUT_DB=$< NETLIST=$(EQ)/in/netlist.v $(PNR) flow/proof_netlist.tcl > $(EQ)/netlist.log 2>&1
	cp -r $(EQ_HINTS) $(EQ)/in/stages
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@THREADS@|$(THREADS)|' -e "s|@LIBS@|$(EQ_LIBS)|" $(EQUIV_JOB) > $(EQ)/job.yaml
	cd $(EQ) && cd "$$(pwd -P)" && $(EQUIV) job.yaml

outline: $(BUILD)/scan_swap/scan_swap.odb
	INPUT_DB=$< $(PNR) flow/outline.tcl | tail -n 4

# continuous integration: sign-off of the sources, the flow through scan stitching, its
# checks, the early sign-off on the placed design and the proof of its netlist
CI_CHECKS ?= lock,design,bench,coverage

ci-signoff: $(CHECK_DESIGN)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) -j $(THREADS) --out $(BUILD)/ci

ci-mutants: $(CHECK_DESIGN)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only mutants -j $(THREADS) --out $(BUILD)/ci_mutants

# The parts run side by side, each on its own share of the cores: the sign-off checks of
# releases 1.0, 2.0 and 3.0, the patched benches of releases 1.1 and 2.2, and the flows of
# releases 1.0, 2.0, 2.1 and 3.0 with their checks. Release 2.1 shares release 2.0's sources
# and bench. A run's bench build takes four of its cores, so each mutant pass is a sign-off
# run of its own beside its release's bench and coverage. The sign-off parts start as soon as
# the patched sources are written. The flows start after release 1.0's floorplan, since the
# grade keeps release 1.0's pins, and the check hold patch's synthesis and its test's failure
# on the RTL without the hold run in release 1.0's flow part.
CI_SHARES ?= sources=6 mutants=5 grade_sources=5 grade_mutants=5 eco_bench=3 eco2_bench=3 lp_sources=5 lp_mutants=5 flow=2 grade_flow=2 spare_flow=2 lp_flow=2
ci_threads = $(patsubst $(1)=%,%,$(filter $(1)=%,$(CI_SHARES)))

# Each sign-off part's bench build ends in one long compiler process, eleven of them side by
# side on 15 cores, and these set CI's time. The flows run at the lowest priority, on the cores
# that the builds leave, since they have time to spare.
CI_FLOW_NICE ?= nice -n 19

# prints a part's results and leaves a failure in status: $(call ci_report,TITLE,LOG)
define ci_report
	echo "$(1):"; \
	grep -E '^(PASS|FAIL|ERROR|OPEN) |^SIGNOFF' $(2) || { tail -n 20 $(2); status=1; }
endef

# waits for a part, prints when it ended, and leaves a failure in status:
# $(call ci_wait,TITLE,VARIABLE)
define ci_wait
	wait $$$(2) || status=1; \
	echo "$(1): ended by $$(( $$(date +%s) - start )) s"
endef

ci:
	@mkdir -p $(BUILD)/checks
	@date +%s > $(BUILD)/checks/ci_start_time
	@$(MAKE) --no-print-directory power-views check-hold-source eco-source grade-source eco2-source lp-source \
	  > $(BUILD)/checks/ci_start.log 2>&1 || { tail -n 20 $(BUILD)/checks/ci_start.log; exit 1; }
	@start=$$(cat $(BUILD)/checks/ci_start_time); \
	echo "patched sources: ended by $$(( $$(date +%s) - start )) s"; \
	$(MAKE) --no-print-directory ci-mutants THREADS=$(call ci_threads,mutants) > $(BUILD)/checks/ci_mutants.log 2>&1 & mutants=$$!; \
	$(MAKE) --no-print-directory grade-mutants THREADS=$(call ci_threads,grade_mutants) > $(BUILD)/checks/grade_mutants.log 2>&1 & grade_mutants=$$!; \
	$(MAKE) --no-print-directory lp-mutants THREADS=$(call ci_threads,lp_mutants) > $(BUILD)/checks/lp_mutants.log 2>&1 & lp_mutants=$$!; \
	$(MAKE) --no-print-directory ci-signoff THREADS=$(call ci_threads,sources) > $(BUILD)/checks/ci_signoff.log 2>&1 & sources=$$!; \
	$(MAKE) --no-print-directory grade-bench THREADS=$(call ci_threads,grade_sources) > $(BUILD)/checks/grade_bench.log 2>&1 & grade_sources=$$!; \
	$(MAKE) --no-print-directory eco-bench THREADS=$(call ci_threads,eco_bench) > $(BUILD)/checks/eco_bench.log 2>&1 & eco_bench=$$!; \
	$(MAKE) --no-print-directory eco2-ci THREADS=$(call ci_threads,eco2_bench) > $(BUILD)/checks/eco2_bench.log 2>&1 & eco2_bench=$$!; \
	$(MAKE) --no-print-directory lp-bench THREADS=$(call ci_threads,lp_sources) > $(BUILD)/checks/lp_bench.log 2>&1 & lp_sources=$$!; \
	status=0; \
	$(CI_FLOW_NICE) $(MAKE) --no-print-directory floorplan THREADS=$(call ci_threads,flow) > $(BUILD)/checks/ci_floorplan.log 2>&1 \
	  || { tail -n 20 $(BUILD)/checks/ci_floorplan.log; status=1; }; \
	echo "release 1.0 floorplan: ended by $$(( $$(date +%s) - start )) s"; \
	$(CI_FLOW_NICE) $(MAKE) --no-print-directory grade-ci THREADS=$(call ci_threads,grade_flow) > $(BUILD)/checks/grade_flow.log 2>&1 & grade_flow=$$!; \
	$(CI_FLOW_NICE) $(MAKE) --no-print-directory spare-ci THREADS=$(call ci_threads,spare_flow) > $(BUILD)/checks/spare_flow.log 2>&1 & spare_flow=$$!; \
	$(CI_FLOW_NICE) $(MAKE) --no-print-directory lp-ci THREADS=$(call ci_threads,lp_flow) > $(BUILD)/checks/lp_flow.log 2>&1 & lp_flow=$$!; \
	{ $(CI_FLOW_NICE) $(MAKE) --no-print-directory check-hold-synth check-hold-fails > $(BUILD)/checks/check_hold.log 2>&1 \
	    || { tail -n 20 $(BUILD)/checks/check_hold.log; false; } && \
	  grep '^check hold:' $(BUILD)/checks/check_hold.log && \
	  $(CI_FLOW_NICE) $(MAKE) ci-flow check-floorplan-fails CHECK_STAGE=scan_stitch THREADS=$(call ci_threads,flow) && \
	  $(CI_FLOW_NICE) $(MAKE) scan-shift scan-shift-fails reset-sim reset-sim-fails SIM_STAGE=scan_stitch THREADS=$(call ci_threads,flow) && \
	  $(CI_FLOW_NICE) $(MAKE) early EARLY_STAGE=scan_stitch THREADS=$(call ci_threads,flow) && \
	  $(CI_FLOW_NICE) $(MAKE) equivalence PROOF_STAGE=scan_stitch THREADS=$(call ci_threads,flow); } || status=1; \
	echo "release 1.0 flow: ended by $$(( $$(date +%s) - start )) s"; \
	$(call ci_wait,release 2.0 flow,grade_flow); \
	sed -n '/^flow checks\|^floorplan check\|^scan shift\|^reset\|^SIGNOFF\|PASS\|FAIL/p' $(BUILD)/checks/grade_flow.log | tail -n 40; \
	grep -q '^grade ci: passed' $(BUILD)/checks/grade_flow.log || { tail -n 20 $(BUILD)/checks/grade_flow.log; status=1; }; \
	$(call ci_wait,release 2.1 flow,spare_flow); \
	sed -n '/^flow checks\|^floorplan check\|^scan shift\|^reset\|^SIGNOFF\|^FAIL\|PASS  spare/p' $(BUILD)/checks/spare_flow.log | tail -n 40; \
	grep -q '^spare ci: passed' $(BUILD)/checks/spare_flow.log || { tail -n 20 $(BUILD)/checks/spare_flow.log; status=1; }; \
	$(call ci_wait,release 3.0 flow,lp_flow); \
	sed -n '/^flow checks\|^floorplan check\|^scan shift\|^reset\|^SIGNOFF\|^FAIL\|PASS  spare/p' $(BUILD)/checks/lp_flow.log | tail -n 40; \
	grep -q '^lp ci: passed' $(BUILD)/checks/lp_flow.log || { tail -n 20 $(BUILD)/checks/lp_flow.log; status=1; }; \
	$(call ci_wait,release 1.0 sign-off checks,sources); \
	$(call ci_report,release 1.0 sign-off checks,$(BUILD)/checks/ci_signoff.log); \
	$(call ci_wait,release 1.0 mutants,mutants); \
	$(call ci_report,release 1.0 mutants,$(BUILD)/checks/ci_mutants.log); \
	$(call ci_wait,release 2.0 sign-off checks,grade_sources); \
	$(call ci_report,release 2.0 sign-off checks,$(BUILD)/checks/grade_bench.log); \
	$(call ci_wait,release 2.0 mutants,grade_mutants); \
	$(call ci_report,release 2.0 mutants,$(BUILD)/checks/grade_mutants.log); \
	$(call ci_wait,release 1.1 bench,eco_bench); \
	$(call ci_report,release 1.1 bench,$(BUILD)/checks/eco_bench.log); \
	$(call ci_wait,release 2.2 bench,eco2_bench); \
	$(call ci_report,release 2.2 bench,$(BUILD)/checks/eco2_bench.log); \
	grep 'negative_gate: fails' $(BUILD)/checks/eco2_bench.log || { tail -n 20 $(BUILD)/checks/eco2_bench.log; status=1; }; \
	$(call ci_wait,release 3.0 sign-off checks,lp_sources); \
	$(call ci_report,release 3.0 sign-off checks,$(BUILD)/checks/lp_bench.log); \
	$(call ci_wait,release 3.0 mutants,lp_mutants); \
	$(call ci_report,release 3.0 mutants,$(BUILD)/checks/lp_mutants.log); \
	echo "ci: ended by $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0; \
	echo "ci: passed"

# the whole sign-off of the final layout, then the project's own checks on it: floorplan,
# utilization and Vt mix, skew and insertion delay, scan shift and reset on the routed netlist.
# A check that fails is open if signoff/pending lists its name, and fails the target if not.
# SIGNOFF_ARGS=--record renews runs/signoff.csv once a change has moved the figures.
SIGNOFF_OUT ?= build/signoff/full
SIGNOFF_ARGS ?=
OWN_CHECKS := floorplan clock scan_shift reset

# one level: the sign-off of a configuration, then the own checks on its layout, each result on
# a line of its own: $(call signoff_level,LABEL,CONFIG,OUT,CHECKS,MAKE,PENDING_PREFIX[,THREADS])
define signoff_level
	mkdir -p $(4); \
	$(SIGNOFF) run $(2) -j $(or $(7),$(THREADS)) --out $(3) $(SIGNOFF_ARGS) > $(4)/signoff.log 2>&1 || failed=1; \
	grep -E '^(FAIL|OPEN)' $(4)/signoff.log || true; \
	verdict=$$(grep -E '^SIGNOFF' $(4)/signoff.log | tail -n 1); \
	echo "$(1): $${verdict:-no verdict}"; \
	test -n "$$verdict" || failed=1; \
	for check in $(OWN_CHECKS); do \
	  if $(5) own-$$check > $(4)/own_$$check.log 2>&1; then \
	    echo "$(1), $$check: passed"; \
	  elif grep -q "^$(6)$$check " signoff/pending; then \
	    echo "$(1), $$check: failed, open in signoff/pending"; \
	  else \
	    echo "$(1), $$check: failed"; failed=1; \
	  fi; \
	done
endef

# The six levels run in two lanes side by side, each lane on its own share of the cores: a
# level's sign-off takes 15 GB or more at its peak, so three at once would not fit in memory.
# Each lane prints its lines when it ends.
SIGNOFF_LANE_THREADS ?= 7
LANE = $(SIGNOFF_LANE_THREADS)

signoff: $(BUILD)/final/$(TOP).gds $(CHECK_DESIGN) eco-signoff-inputs grade-signoff-inputs spare-signoff-inputs eco2-signoff-inputs lp-signoff-inputs
	@mkdir -p $(BUILD)/checks
	@( failed=0; \
	  $(call signoff_level,release 1.0,$(SIGNOFF_CONFIG),$(SIGNOFF_OUT),$(BUILD)/checks,$(MAKE) --no-print-directory,,$(LANE)); \
	  $(call signoff_level,release 2.0 ($(GRADE_NAME)),$(GRADE_CONFIG),$(GRADE_SIGNOFF_OUT),$(GRADE_BUILD)/checks,$(GRADE_MAKE),$(GRADE_NAME)_,$(LANE)); \
	  $(call signoff_level,release 2.2 ($(ECO2)),$(ECO2_CONFIG),$(ECO2_SIGNOFF_OUT),$(ECO2_BUILD)/checks,$(ECO2_MAKE),$(ECO2)_,$(LANE)); \
	  exit $$failed ) > $(BUILD)/checks/signoff_lane_1.log 2>&1 & first=$$!; \
	( failed=0; \
	  $(call signoff_level,release 1.1 ($(ECO)),$(ECO_CONFIG),$(ECO_SIGNOFF_OUT),$(ECO_BUILD)/checks,$(ECO_MAKE),$(ECO)_,$(LANE)); \
	  $(call signoff_level,release 2.1 ($(SPARE_NAME)),$(SPARE_CONFIG),$(SPARE_SIGNOFF_OUT),$(SPARE_BUILD)/checks,$(SPARE_MAKE),$(SPARE_NAME)_,$(LANE)); \
	  $(call signoff_level,release 3.0 ($(LP_NAME)),$(LP_CONFIG),$(LP_SIGNOFF_OUT),$(LP_BUILD)/checks,$(LP_MAKE),$(LP_NAME)_,$(LANE)); \
	  exit $$failed ) > $(BUILD)/checks/signoff_lane_2.log 2>&1 & second=$$!; \
	failed=0; \
	wait $$first || failed=1; \
	wait $$second || failed=1; \
	cat $(BUILD)/checks/signoff_lane_1.log $(BUILD)/checks/signoff_lane_2.log; \
	exit $$failed

eco-signoff: eco-signoff-inputs
	@failed=0; \
	$(call signoff_level,release 1.1 ($(ECO)),$(ECO_CONFIG),$(ECO_SIGNOFF_OUT),$(ECO_BUILD)/checks,$(ECO_MAKE),$(ECO)_); \
	exit $$failed

# the release bars on the same layout, in a folder of their own; nothing may be open
RELEASE_OUT ?= build/signoff/release
ECO_RELEASE_OUT ?= build/signoff/$(ECO)_release
GRADE_RELEASE_OUT ?= build/signoff/$(GRADE_NAME)_release
SPARE_RELEASE_OUT ?= build/signoff/$(SPARE_NAME)_release
ECO2_RELEASE_OUT ?= build/signoff/$(ECO2)_release
# each level is a target of its own, so that make -j runs them side by side
.PHONY: release-1.0 release-1.1 release-2.0 release-2.1 release-2.2
release: release-1.0 release-1.1 release-2.0 release-2.1 release-2.2 release-3.0

release-1.0: $(BUILD)/final/$(TOP).gds $(CHECK_DESIGN) power-views views
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --release -j $(THREADS) --out $(RELEASE_OUT)

release-1.1: eco-signoff-inputs
	$(SIGNOFF) run $(ECO_CONFIG) --release -j $(THREADS) --out $(ECO_RELEASE_OUT)

release-2.0: grade-signoff-inputs
	$(SIGNOFF) run $(GRADE_CONFIG) --release -j $(THREADS) --out $(GRADE_RELEASE_OUT)

release-2.1: spare-signoff-inputs
	$(SIGNOFF) run $(SPARE_CONFIG) --release -j $(THREADS) --out $(SPARE_RELEASE_OUT)

release-2.2: eco2-signoff-inputs
	$(SIGNOFF) run $(ECO2_CONFIG) --release -j $(THREADS) --out $(ECO2_RELEASE_OUT)

# picture of the sign-off's own drop at each cell supply pin, drawn as the estimate's
signoff-ir-map: $(CHECK_DESIGN)
	@mkdir -p $(BUILD)/checks/ir_map
	cp $(SIGNOFF_OUT)/ir/VDD.voltage.csv $(BUILD)/checks/ir_map/worst_VDD.csv
	cp $(SIGNOFF_OUT)/ir/VSS.voltage.csv $(BUILD)/checks/ir_map/worst_VSS.csv
	python3 flow/ir/signoff_sources.py $(SIGNOFF_CONFIG) $(BUILD)/checks/ir_map
	python3 flow/ir/ir_map.py $(BUILD)/checks/ir_map $(BUILD)/checks/ir_signoff.png

FINAL_STAGE ?= eco
own-floorplan:
	$(MAKE) check-floorplan CHECK_STAGE=$(FINAL_STAGE)
own-clock:
	$(MAKE) clock-check CLOCK_STAGE=$(FINAL_STAGE) CLOCK_PARASITICS=extracted
own-scan_shift:
	$(MAKE) scan-shift SIM_STAGE=$(FINAL_STAGE)
own-reset:
	$(MAKE) reset-sim SIM_STAGE=$(FINAL_STAGE)

versions:
	@$(VERSIONS)

clean:
	rm -rf $(BUILD)

FORCE:

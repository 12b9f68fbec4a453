# Release 2.2: metal-only ECO 2 on the routed database of release 2.1
#
# The patch holds the RTL, model, bench and design description change. It is applied after
# the check hold and clamp patches to a copy of release 2.1's sources, which is synthesized for the sign-off's
# proofs. The layout change is cut by hand into release 2.1's routed netlist: its gates go onto
# release 2.1's spare cells, and only their nets are rerouted.

ECO2 := eco2
ECO2_PATCH := eco/negative_gate.patch
ECO2_BUILD := build/$(TOP)_$(ECO2)
ECO2_SOURCE := $(ECO2_BUILD)/source
ECO2_DESIGN := $(ECO2_BUILD)/design.json
ECO2_STAGE := $(ECO2_BUILD)/$(ECO2)
ECO2_DB := $(ECO2_STAGE)/$(ECO2).odb
ECO2_GDS := $(ECO2_STAGE)/$(TOP).gds
ECO2_CONFIG := signoff/$(TOP)_$(ECO2).toml
ECO2_SIGNOFF_OUT ?= build/signoff/$(ECO2)
ECO2_PATCHES := $(GRADE_PATCHES) $(ECO2_PATCH)

ECO2_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO2_BUILD) DESIGN_JSON=$(ECO2_DESIGN) \
	CLK_PERIOD_PS=$(GRADE_PERIOD_PS) GRADE_SETTINGS="speed/settings spare/settings" SPARES=1 \
	SIGNOFF_CONFIG=$(ECO2_CONFIG) SIGNOFF_OUT=$(ECO2_SIGNOFF_OUT) FINAL_STAGE=$(ECO2) \
	VIEWS_PARASITICS=signoff IR_DIR=$(ECO2_BUILD)/ir BENCH_ARGS=+period_ns=$(GRADE_PERIOD_NS)

.PHONY: eco2-source eco2-synth eco2

# patched copy of release 2.1's sources
$(ECO2_SOURCE)/inputs.sha: FORCE
	@{ sha256sum $(ECO2_PATCHES) speed/grade_design.py design.json; \
	  find rtl model tb -type f | LC_ALL=C sort | xargs sha256sum; } | $(STAMP) $@

$(ECO2_DESIGN): $(ECO2_SOURCE)/inputs.sha
	@rm -rf $(ECO2_SOURCE)/patched && mkdir -p $(ECO2_SOURCE)/patched
	@cp -r rtl model tb design.json $(ECO2_SOURCE)/patched/
	@for patch in $(ECO2_PATCHES); do \
	  echo "patch $$patch"; \
	  patch -p1 --quiet --no-backup-if-mismatch -d $(ECO2_SOURCE)/patched < $$patch || exit 1; \
	done
	python3 speed/grade_design.py $(ECO2_SOURCE)/patched/design.json $(ECO2_SOURCE)/patched \
	  $(GRADE_PERIOD_NS) > $@

eco2-source: $(ECO2_DESIGN)

eco2-synth: $(ECO2_DESIGN)
	@$(ECO2_MAKE) synth

# release 2.1's routed layout, which the ECO starts from
SPARE_BASE_DB := $(SPARE_BUILD)/eco/eco.odb
.PHONY: eco2-base
eco2-base: $(GRADE_DESIGN) $(RELEASE_PINS)
	@$(SPARE_MAKE) $(SPARE_BASE_DB)

# The change is cut by hand at release 2.1's existing enables (eco/negative_gate_cut.tcl):
# the cut's nets are found by query on the routed database, and the layout stage puts its
# gates on free spares and reroutes only their nets.
ECO2_PLAN := eco/negative_gate_cut.tcl
$(ECO2_STAGE)/inputs.sha: eco2-base FORCE
	@{ echo "clock period $(GRADE_PERIOD_PS) ps"; sha256sum $(SPARE_BASE_DB) \
	  $(ECO2_PLAN) eco/spare_eco.tcl tools/tools.mk $(OPEN_STAGE) \
	  $(call settings,repair route eco spare); } | $(STAMP) $@

$(ECO2_DB): $(ECO2_STAGE)/inputs.sha
	@start=$$(date +%s); \
	STAGE_DIR=$(ECO2_STAGE) INPUT_DB=$(SPARE_BASE_DB) SPARE_PLAN=$(ECO2_PLAN) \
	  FLOW_SDC=$(FLOW_SDC) ECO_NAME=$(ECO2) GRADE_SETTINGS="speed/settings spare/settings" CLK_PERIOD_PS=$(GRADE_PERIOD_PS) \
	  $(PNR) eco/spare_eco.tcl > $(ECO2_STAGE)/$(ECO2).log 2>&1 || { tail -n 40 $(ECO2_STAGE)/$(ECO2).log; exit 1; }; \
	grep '^cut:\|^eco:' $(ECO2_STAGE)/$(ECO2).log; \
	echo "$(ECO2): $$(( $$(date +%s) - start )) s"
	@cat $(ECO2_STAGE)/paths.txt

$(ECO2_GDS): $(ECO2_DB) flow/gds.py
	cp $(ECO2_STAGE)/$(ECO2).def $(ECO2_STAGE)/$(TOP).def
	$(PYTHON_EXE) flow/gds.py $(ECO2_STAGE)/$(TOP).def $@ > $(ECO2_STAGE)/gds.log 2>&1 \
	  || { tail -n 20 $(ECO2_STAGE)/gds.log; exit 1; }

eco2: $(ECO2_GDS)

# the ECO adds no register, so the scan chains are release 2.1's
ECO2_SCAN_REPORT := $(ECO2_BUILD)/scan_stitch/scan_chains.txt
$(ECO2_SCAN_REPORT): eco2-base
	@mkdir -p $(@D)
	cp $(SPARE_BUILD)/scan_stitch/scan_chains.txt $@

# the patched design's bench, which CI runs beside the others
ECO2_CI_CHECKS ?= lock,design,bench
.PHONY: eco2-bench eco2-test-fails
eco2-bench: $(ECO2_DESIGN) power-views
	$(SIGNOFF) run $(ECO2_CONFIG) --only $(ECO2_CI_CHECKS) -j $(THREADS) --out $(ECO2_BUILD)/ci

# The patch's bench test must fail on release 2.1's RTL: the patched model and bench are built
# with the base's sources and run +test=negative_gate, whose refused writes are stored there and
# leave the unknown count short.
ECO2_UNPATCHED := $(ECO2_BUILD)/unpatched_bench
ECO2_BASE_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(GRADE_DESIGN))
ECO2_PATCHED_BENCH = $(ECO2_SOURCE)/patched/model/trf_model.sv $(ECO2_SOURCE)/patched/tb/medora_trf_tb.sv

eco2-test-fails: $(ECO2_DESIGN) $(GRADE_DESIGN)
	@rm -rf $(ECO2_UNPATCHED) && mkdir -p $(ECO2_UNPATCHED)
	@$(CELL_MODELS) $(addprefix --cell ,$(RTL_CELLS)) -o $(ECO2_UNPATCHED)/cells.v > /dev/null
	$(VERILATE) --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --top-module medora_trf_tb --Mdir $(ECO2_UNPATCHED) -o bench \
	  $(ECO2_UNPATCHED)/cells.v flow/ir/sim_models.v tb/macros/fakeram7_64x256.v $(ECO2_BASE_RTL) $(ECO2_PATCHED_BENCH) \
	  > $(ECO2_UNPATCHED)/build.log 2>&1 || { grep -m 20 Error $(ECO2_UNPATCHED)/build.log; exit 1; }
	@$(ECO2_UNPATCHED)/bench +test=negative_gate +seed=1 +period_ns=$(GRADE_PERIOD_NS) > $(ECO2_UNPATCHED)/negative_gate.log 2>&1 || true
	@if ! grep -q 'BENCH FAIL' $(ECO2_UNPATCHED)/negative_gate.log; then \
	  echo "the negative_gate test did not fail on release 2.1's RTL"; exit 1; fi
	@grep -m 2 'unknown count 0 outside \[1, 1\]' $(ECO2_UNPATCHED)/negative_gate.log
	@grep 'BENCH FAIL' $(ECO2_UNPATCHED)/negative_gate.log
	@echo "negative_gate: fails on release 2.1's RTL, as it must"

# release 2.2's patched bench and the failure of its new test on release 2.1's RTL, for CI
.PHONY: eco2-ci
eco2-ci: eco2-bench eco2-test-fails

ECO2_VIEW_ARGS := VIEWS_DB=$(ECO2_DB) VIEWS_GDS=$(ECO2_GDS)
.PHONY: eco2-views eco2-liberty-check eco2-signoff-inputs
eco2-views: $(ECO2_GDS)
	@$(ECO2_MAKE) views $(ECO2_VIEW_ARGS)

# release 2.2's timing models against its flat block, on the sign-off's parasitics
eco2-liberty-check: $(ECO2_GDS)
	@$(ECO2_MAKE) liberty-check $(ECO2_VIEW_ARGS)

eco2-signoff-inputs: $(ECO2_GDS) eco2-synth eco2-views power-views $(ECO2_SCAN_REPORT)

# proof of the ECO's final netlist against the patched RTL, scan held off, as for release 1.1:
# the patched synthesis against the patched RTL, then the final netlist against that synthesis.
# The second step leaves registers free, since the spare flops have no partner. The third pairs
# registers by name on a proof copy whose spare flops are tied low (eco/tie_spare_flops.py
# checks that only scan inputs and scan-out gates read them, which scan_en holds off).
ECO2_EQ := $(ECO2_BUILD)/equivalence
ECO2_RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO2_DESIGN))
.PHONY: eco2-equivalence
eco2-equivalence: $(ECO2_GDS) eco2-synth
	@rm -rf $(ECO2_EQ) && mkdir -p $(ECO2_EQ)/synth/in $(ECO2_EQ)/layout/in $(ECO2_EQ)/paired/in
	$(EQUIV_REF) $(addprefix --lib ,$(SS_LIBS)) -o $(ECO2_EQ)/synth/in/ref.v --findings $(ECO2_EQ)/synth/in/ref.found \
	  $(ECO2_RTL_FILES) > $(ECO2_EQ)/ref.log 2>&1
	TOP=$(TOP) INPUT_NETLIST=$(ECO2_BUILD)/synth/$(TOP).v NETLIST=$(ECO2_EQ)/synth/in/netlist.v \
	  $(PNR) eco/synth_proof_netlist.tcl > $(ECO2_EQ)/synth_netlist.log 2>&1
	INPUT_DB=$(ECO2_DB) NETLIST=$(ECO2_EQ)/layout/in/netlist.v $(PNR) flow/proof_netlist.tcl > $(ECO2_EQ)/netlist.log 2>&1
	cp -r $(ECO2_BUILD)/synth/stages $(ECO2_EQ)/synth/in/stages
	cp $(ECO2_EQ)/synth/in/netlist.v $(ECO2_EQ)/layout/in/golden.v
	cp $(ECO2_EQ)/synth/in/netlist.v $(ECO2_EQ)/paired/in/golden.v
	python3 eco/tie_spare_flops.py $(ECO2_EQ)/layout/in/netlist.v -o $(ECO2_EQ)/paired/in/netlist.v
	$(ECO_EQ_JOB) $(EQUIV_JOB) > $(ECO2_EQ)/synth/job.yaml
	$(ECO_EQ_JOB) $(EQUIV_SPARE_JOB) > $(ECO2_EQ)/layout/job.yaml
	$(ECO_EQ_JOB) $(EQUIV_NETLIST_JOB) > $(ECO2_EQ)/paired/job.yaml
	cd $(ECO2_EQ)/synth && cd "$$(pwd -P)" && $(EQUIV) job.yaml
	cd $(ECO2_EQ)/layout && cd "$$(pwd -P)" && $(EQUIV) job.yaml
	cd $(ECO2_EQ)/paired && cd "$$(pwd -P)" && $(EQUIV) job.yaml

# The proof register by register must find the difference on release 2.1's final netlist, which
# lacks the change, and end with a counterexample (exit 1), not undecided. The tie script must
# refuse a netlist in which a spare flop's output reaches a data input.
ECO2_EQ_FAIL := $(ECO2_BUILD)/equivalence_fails
.PHONY: eco2-equivalence-fails
eco2-equivalence-fails: $(ECO2_GDS) eco2-synth
	@rm -rf $(ECO2_EQ_FAIL) && mkdir -p $(ECO2_EQ_FAIL)/in $(ECO2_EQ_FAIL)/base
	TOP=$(TOP) INPUT_NETLIST=$(ECO2_BUILD)/synth/$(TOP).v NETLIST=$(ECO2_EQ_FAIL)/in/golden.v \
	  $(PNR) eco/synth_proof_netlist.tcl > $(ECO2_EQ_FAIL)/synth_netlist.log 2>&1
	INPUT_DB=$(SPARE_BASE_DB) NETLIST=$(ECO2_EQ_FAIL)/base/netlist.v $(PNR) flow/proof_netlist.tcl > $(ECO2_EQ_FAIL)/netlist.log 2>&1
	python3 eco/tie_spare_flops.py $(ECO2_EQ_FAIL)/base/netlist.v -o $(ECO2_EQ_FAIL)/in/netlist.v
	@sed '0,/\.D([^)]*)/s//.D(spare_00_flop_qn)/' $(ECO2_EQ_FAIL)/base/netlist.v > $(ECO2_EQ_FAIL)/base/damaged.v
	@if python3 eco/tie_spare_flops.py $(ECO2_EQ_FAIL)/base/damaged.v -o $(ECO2_EQ_FAIL)/base/damaged_tied.v; then \
	  echo "the tie script took a netlist in which a spare flop's output reaches a data input"; exit 1; fi
	$(ECO_EQ_JOB) $(EQUIV_NETLIST_JOB) > $(ECO2_EQ_FAIL)/job.yaml
	@status=0; (cd $(ECO2_EQ_FAIL) && cd "$$(pwd -P)" && $(EQUIV) job.yaml > run.log 2>&1) || status=$$?; \
	grep -m 1 'points that differ' $(ECO2_EQ_FAIL)/run.log | sed 's/.*diagnosis: //'; grep -m 1 'Verdict' $(ECO2_EQ_FAIL)/run.log; \
	if test $$status -ne 1; then echo "the proof ended with exit $$status on release 2.1's netlist, not 1 with a counterexample"; exit 1; fi
	@echo "equivalence: release 2.1's netlist differs from the patched synthesis, with a counterexample, as it must"

# the own checks on the ECO's layout, as the sign-off runs them (make eco2-own-floorplan, ...)
eco2-own-%: $(ECO2_GDS) $(ECO2_SCAN_REPORT) FORCE
	@$(ECO2_MAKE) own-$*

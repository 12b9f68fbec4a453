# Release 2.2: metal-only ECO 2 on the routed database of release 2.1
#
# The patch holds the RTL, model, bench and design description change. It is applied after
# the clamp patch to a copy of release 2.1's sources, the copy is synthesized, and the ECO stage
# maps the changed logic onto release 2.1's spare cells and reroutes only their nets.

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

# the spare masters that a patch may use, and every other cell of their libraries
SPARE_MASTERS = $(shell echo 'source flow/kit.tcl; load_settings spare; foreach {master count} $$spare_group { if {![regexp {^(TIE|SDF)} $$master]} { puts $$master } }' | tclsh)
SPARE_LIBS = $(shell echo 'source flow/kit.tcl; puts [lsearch -all -inline [kit_libs SS] *_LVT_*]' | tclsh)
SPARE_DONT_USE = $(shell python3 eco/spare_patch.py others --liberty $(SPARE_LIBS) --allowed $(SPARE_MASTERS))

# The change is found against the base's netlist with enough random patterns to reach a
# refused gate write with each value of the count's low bits: at 131,072 patterns only the
# count's lowest bit was seen to change, and the sign-off's equivalence failed on the other five.
# Its gates are mapped onto the spare masters, and the layout stage places them on free spares
# and reroutes their nets.
ECO2_PATTERNS := 524288
$(ECO2_STAGE)/inputs.sha: eco2-base eco2-synth FORCE
	@{ echo "clock period $(GRADE_PERIOD_PS) ps"; sha256sum $(SPARE_BASE_DB) $(SPARE_BUILD)/eco/eco.v $(ECO2_BUILD)/synth/$(TOP).v \
	  eco/netlist_diff.py eco/spare_patch.py eco/spare_eco.tcl eco/patch.sdc tools/tools.mk $(OPEN_STAGE) \
	  $(call settings,repair route eco spare); } | $(STAMP) $@

$(ECO2_DB): $(ECO2_STAGE)/inputs.sha
	python3 eco/netlist_diff.py $(SPARE_BUILD)/eco/eco.v $(ECO2_BUILD)/synth/$(TOP).v \
	  --liberty $(SS_LIBS) --ignore-ports 'scan_out*' --layout-pins SI SE --layout-cells 'spare_*' \
	  --patterns $(ECO2_PATTERNS) --prefix $(ECO2)_ -o $(ECO2_STAGE)/plan.tcl --summary $(ECO2_STAGE)/plan.json
	python3 eco/spare_patch.py module $(ECO2_STAGE)/plan.tcl --liberty $(SS_LIBS) \
	  -o $(ECO2_STAGE)/patch.v --map $(ECO2_STAGE)/patch_ports.json
	$(call SPARE_MAP,eco_patch,$(SPARE_LIBS),$(SPARE_DONT_USE),$(ECO2_STAGE)/patch_mapped.v,$(ECO2_STAGE)/patch.v,eco/patch.sdc) \
	  > $(ECO2_STAGE)/patch_map.log 2>&1 || { tail -n 20 $(ECO2_STAGE)/patch_map.log; exit 1; }
	python3 eco/spare_patch.py plan $(ECO2_STAGE)/patch_mapped.v --map $(ECO2_STAGE)/patch_ports.json \
	  --allowed $(SPARE_MASTERS) -o $(ECO2_STAGE)/spare_plan.tcl
	@start=$$(date +%s); \
	STAGE_DIR=$(ECO2_STAGE) INPUT_DB=$(SPARE_BASE_DB) SPARE_PLAN=$(ECO2_STAGE)/spare_plan.tcl \
	  FLOW_SDC=$(FLOW_SDC) ECO_NAME=$(ECO2) GRADE_SETTINGS="speed/settings spare/settings" CLK_PERIOD_PS=$(GRADE_PERIOD_PS) \
	  $(PNR) eco/spare_eco.tcl > $(ECO2_STAGE)/$(ECO2).log 2>&1 || { tail -n 40 $(ECO2_STAGE)/$(ECO2).log; exit 1; }; \
	grep '^eco:' $(ECO2_STAGE)/$(ECO2).log; \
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

eco2-signoff-inputs: $(ECO2_GDS) eco2-views power-views $(ECO2_SCAN_REPORT)

# proof of the ECO's final netlist against the patched RTL, scan held off, in two steps, as for
# release 1.1: the patched synthesis against the patched RTL, then the final netlist against
# that synthesis. The second step leaves registers free, since the spare flops have no partner
# (paired, it ends undecided on them).
ECO2_EQ := $(ECO2_BUILD)/equivalence
ECO2_RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO2_DESIGN))
.PHONY: eco2-equivalence
eco2-equivalence: $(ECO2_GDS)
	@rm -rf $(ECO2_EQ) && mkdir -p $(ECO2_EQ)/synth/in $(ECO2_EQ)/layout/in
	$(EQUIV_REF) $(addprefix --lib ,$(SS_LIBS)) -o $(ECO2_EQ)/synth/in/ref.v --findings $(ECO2_EQ)/synth/in/ref.found \
	  $(ECO2_RTL_FILES) > $(ECO2_EQ)/ref.log 2>&1
	TOP=$(TOP) INPUT_NETLIST=$(ECO2_BUILD)/synth/$(TOP).v NETLIST=$(ECO2_EQ)/synth/in/netlist.v \
	  $(PNR) eco/synth_proof_netlist.tcl > $(ECO2_EQ)/synth_netlist.log 2>&1
	INPUT_DB=$(ECO2_DB) NETLIST=$(ECO2_EQ)/layout/in/netlist.v $(PNR) flow/proof_netlist.tcl > $(ECO2_EQ)/netlist.log 2>&1
	cp -r $(ECO2_BUILD)/synth/stages $(ECO2_EQ)/synth/in/stages
	cp $(ECO2_EQ)/synth/in/netlist.v $(ECO2_EQ)/layout/in/golden.v
	$(ECO_EQ_JOB) $(EQUIV_JOB) > $(ECO2_EQ)/synth/job.yaml
	$(ECO_EQ_JOB) $(EQUIV_SPARE_JOB) > $(ECO2_EQ)/layout/job.yaml
	cd $(ECO2_EQ)/synth && cd "$$(pwd -P)" && $(EQUIV) job.yaml
	cd $(ECO2_EQ)/layout && cd "$$(pwd -P)" && $(EQUIV) job.yaml

# the second step must fail on release 2.1's final netlist, which lacks the change
ECO2_EQ_FAIL := $(ECO2_BUILD)/equivalence_fails
.PHONY: eco2-equivalence-fails
eco2-equivalence-fails: $(ECO2_GDS)
	@rm -rf $(ECO2_EQ_FAIL) && mkdir -p $(ECO2_EQ_FAIL)/in
	TOP=$(TOP) INPUT_NETLIST=$(ECO2_BUILD)/synth/$(TOP).v NETLIST=$(ECO2_EQ_FAIL)/in/golden.v \
	  $(PNR) eco/synth_proof_netlist.tcl > $(ECO2_EQ_FAIL)/synth_netlist.log 2>&1
	INPUT_DB=$(SPARE_BASE_DB) NETLIST=$(ECO2_EQ_FAIL)/in/netlist.v $(PNR) flow/proof_netlist.tcl > $(ECO2_EQ_FAIL)/netlist.log 2>&1
	$(ECO_EQ_JOB) $(EQUIV_SPARE_JOB) > $(ECO2_EQ_FAIL)/job.yaml
	@if cd $(ECO2_EQ_FAIL) && cd "$$(pwd -P)" && $(EQUIV) job.yaml > run.log 2>&1; then \
	  echo "the proof passed release 2.1's netlist against the patched synthesis"; exit 1; fi
	@grep -m 1 'Verdict' $(ECO2_EQ_FAIL)/run.log
	@echo "equivalence: fails on release 2.1's netlist, as it must"

# the own checks on the ECO's layout, as the sign-off runs them (make eco2-own-floorplan, ...)
eco2-own-%: $(ECO2_GDS) $(ECO2_SCAN_REPORT) FORCE
	@$(ECO2_MAKE) own-$*

# Release 1.1: functional ECO 1 on the final routed database of release 1.0
#
# The patch holds the RTL, model and bench change. It is applied to a copy of the sources
# after the check hold patch (eco/check_hold.mk), the copy is synthesized, and the ECO stage brings the changed logic into release 1.0's
# layout. The released sources, constraints and flow scripts are not touched.

ECO := eco1
ECO_PATCH := eco/noise_clamp.patch
ECO_BUILD := build/$(TOP)_$(ECO)
RELEASE_BUILD ?= $(BUILD)
ECO_SOURCE := $(ECO_BUILD)/source
ECO_DESIGN := $(ECO_BUILD)/design.json
ECO_STAGE := $(ECO_BUILD)/$(ECO)
ECO_DB := $(ECO_STAGE)/$(ECO).odb
ECO_GDS := $(ECO_STAGE)/$(TOP).gds
ECO_CONFIG := signoff/$(TOP)_$(ECO).toml
ECO_SIGNOFF_OUT ?= build/signoff/$(ECO)
ECO_SCAN_REPORT := $(ECO_BUILD)/scan_stitch/scan_chains.txt
ECO_VIEW_ARGS := VIEWS_DB=$(ECO_DB) VIEWS_GDS=$(ECO_GDS) VIEWS_PARASITICS=signoff

# the ECO build's own targets run in a make of their own, on its folder and design
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_DESIGN) \
	RELEASE_BUILD=$(RELEASE_BUILD) FINAL_STAGE=$(ECO)

.PHONY: eco-source eco-synth eco eco-views eco-liberty-check eco-bench eco-equivalence eco-test-fails

# patched copy of the sources
$(ECO_SOURCE)/inputs.sha: FORCE
	@{ sha256sum $(CHECK_PATCH) $(ECO_PATCH) eco/patched_design.py design.json; \
	  find rtl model tb -type f | LC_ALL=C sort | xargs sha256sum; } | $(STAMP) $@

$(ECO_DESIGN): $(ECO_SOURCE)/inputs.sha
	@rm -rf $(ECO_SOURCE)/patched && mkdir -p $(ECO_SOURCE)/patched
	@cp -r rtl model tb design.json $(ECO_SOURCE)/patched/
	@for patch in $(CHECK_PATCH) $(ECO_PATCH); do \
	  echo "patch $$patch"; \
	  patch -p1 --quiet --no-backup-if-mismatch -d $(ECO_SOURCE)/patched < $$patch || exit 1; \
	done
	python3 eco/patched_design.py $(ECO_SOURCE)/patched/design.json $(ECO_SOURCE)/patched > $@

eco-source: $(ECO_DESIGN)

eco-synth: $(ECO_DESIGN)
	@$(ECO_MAKE) synth

# the changed logic, found against the released layout's netlist, and the layout stage
$(ECO_STAGE)/inputs.sha: $(RELEASE_BUILD)/eco/eco.odb eco-synth FORCE
	@sha256sum $(RELEASE_BUILD)/eco/eco.odb $(RELEASE_BUILD)/eco/eco.v $(ECO_BUILD)/synth/$(TOP).v \
	  eco/netlist_diff.py eco/eco_layout.tcl $(OPEN_STAGE) flow/settings/repair.tcl flow/settings/route.tcl \
	  flow/settings/eco.tcl | $(STAMP) $@

$(ECO_DB): $(ECO_STAGE)/inputs.sha
	@test -z "$(CLK_PERIOD_PS)" || { echo "release 1.1's ECO is built at release 1.0's period only"; exit 1; }
	python3 eco/netlist_diff.py $(RELEASE_BUILD)/eco/eco.v $(ECO_BUILD)/synth/$(TOP).v \
	  --liberty $(SS_LIBS) --ignore-ports 'scan_out*' --layout-pins SI SE \
	  -o $(ECO_STAGE)/plan.tcl --summary $(ECO_STAGE)/plan.json
	@start=$$(date +%s); \
	STAGE_DIR=$(ECO_STAGE) INPUT_DB=$(RELEASE_BUILD)/eco/eco.odb ECO_PLAN=$(ECO_STAGE)/plan.tcl \
	  FLOW_SDC=$(FLOW_SDC) ECO_NAME=$(ECO) $(PNR) eco/eco_layout.tcl > $(ECO_STAGE)/$(ECO).log 2>&1 \
	  || { tail -n 40 $(ECO_STAGE)/$(ECO).log; exit 1; }; \
	grep '^eco:' $(ECO_STAGE)/$(ECO).log; \
	echo "$(ECO): $$(( $$(date +%s) - start )) s"

$(ECO_GDS): $(ECO_DB) flow/gds.py
	cp $(ECO_STAGE)/$(ECO).def $(ECO_STAGE)/$(TOP).def
	$(PYTHON_EXE) flow/gds.py $(ECO_STAGE)/$(TOP).def $@ > $(ECO_STAGE)/gds.log 2>&1 \
	  || { tail -n 20 $(ECO_STAGE)/gds.log; exit 1; }

eco: $(ECO_GDS)

# the ECO adds no register, so the scan chains are release 1.0's
$(ECO_SCAN_REPORT): $(RELEASE_BUILD)/eco/eco.odb
	@mkdir -p $(@D)
	cp $(RELEASE_BUILD)/scan_stitch/scan_chains.txt $@

eco-views: $(ECO_GDS)
	@$(ECO_MAKE) views $(ECO_VIEW_ARGS)

# release 1.1's timing models against its flat block, on the sign-off's parasitics
eco-liberty-check: $(ECO_GDS)
	@$(ECO_MAKE) liberty-check $(ECO_VIEW_ARGS)

# the patched design's bench, which CI runs beside release 1.0's; coverage and mutants of the
# patched design are left to the whole sign-off
ECO_CI_CHECKS ?= lock,design,bench
eco-bench: $(ECO_DESIGN) power-views
	$(SIGNOFF) run $(ECO_CONFIG) --only $(ECO_CI_CHECKS) -j $(THREADS) --out $(ECO_BUILD)/ci

eco-signoff-inputs: $(ECO_GDS) eco-views power-views $(ECO_SCAN_REPORT)

# proof of the ECO's final netlist against the patched RTL, scan held off, in two steps
# The final netlist keeps release 1.0's gates around the patched ones, so neither synthesis's
# stages lead a direct proof to an answer. The patched synthesis is proved against the
# patched RTL, then the final netlist against that synthesis with registers paired by name.
ECO_EQ := $(ECO_BUILD)/equivalence
ECO_RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN))
ECO_EQ_JOB = sed -e 's|@TOP@|$(TOP)|g' -e 's|@THREADS@|$(THREADS)|' -e "s|@LIBS@|$(EQ_LIBS)|"

eco-equivalence: $(ECO_GDS)
	@rm -rf $(ECO_EQ) && mkdir -p $(ECO_EQ)/synth/in $(ECO_EQ)/layout/in
	$(EQUIV_REF) $(addprefix --lib ,$(SS_LIBS)) -o $(ECO_EQ)/synth/in/ref.v --findings $(ECO_EQ)/synth/in/ref.found \
	  $(ECO_RTL_FILES) > $(ECO_EQ)/ref.log 2>&1
	TOP=$(TOP) INPUT_NETLIST=$(ECO_BUILD)/synth/$(TOP).v NETLIST=$(ECO_EQ)/synth/in/netlist.v \
	  $(PNR) eco/synth_proof_netlist.tcl > $(ECO_EQ)/synth_netlist.log 2>&1
	INPUT_DB=$(ECO_DB) NETLIST=$(ECO_EQ)/layout/in/netlist.v $(PNR) flow/proof_netlist.tcl > $(ECO_EQ)/netlist.log 2>&1
	cp -r $(ECO_BUILD)/synth/stages $(ECO_EQ)/synth/in/stages
	cp $(ECO_EQ)/synth/in/netlist.v $(ECO_EQ)/layout/in/golden.v
	$(ECO_EQ_JOB) $(EQUIV_JOB) > $(ECO_EQ)/synth/job.yaml
	$(ECO_EQ_JOB) $(EQUIV_NETLIST_JOB) > $(ECO_EQ)/layout/job.yaml
	cd $(ECO_EQ)/synth && cd "$$(pwd -P)" && $(EQUIV) job.yaml
	cd $(ECO_EQ)/layout && cd "$$(pwd -P)" && $(EQUIV) job.yaml

# The patch's bench test must fail on release 1.0's RTL: the patched model and bench are built
# with the released RTL and run +test=noise_clamp, which writes negative values to every
# guarded register and fits tracks with them.
ECO_UNPATCHED := $(ECO_BUILD)/unpatched_bench
ECO_PATCHED_BENCH = $(ECO_SOURCE)/patched/model/trf_model.sv $(ECO_SOURCE)/patched/tb/medora_trf_tb.sv

eco-test-fails: $(ECO_DESIGN)
	@rm -rf $(ECO_UNPATCHED) && mkdir -p $(ECO_UNPATCHED)
	@$(CELL_MODELS) $(addprefix --cell ,$(RTL_CELLS)) -o $(ECO_UNPATCHED)/cells.v > /dev/null
	$(VERILATE) --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --top-module medora_trf_tb --Mdir $(ECO_UNPATCHED) -o bench \
	  $(ECO_UNPATCHED)/cells.v flow/ir/sim_models.v tb/macros/fakeram7_64x256.v $(RTL_FILES) $(ECO_PATCHED_BENCH) \
	  > $(ECO_UNPATCHED)/build.log 2>&1 || { grep -m 20 Error $(ECO_UNPATCHED)/build.log; exit 1; }
	@$(ECO_UNPATCHED)/bench +test=noise_clamp +seed=1 > $(ECO_UNPATCHED)/noise_clamp.log 2>&1 || true
	@if ! grep -q 'BENCH FAIL' $(ECO_UNPATCHED)/noise_clamp.log; then \
	  echo "the noise_clamp test did not fail on release 1.0's RTL"; exit 1; fi
	@grep -m 3 '^ERROR' $(ECO_UNPATCHED)/noise_clamp.log
	@grep 'BENCH FAIL' $(ECO_UNPATCHED)/noise_clamp.log
	@grep -q 'P_yy got 800000 want 0' $(ECO_UNPATCHED)/noise_clamp.log
	@echo "noise_clamp: fails on release 1.0's RTL, as it must"

# Release 3.0: the low-power base of the 1002 MHz part, with release 2.2's function
#
# Release 1.0's sources are copied into the base's build folder, and the check hold patch,
# the clamp patch, the negative gate patch and the base's own power patches (lowpower/*.patch, in name order) are
# applied to the copy in that order. The flow runs there at the grade's period with the spare
# groups of release 2.1 and the base's own settings (lowpower/settings) read last. Released
# builds are not touched.

LP_NAME := $(TOP)_lp
LP_BUILD := build/$(LP_NAME)
LP_PATCHES := $(ECO2_PATCHES) $(sort $(wildcard lowpower/*.patch))
LP_SOURCE := $(LP_BUILD)/source
LP_DESIGN := $(LP_BUILD)/design.json
LP_CONFIG := signoff/$(LP_NAME).toml
LP_SIGNOFF_OUT ?= build/signoff/$(LP_NAME)
LP_RELEASE_OUT ?= build/signoff/$(LP_NAME)_release
LP_SETTINGS := speed/settings spare/settings lowpower/settings

LP_MAKE = $(MAKE) --no-print-directory BUILD=$(LP_BUILD) DESIGN_JSON=$(LP_DESIGN) \
	CLK_PERIOD_PS=$(GRADE_PERIOD_PS) GRADE_SETTINGS="$(LP_SETTINGS)" SPARES=1 \
	SIGNOFF_CONFIG=$(LP_CONFIG) SIGNOFF_OUT=$(LP_SIGNOFF_OUT) PIN_SOURCE=$(RELEASE_PINS) \
	VIEWS_PARASITICS=signoff IR_DIR=$(LP_BUILD)/ir BENCH_ARGS=+period_ns=$(GRADE_PERIOD_NS)

.PHONY: lp-source lp lp-bench lp-mutants lp-ci lp-signoff-inputs lp-signoff lp-equivalence \
	lp-equivalence-fails release-3.0

# patched copy of release 1.0's sources
$(LP_SOURCE)/inputs.sha: FORCE
	@{ sha256sum $(LP_PATCHES) speed/grade_design.py design.json; \
	  find rtl model tb -type f | LC_ALL=C sort | xargs sha256sum; } | $(STAMP) $@

$(LP_DESIGN): $(LP_SOURCE)/inputs.sha
	@rm -rf $(LP_SOURCE)/patched && mkdir -p $(LP_SOURCE)/patched
	@cp -r rtl model tb design.json $(LP_SOURCE)/patched/
	@for patch in $(LP_PATCHES); do \
	  echo "patch $$patch"; \
	  patch -p1 --quiet --no-backup-if-mismatch -d $(LP_SOURCE)/patched < $$patch || exit 1; \
	done
	python3 speed/grade_design.py $(LP_SOURCE)/patched/design.json $(LP_SOURCE)/patched \
	  $(GRADE_PERIOD_NS) > $@

lp-source: $(LP_DESIGN)

lp: $(LP_DESIGN) $(RELEASE_PINS)
	@$(LP_MAKE) gds

# make lp-STAGE runs STAGE in the base's folder (lp-synth, lp-place_global, lp-views, ...)
lp-%: $(LP_DESIGN) $(RELEASE_PINS) FORCE
	@$(LP_MAKE) $*

# the base's bench and coverage, and its mutants in a run of their own
LP_CI_CHECKS ?= lock,design,bench,coverage
lp-bench: $(LP_DESIGN) power-views
	$(SIGNOFF) run $(LP_CONFIG) --only $(LP_CI_CHECKS) -j $(THREADS) --out $(LP_BUILD)/ci

lp-mutants: $(LP_DESIGN) power-views
	$(SIGNOFF) run $(LP_CONFIG) --only mutants -j $(THREADS) --out $(LP_BUILD)/ci_mutants

# the frozen table compares the base with release 1.0's final DEF
lp-signoff-inputs: $(LP_DESIGN) $(RELEASE_PINS) build/$(TOP)/final/$(TOP).gds power-views
	@$(LP_MAKE) gds views

lp-signoff: lp-signoff-inputs
	@failed=0; \
	$(call signoff_level,release 3.0 ($(LP_NAME)),$(LP_CONFIG),$(LP_SIGNOFF_OUT),$(LP_BUILD)/checks,$(LP_MAKE),$(LP_NAME)_); \
	exit $$failed

release-3.0: lp-signoff-inputs
	$(SIGNOFF) run $(LP_CONFIG) --release -j $(THREADS) --out $(LP_RELEASE_OUT)

# proof of a stage's netlist against the base's patched RTL, scan held off; the spare flops
# have no RTL partner, so the proof copy ties them low (eco/tie_spare_flops.py checks that
# only scan inputs and scan-out gates read them)
LP_PROOF_STAGE ?= eco
LP_EQ := $(LP_BUILD)/equivalence
LP_RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(LP_DESIGN))
lp-equivalence: $(LP_DESIGN) $(RELEASE_PINS)
	@$(LP_MAKE) $(LP_BUILD)/$(LP_PROOF_STAGE)/$(LP_PROOF_STAGE).odb
	@rm -rf $(LP_EQ) && mkdir -p $(LP_EQ)/in
	$(EQUIV_REF) $(addprefix --lib ,$(SS_LIBS)) -o $(LP_EQ)/in/ref.v --findings $(LP_EQ)/in/ref.found \
	  $(LP_RTL_FILES) > $(LP_EQ)/ref.log 2>&1
	INPUT_DB=$(LP_BUILD)/$(LP_PROOF_STAGE)/$(LP_PROOF_STAGE).odb NETLIST=$(LP_EQ)/in/layout.v \
	  $(PNR) flow/proof_netlist.tcl > $(LP_EQ)/netlist.log 2>&1
	python3 eco/tie_spare_flops.py $(LP_EQ)/in/layout.v -o $(LP_EQ)/in/netlist.v
	cp -r $(LP_BUILD)/synth/stages $(LP_EQ)/in/stages
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@THREADS@|$(THREADS)|' -e "s|@LIBS@|$(EQ_LIBS)|" $(EQUIV_JOB) > $(LP_EQ)/job.yaml
	cd $(LP_EQ) && cd "$$(pwd -P)" && $(EQUIV) job.yaml

# the own checks on the base's layout, as the sign-off runs them (make lp-own-floorplan, ...)
lp-own-%: $(LP_DESIGN) $(RELEASE_PINS) FORCE
	@$(LP_MAKE) own-$*

# the base's flow through scan stitching with the floorplan, spare and scan checks and their
# failing inputs, its shift and reset simulations, the early sign-off on its placed DEF and
# the proof of its placed netlist, for CI
lp-ci: $(LP_DESIGN) $(RELEASE_PINS)
	$(LP_MAKE) ci-flow check-floorplan-fails check-spare-fails CHECK_STAGE=scan_stitch
	$(LP_MAKE) scan-shift scan-shift-fails spare-scan-fails reset-sim reset-sim-fails SIM_STAGE=scan_stitch
	$(LP_MAKE) early EARLY_STAGE=scan_stitch
	$(MAKE) --no-print-directory lp-equivalence LP_PROOF_STAGE=scan_stitch
	@echo "lp ci: passed"

# the sustained workload's power of the base, and its power reports against release 2.2
.PHONY: lp-workload-power lp-measure
lp-workload-power:
	@$(call workload_power,$(LP_CONFIG),$(LP_NAME)_workload)

LP_MEASURE = MEASURE_DIR=$(LP_BUILD)/measure POWER_RUN=$(LP_POWER_RUN) WORKLOAD_RUN=build/signoff/$(LP_NAME)_workload \
	POWER_DEF=$(LP_BUILD)/final/$(TOP).def POWER_LIMITS=signoff/$(LP_NAME).limits.toml \
	CLOCK_DB=$(LP_BUILD)/eco/eco.odb MEASURE_SETTINGS="$(LP_SETTINGS)"
LP_POWER_RUN ?= $(LP_SIGNOFF_OUT)
lp-measure:
	@$(MAKE) --no-print-directory power-groups clock-tree-report hold-cell-report $(LP_MEASURE)
	@$(MAKE) --no-print-directory power-groups $(LP_MEASURE) POWER_RUN=build/signoff/$(LP_NAME)_workload

# setup slack at SS of the 192 per-track gates' enables on the base's routed database; each
# must keep 100 ps against its own gate's clock arrival
GATE_ENABLE_FLOOR := 100
.PHONY: lp-gate-slack
lp-gate-slack: $(LP_DESIGN) $(RELEASE_PINS)
	@$(LP_MAKE) $(LP_BUILD)/eco/eco.odb
	@mkdir -p $(LP_BUILD)/checks
	@STAGE_DIR=$(LP_BUILD)/checks INPUT_DB=$(LP_BUILD)/eco/eco.odb FLOW_SDC=$(FLOW_SDC) GATE_ENABLE_FLOOR=$(GATE_ENABLE_FLOOR) \
	  CLK_PERIOD_PS=$(GRADE_PERIOD_PS) GRADE_SETTINGS="$(LP_SETTINGS)" \
	  $(PNR) lowpower/gate_enable_slack.tcl > $(LP_BUILD)/checks/gate_enable_slack.log 2>&1 \
	  || { tail -n 20 $(LP_BUILD)/checks/gate_enable_slack.log; exit 1; }
	@grep '^gate enable' $(LP_BUILD)/checks/gate_enable_slack.log
	@! grep -q 'FAIL' $(LP_BUILD)/checks/gate_enable_slack.log

# the check must fail where the floor lies above the worst enable's slack
.PHONY: lp-gate-slack-fails
lp-gate-slack-fails:
	@if $(MAKE) --no-print-directory lp-gate-slack GATE_ENABLE_FLOOR=500 > $(LP_BUILD)/checks/gate_enable_fails.log 2>&1; then \
	  echo "gate enable: passed with a floor of 500 ps"; exit 1; fi
	@grep 'FAIL' $(LP_BUILD)/checks/gate_enable_slack.log
	@echo "gate enable: fails with a floor of 500 ps, as it must"

# the run record's picture of the base's routed layout, with the per-track gates marked
.PHONY: lp-picture
lp-picture: $(LP_DESIGN) $(RELEASE_PINS)
	@$(LP_MAKE) $(LP_BUILD)/final/$(TOP).gds
	$(PYTHON_EXE) lowpower/gate_picture.py $(LP_BUILD)/final/$(TOP).def runs/img/lp_routed.png

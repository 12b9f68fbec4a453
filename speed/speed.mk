# Release 2.0: the 1002 MHz speed grade of release 1.1, in release 1.0's outline and pins
#
# Release 1.0's sources are copied into the grade's build folder and the check hold patch and
# the clamp patch of release 1.1 are applied to the copy, followed by the grade's own patches (speed/*.patch) in
# name order. The whole flow then runs there at the grade's period, with the grade's own
# settings by stage (speed/settings) read after the released ones. Releases 1.0 and 1.1 keep
# their folders, sources and settings.

GRADE := 1002
GRADE_NAME := $(TOP)_$(GRADE)
GRADE_BUILD := build/$(GRADE_NAME)
GRADE_PERIOD_PS := 998
GRADE_PERIOD_NS := 0.998
GRADE_PATCHES := $(CHECK_PATCH) $(ECO_PATCH) $(sort $(wildcard speed/*.patch))
GRADE_SOURCE := $(GRADE_BUILD)/source
GRADE_DESIGN := $(GRADE_BUILD)/design.json
GRADE_CONFIG := signoff/$(GRADE_NAME).toml
GRADE_SIGNOFF_OUT ?= build/signoff/$(GRADE_NAME)
# pins, with their layers and shapes, are release 1.0's
RELEASE_PINS := build/$(TOP)/floorplan/floorplan.def

GRADE_VIEW_ARGS := VIEWS_PARASITICS=signoff IR_DIR=$(GRADE_BUILD)/ir BENCH_ARGS=+period_ns=$(GRADE_PERIOD_NS)

# the grade's own targets run in a make of their own, on its folder, design and period:
# make grade-STAGE runs STAGE there (grade-synth, grade-place_global, grade-views, ...)
GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) DESIGN_JSON=$(GRADE_DESIGN) \
	CLK_PERIOD_PS=$(GRADE_PERIOD_PS) GRADE_SETTINGS=speed/settings SIGNOFF_CONFIG=$(GRADE_CONFIG) \
	SIGNOFF_OUT=$(GRADE_SIGNOFF_OUT) PIN_SOURCE=$(RELEASE_PINS) $(GRADE_VIEW_ARGS)

.PHONY: grade-source grade grade-bench grade-mutants grade-signoff grade-signoff-inputs grade-ci

# patched copy of release 1.0's sources
$(GRADE_SOURCE)/inputs.sha: FORCE
	@{ sha256sum $(GRADE_PATCHES) speed/grade_design.py design.json; \
	  find rtl model tb -type f | LC_ALL=C sort | xargs sha256sum; } | $(STAMP) $@

$(GRADE_DESIGN): $(GRADE_SOURCE)/inputs.sha
	@rm -rf $(GRADE_SOURCE)/patched && mkdir -p $(GRADE_SOURCE)/patched
	@cp -r rtl model tb design.json $(GRADE_SOURCE)/patched/
	@for patch in $(GRADE_PATCHES); do \
	  echo "patch $$patch"; \
	  patch -p1 --quiet --no-backup-if-mismatch -d $(GRADE_SOURCE)/patched < $$patch || exit 1; \
	done
	python3 speed/grade_design.py $(GRADE_SOURCE)/patched/design.json $(GRADE_SOURCE)/patched \
	  $(GRADE_PERIOD_NS) > $@

grade-source: $(GRADE_DESIGN)

# release 1.0's floorplan is written with its database
$(RELEASE_PINS): build/$(TOP)/floorplan/floorplan.odb ;

grade: $(GRADE_DESIGN) $(RELEASE_PINS)
	@$(GRADE_MAKE) gds

grade-%: $(GRADE_DESIGN) $(RELEASE_PINS) FORCE
	@$(GRADE_MAKE) $*

# the grade's bench and coverage, and its mutants, which CI runs beside release 1.0's checks
# The mutant pass is a sign-off run of its own: in one run's core pool its bench build waited
# for the bench and coverage builds, each 12 to 17 minutes of one compiler process.
GRADE_CI_CHECKS ?= lock,design,bench,coverage
grade-bench: $(GRADE_DESIGN) power-views
	$(SIGNOFF) run $(GRADE_CONFIG) --only $(GRADE_CI_CHECKS) -j $(THREADS) --out $(GRADE_BUILD)/ci

grade-mutants: $(GRADE_DESIGN) power-views
	$(SIGNOFF) run $(GRADE_CONFIG) --only mutants -j $(THREADS) --out $(GRADE_BUILD)/ci_mutants

# the frozen table compares the grade with release 1.0's final DEF
grade-signoff-inputs: $(GRADE_DESIGN) $(RELEASE_PINS) build/$(TOP)/final/$(TOP).gds power-views
	@$(GRADE_MAKE) gds views

grade-signoff: grade-signoff-inputs
	@failed=0; \
	$(call signoff_level,release 2.0 ($(GRADE_NAME)),$(GRADE_CONFIG),$(GRADE_SIGNOFF_OUT),$(GRADE_BUILD)/checks,$(GRADE_MAKE),$(GRADE_NAME)_); \
	exit $$failed

# the grade's flow through scan stitching with its checks, its shift and reset simulations,
# the early sign-off on its placed DEF and the proof of its placed netlist, for CI
grade-ci: $(GRADE_DESIGN) $(RELEASE_PINS)
	$(GRADE_MAKE) ci-flow CHECK_STAGE=scan_stitch
	$(GRADE_MAKE) scan-shift reset-sim SIM_STAGE=scan_stitch
	$(GRADE_MAKE) early EARLY_STAGE=scan_stitch
	$(GRADE_MAKE) equivalence PROOF_STAGE=scan_stitch
	@echo "grade ci: passed"

# the hold cells that the ECO stage's repair added, by endpoint group and mode, with the
# slack of their endpoints before and after it and the skew on each group
# (runs/speed_hold.rst reads it)
HOLD_REPORT := $(GRADE_BUILD)/checks/hold_cells.txt
HOLD_MARGIN = $(shell echo 'source flow/kit.tcl; set env(GRADE_SETTINGS) speed/settings; load_settings eco; puts $$eco_hold_margin' | tclsh)

.PHONY: grade-hold-report
grade-hold-report: $(GRADE_DESIGN) $(RELEASE_PINS)
	@$(GRADE_MAKE) gds
	@for stage in route_detail eco; do \
	  STAGE_DIR=$(GRADE_BUILD)/checks HOLD_OUT=$(GRADE_BUILD)/checks/hold_$$stage \
	  INPUT_DB=$(GRADE_BUILD)/$$stage/$$stage.odb FLOW_SDC=$(FLOW_SDC) CLK_PERIOD_PS=$(GRADE_PERIOD_PS) \
	  GRADE_SETTINGS=speed/settings $(PNR) speed/hold_cells.tcl > $(GRADE_BUILD)/checks/hold_$$stage.log 2>&1 \
	    || { tail -n 20 $(GRADE_BUILD)/checks/hold_$$stage.log; exit 1; }; \
	done
	python3 speed/hold_cells.py $(GRADE_BUILD)/checks/hold_route_detail $(GRADE_BUILD)/checks/hold_eco \
	  --margin $(HOLD_MARGIN) --label "of the grade's ECO stage" > $(HOLD_REPORT)
	@cat $(HOLD_REPORT)

# leakage at TT of the grade's routed database, by threshold voltage
.PHONY: grade-leakage
grade-leakage: $(GRADE_DESIGN) $(RELEASE_PINS)
	@$(GRADE_MAKE) gds
	@INPUT_DB=$(GRADE_BUILD)/eco/eco.odb $(PNR) speed/leakage.tcl > $(GRADE_BUILD)/checks/leakage.log 2>&1 \
	  || { tail -n 20 $(GRADE_BUILD)/checks/leakage.log; exit 1; }
	@grep '^leakage' $(GRADE_BUILD)/checks/leakage.log

# Release 2.1: the speed grade's production base, with spare-cell groups
#
# Release 2.0's patched sources, period, settings and slot, built in a folder of its own with
# the spare stage ahead of global placement and the base's own settings (spare/settings) read
# after the grade's. Release 2.0's build is not touched.

SPARE_NAME := $(TOP)_spare
SPARE_BUILD := build/$(SPARE_NAME)
SPARE_CONFIG := signoff/$(SPARE_NAME).toml
SPARE_SIGNOFF_OUT ?= build/signoff/$(SPARE_NAME)

SPARE_MAKE = $(MAKE) --no-print-directory BUILD=$(SPARE_BUILD) DESIGN_JSON=$(GRADE_DESIGN) \
	CLK_PERIOD_PS=$(GRADE_PERIOD_PS) GRADE_SETTINGS="speed/settings spare/settings" SPARES=1 \
	SIGNOFF_CONFIG=$(SPARE_CONFIG) SIGNOFF_OUT=$(SPARE_SIGNOFF_OUT) PIN_SOURCE=$(RELEASE_PINS) \
	VIEWS_PARASITICS=signoff IR_DIR=$(SPARE_BUILD)/ir BENCH_ARGS=+period_ns=$(GRADE_PERIOD_NS)

.PHONY: spare-base spare-signoff spare-signoff-inputs spare-ci

spare-base: $(GRADE_DESIGN) $(RELEASE_PINS)
	@$(SPARE_MAKE) gds

# make spare-STAGE runs STAGE in the base's folder (spare-place_global, spare-views, ...)
spare-%: $(GRADE_DESIGN) $(RELEASE_PINS) FORCE
	@$(SPARE_MAKE) $*

# the base's flow through scan stitching with its checks, the spare checks' failing inputs, its
# shift and reset simulations and the early sign-off on its placed DEF, for CI
spare-ci: $(GRADE_DESIGN) $(RELEASE_PINS)
	$(SPARE_MAKE) ci-flow check-spare-fails CHECK_STAGE=scan_stitch
	$(SPARE_MAKE) scan-shift spare-scan-fails reset-sim SIM_STAGE=scan_stitch
	$(SPARE_MAKE) early EARLY_STAGE=scan_stitch
	@echo "spare ci: passed"

# the frozen table compares the base with release 1.0's final DEF
spare-signoff-inputs: $(GRADE_DESIGN) $(RELEASE_PINS) build/$(TOP)/final/$(TOP).gds power-views
	@$(SPARE_MAKE) gds views

# setup slack at SS of the control units' endpoints on the base's routed database, and of the
# configuration registers' clock-gate enables and the unknown count
.PHONY: spare-control-slack
spare-control-slack: spare-base
	@mkdir -p $(SPARE_BUILD)/checks
	@STAGE_DIR=$(SPARE_BUILD)/checks INPUT_DB=$(SPARE_BUILD)/eco/eco.odb FLOW_SDC=$(FLOW_SDC) \
	  CLK_PERIOD_PS=$(GRADE_PERIOD_PS) GRADE_SETTINGS="speed/settings spare/settings" \
	  $(PNR) spare/control_slack.tcl > $(SPARE_BUILD)/checks/control_slack.log 2>&1 \
	  || { tail -n 20 $(SPARE_BUILD)/checks/control_slack.log; exit 1; }
	@grep -E '^(control|enable|count) ' $(SPARE_BUILD)/checks/control_slack.log

# the spare-cell map of the integration notes, from release 2.2's final DEF, which shows the
# groups of release 2.1 and the cells that ECO 2 took
.PHONY: integration-spares
integration-spares: integration-run-named
	python3 spare/spare_map.py $(ECO2_STAGE)/$(TOP).def --run "$(NOTES_RUN)" \
	  --eco-spares $(ECO2_STAGE)/spares.txt --eco-nets $(ECO2_STAGE)/nets.txt -o doc/integration_spares.rst

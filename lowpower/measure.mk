# Release 2.2 as the low-power base finds it. The targets read sign-off runs and layouts that
# exist already and build none of them.

MEASURE_DIR ?= $(BUILD)/measure
MEASURE_SETTINGS := speed/settings spare/settings
POWER_RUN ?= $(ECO2_RELEASE_OUT)
WORKLOAD_RUN ?= build/signoff/$(ECO2)_workload
POWER_DEF ?= $(ECO2_STAGE)/$(TOP).def
POWER_LIMITS ?= signoff/$(GRADE_NAME).limits.toml
POWER_REPORT = $(MEASURE_DIR)/power_$(notdir $(POWER_RUN))

.PHONY: power-groups power-groups-fails clock-tree-report hold-cell-report

# groups of one run: $(call power_groups,RUN,OUTPUT)
power_groups = GRADE_SETTINGS="$(MEASURE_SETTINGS)" python3 lowpower/power_groups.py $(1) $(POWER_DEF) --limits $(POWER_LIMITS) -o $(2)

power-groups:
	@mkdir -p $(MEASURE_DIR)
	@$(call power_groups,$(POWER_RUN),$(POWER_REPORT)) || { cat $(POWER_REPORT).txt 2> /dev/null; exit 1; }
	@cat $(POWER_REPORT).txt

# the group script must refuse a power report cut short and one with a clock buffer re-labelled
POWER_DAMAGED = $(MEASURE_DIR)/damaged
RELABEL := s/^clock_trunk_root\tBUFx16f_ASAP7_75t_L\t/clock_trunk_root\tBUFx12f_ASAP7_75t_L\t/
power-groups-fails:
	@rm -rf $(POWER_DAMAGED) && mkdir -p $(POWER_DAMAGED)/short/power $(POWER_DAMAGED)/relabelled/power
	@cp $(POWER_RUN)/report.json $(POWER_DAMAGED)/short/
	@cp $(POWER_RUN)/report.json $(POWER_DAMAGED)/relabelled/
	@head -n -1000 $(POWER_RUN)/power/instances.tsv > $(POWER_DAMAGED)/short/power/instances.tsv
	@sed '$(RELABEL)' $(POWER_RUN)/power/instances.tsv > $(POWER_DAMAGED)/relabelled/power/instances.tsv
	@! cmp -s $(POWER_RUN)/power/instances.tsv $(POWER_DAMAGED)/relabelled/power/instances.tsv
	@for damage in short relabelled; do \
	  if $(call power_groups,$(POWER_DAMAGED)/$$damage,$(POWER_DAMAGED)/$$damage/groups) 2> $(POWER_DAMAGED)/$$damage.log; then \
	    echo "power groups passed a damaged power report ($$damage)"; exit 1; fi; \
	  cat $(POWER_DAMAGED)/$$damage.log; \
	done
	@grep -q 'FAIL, the power report and the DEF differ: 0 instances only in the report, 1000 only in the DEF' \
	  $(POWER_DAMAGED)/short.log
	@grep -q 'FAIL, clock_trunk_root is BUFx12f_ASAP7_75t_L in the power report and BUFx16f_ASAP7_75t_L in the DEF' \
	  $(POWER_DAMAGED)/relabelled.log
	@echo "power groups: fails on a power report cut short and on a re-labelled cell, as it must"

# The three corners read the same database, each with its own parasitics and libraries. The
# clock power comes from the power groups of POWER_RUN.
CLOCK_DB ?= $(ECO2_DB)
CLOCK_SPEF_DIR ?= $(POWER_RUN)/parasitics
CLOCK_CORNERS := SS TT FF
clock-tree-report:
	@mkdir -p $(MEASURE_DIR)
	@rm -f $(CLOCK_CORNERS:%=$(MEASURE_DIR)/clock_tree_%.tsv)
	@$(call power_groups,$(POWER_RUN),$(POWER_REPORT))
	@for corner in $(CLOCK_CORNERS); do \
	  CLOCK_CORNER=$$corner CLOCK_SPEF=$(CLOCK_SPEF_DIR)/$$corner.spef CLOCK_OUT=$(MEASURE_DIR)/clock_tree_$$corner.tsv \
	  INPUT_DB=$(CLOCK_DB) FLOW_SDC=$(FLOW_SDC) CLK_PERIOD_PS=$(GRADE_PERIOD_PS) GRADE_SETTINGS="$(MEASURE_SETTINGS)" \
	    $(PNR) lowpower/clock_tree.tcl > $(MEASURE_DIR)/clock_tree_$$corner.log 2>&1 \
	    || { tail -n 20 $(MEASURE_DIR)/clock_tree_$$corner.log; exit 1; }; \
	  grep '^clock tree at' $(MEASURE_DIR)/clock_tree_$$corner.log; \
	done
	@python3 lowpower/clock_tree.py $(CLOCK_CORNERS:%=$(MEASURE_DIR)/clock_tree_%.tsv) \
	  --power $(POWER_REPORT).json -o $(MEASURE_DIR)/clock_tree.txt
	@cat $(MEASURE_DIR)/clock_tree.txt

HOLD_RUNS ?= virus=$(POWER_RUN) workload=$(WORKLOAD_RUN)
hold-cell-report:
	@mkdir -p $(MEASURE_DIR)
	@GRADE_SETTINGS="$(MEASURE_SETTINGS)" PYTHONDONTWRITEBYTECODE=1 python3 lowpower/hold_cells.py $(POWER_DEF) $(HOLD_RUNS) \
	  -o $(MEASURE_DIR)/hold_cells.txt
	@cat $(MEASURE_DIR)/hold_cells.txt

# The sustained workload's power of a level is a power-only sign-off run of a copy of the level's
# configuration, written with the workload's window in place of the virus's:
# $(call workload_power,CONFIG,NAME), which leaves its run in build/signoff/NAME
WORKLOAD_CONFIGS := build/signoff/configs
define workload_power
	mkdir -p $(WORKLOAD_CONFIGS); \
	sed -e 's/^workload = "test=virus"$$/workload = "test=workload"/' \
	  -e 's/^from_ns = "virus_from_ns"$$/from_ns = "workload_from_ns"/' \
	  -e 's/^to_ns = "virus_to_ns"$$/to_ns = "workload_to_ns"/' $(1) > $(WORKLOAD_CONFIGS)/$(2).toml; \
	test "$$(diff $(1) $(WORKLOAD_CONFIGS)/$(2).toml | grep -c '^>')" = 3 \
	  || { echo "workload power: $(1) does not name the virus's test and window once each"; exit 1; }; \
	$(SIGNOFF) run $(WORKLOAD_CONFIGS)/$(2).toml --only power -j $(THREADS) --out build/signoff/$(2)
endef

.PHONY: eco2-workload-power
eco2-workload-power:
	@$(call workload_power,$(ECO2_CONFIG),$(ECO2)_workload)

# register groups' activity in the virus and workload windows, from a probe bound into the sign-off bench
REGISTER_DESIGN ?= build/$(TOP)_eco2/design.json
REGISTER_NETLIST ?= build/$(TOP)_eco2/synth/$(TOP).v
REGISTER_DIR ?= $(BUILD)/registers
REGISTER_PERIOD_NS ?= $(GRADE_PERIOD_NS)
REGISTER_TESTS ?= virus workload
REGISTER_JOBS ?= 4
REGISTER_TIMEOUT ?= 1800
REGISTER_SCRIPT := tb/probes/register_groups.py

# vectors with one bit per track, whose bits are counted as elements of their own
REGISTER_TRACK_VECTORS ?= u_pending_queue.head_cluster u_pending_queue.head_seed u_packet_unpacker.open_tracks \
	u_refit_scheduler.busy u_refit_scheduler.live u_refit_scheduler.finished_tracks

REGISTER_PROBE = $(REGISTER_DIR)/register_probe.sv
REGISTER_MAP = $(REGISTER_DIR)/register_map.json
REGISTER_BENCH = $(REGISTER_DIR)/bench/register_bench
REGISTER_LOGS = $(foreach test,$(REGISTER_TESTS),$(REGISTER_DIR)/$(test).log)
REGISTER_REPORT = $(REGISTER_DIR)/register_groups.txt
REGISTER_BROKEN = $(REGISTER_DIR)/broken

# the design's and bench's source files, their include folders, and the bench's top
REGISTER_QUERY = python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); b = d["bench"]; \
	print(" ".join({"files": d["files"] + b["files"], "inc": ["-I" + i for i in d.get("inc", []) + b.get("inc", [])], \
	"top": [b["top"]]}[sys.argv[2]]))'

.PHONY: register-groups register-groups-fails

# the design description is only read, because a release's own rule for it would patch its sources anew
$(REGISTER_DIR)/inputs.sha: FORCE
	@test -f $(REGISTER_DESIGN) || { echo "register groups: no design description $(REGISTER_DESIGN)"; exit 1; }
	@test -f $(REGISTER_NETLIST) || { echo "register groups: no netlist $(REGISTER_NETLIST)"; exit 1; }
	@files=$$($(REGISTER_QUERY) $(REGISTER_DESIGN) files); \
	{ echo "per-track vectors $(REGISTER_TRACK_VECTORS)"; echo "period $(REGISTER_PERIOD_NS) ns"; \
	  sha256sum $(REGISTER_DESIGN) $(REGISTER_NETLIST) $(REGISTER_SCRIPT) $(PROBE_MODELS) $$files; } | $(STAMP) $@

$(REGISTER_PROBE): $(REGISTER_DIR)/inputs.sha $(REGISTER_SCRIPT)
	python3 $(REGISTER_SCRIPT) probe --design $(REGISTER_DESIGN) --netlist $(REGISTER_NETLIST) \
	  --probe $@ --map $(REGISTER_MAP) $(addprefix --track-vector ,$(REGISTER_TRACK_VECTORS))

$(REGISTER_MAP): $(REGISTER_PROBE) ;

$(REGISTER_BENCH): $(REGISTER_PROBE)
	@$(CELL_MODELS) $(addprefix --cell ,$(RTL_CELLS)) -o $(REGISTER_DIR)/rtl_cells.v > /dev/null
	@files=$$($(REGISTER_QUERY) $(REGISTER_DESIGN) files); include=$$($(REGISTER_QUERY) $(REGISTER_DESIGN) inc); \
	top=$$($(REGISTER_QUERY) $(REGISTER_DESIGN) top); \
	start=$$(date +%s); \
	$(VERILATE) --binary --timing -j $(REGISTER_JOBS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module $$top --Mdir $(@D) -o $(@F) $$include \
	  $(REGISTER_DIR)/rtl_cells.v $(PROBE_MODELS) $$files $(REGISTER_PROBE) > $(REGISTER_DIR)/build.log 2>&1 \
	  || { grep -m 20 -i error $(REGISTER_DIR)/build.log; echo "register groups: the probe bench did not build"; exit 1; }; \
	echo "register bench build: $$(( $$(date +%s) - start )) s"

# a run that exits with an error or outlasts REGISTER_TIMEOUT seconds leaves no log
$(REGISTER_LOGS): $(REGISTER_DIR)/%.log: $(REGISTER_BENCH)
	@start=$$(date +%s); status=0; \
	timeout $(REGISTER_TIMEOUT) $(REGISTER_BENCH) +test=$* +period_ns=$(REGISTER_PERIOD_NS) > $@.run 2>&1 || status=$$?; \
	if [ $$status -ne 0 ]; then \
	  tail -n 20 $@.run; \
	  if [ $$status -eq 124 ]; then echo "register groups: the $* run timed out after $(REGISTER_TIMEOUT) s"; \
	  else echo "register groups: the $* run exited with $$status"; fi; \
	  exit 1; \
	fi; \
	mv $@.run $@; \
	echo "register $* run: $$(( $$(date +%s) - start )) s"

$(REGISTER_REPORT): $(REGISTER_LOGS) $(REGISTER_SCRIPT)
	python3 $(REGISTER_SCRIPT) report --map $(REGISTER_MAP) $(foreach test,$(REGISTER_TESTS),--log $(test)=$(REGISTER_DIR)/$(test).log) \
	  --period-ns $(REGISTER_PERIOD_NS) --text $@ --json $(basename $@).json > /dev/null

register-groups: $(REGISTER_REPORT)
	@cat $<

# the mapping must fail on a copy of the netlist whose first flop has a name that no RTL register has
register-groups-fails:
	@test -f $(REGISTER_NETLIST) || { echo "register groups: no netlist $(REGISTER_NETLIST)"; exit 1; }
	@rm -rf $(REGISTER_BROKEN) && mkdir -p $(REGISTER_BROKEN)
	@sed '0,/^\(\s*DFF\w* \\u_\w*\.\)\(\w*\[\)/s//\1mangled_\2/' $(REGISTER_NETLIST) > $(REGISTER_BROKEN)/netlist.v
	@! cmp -s $(REGISTER_NETLIST) $(REGISTER_BROKEN)/netlist.v
	@if python3 $(REGISTER_SCRIPT) probe --design $(REGISTER_DESIGN) --netlist $(REGISTER_BROKEN)/netlist.v \
	  --probe $(REGISTER_BROKEN)/register_probe.sv --map $(REGISTER_BROKEN)/register_map.json \
	  $(addprefix --track-vector ,$(REGISTER_TRACK_VECTORS)) > $(REGISTER_BROKEN)/probe.log 2>&1; then \
	  echo "register groups: passed a netlist with a mangled flop name"; exit 1; fi
	@cat $(REGISTER_BROKEN)/probe.log
	@grep -q 'FAIL: .* maps to no RTL register' $(REGISTER_BROKEN)/probe.log
	@echo "register groups: fails on a flop that maps to no RTL register, as it must"

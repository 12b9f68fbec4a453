# Simulation checks held off across a scan shift (eco/check_hold.patch)
#
# The patch holds each unit's hold of its functional assertions and the bench's test of the
# shift procedure. It is applied first to the copy of the sources that every level builds:
# release 1.0's copy here, which its sign-off reads, and those of releases 1.1 to 3.0 before
# their own patches. Release 1.0's flow synthesizes rtl/ as released; check-hold-synth shows
# that the patched copy synthesizes to the same bytes, and check-hold-fails that the test
# fails on the RTL without the hold.

CHECK_PATCH := eco/check_hold.patch
CHECK_SOURCE := build/$(TOP)/source
CHECK_DESIGN := build/$(TOP)/design.json
CHECK_SYNTH := build/$(TOP)_checked
CHECK_UNMENDED := $(CHECK_SYNTH)/unmended_bench

.PHONY: check-hold-source check-hold-synth check-hold-fails

$(CHECK_SOURCE)/inputs.sha: FORCE
	@{ sha256sum $(CHECK_PATCH) eco/patched_design.py design.json; \
	  find rtl model tb -type f | LC_ALL=C sort | xargs sha256sum; } | $(STAMP) $@

$(CHECK_DESIGN): $(CHECK_SOURCE)/inputs.sha
	@rm -rf $(CHECK_SOURCE)/patched && mkdir -p $(CHECK_SOURCE)/patched
	@cp -r rtl model tb design.json $(CHECK_SOURCE)/patched/
	patch -p1 --quiet --no-backup-if-mismatch -d $(CHECK_SOURCE)/patched < $(CHECK_PATCH)
	python3 eco/patched_design.py $(CHECK_SOURCE)/patched/design.json $(CHECK_SOURCE)/patched > $@

check-hold-source: $(CHECK_DESIGN)

# the patched copy's synthesis, byte for byte the netlist that release 1.0's flow synthesizes
check-hold-synth: $(CHECK_DESIGN) $(SYNTH_NETLIST)
	@$(MAKE) --no-print-directory BUILD=$(CHECK_SYNTH) DESIGN_JSON=$(CHECK_DESIGN) synth
	@cmp $(CHECK_SYNTH)/synth/$(TOP).v build/$(TOP)/synth/$(TOP).v \
	  || { echo "check hold: the patched sources synthesize to another netlist"; exit 1; }
	@echo "check hold: synthesis of the patched sources is byte-identical ($$(md5sum < $(SYNTH_NETLIST) | cut -c1-12))"

# The test must fail on the RTL without the hold: the patched bench is built with rtl/ and
# runs +test=reset, which enters the shift procedure with clusters in the engine.
check-hold-fails: $(CHECK_DESIGN)
	@rm -rf $(CHECK_UNMENDED) && mkdir -p $(CHECK_UNMENDED)
	@$(CELL_MODELS) $(addprefix --cell ,$(RTL_CELLS)) -o $(CHECK_UNMENDED)/cells.v > /dev/null
	$(VERILATE) --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --top-module medora_trf_tb --Mdir $(CHECK_UNMENDED) -o bench \
	  $(CHECK_UNMENDED)/cells.v flow/ir/sim_models.v tb/macros/fakeram7_64x256.v $(RTL_FILES) \
	  $(CHECK_SOURCE)/patched/model/trf_model.sv $(CHECK_SOURCE)/patched/tb/medora_trf_tb.sv \
	  > $(CHECK_UNMENDED)/build.log 2>&1 || { grep -m 20 Error $(CHECK_UNMENDED)/build.log; exit 1; }
	@$(CHECK_UNMENDED)/bench +test=reset +seed=1 +period_ns=1.0395 > $(CHECK_UNMENDED)/reset.log 2>&1 \
	  && { echo "the reset run passed on the RTL without the hold"; exit 1; } || true
	@grep -q '^reset 4 at cycle' $(CHECK_UNMENDED)/reset.log \
	  || { echo "the reset run stopped before the shift test"; tail -n 5 $(CHECK_UNMENDED)/reset.log; exit 1; }
	@grep -m 1 'Assertion failed in medora_trf_tb.dut.u_kalman_engine' $(CHECK_UNMENDED)/reset.log \
	  || { echo "the reset run failed, but not on the engine's issue-order check"; tail -n 5 $(CHECK_UNMENDED)/reset.log; exit 1; }
	@echo "check hold: the shift test fails on the RTL without the hold, as it must"

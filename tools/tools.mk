SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
EQUIV_TOOL ?= eqcheck

# synthesis: the script reads its settings from the environment
SYNTH = $(SYNTH_TOOL) tools/synth.tcl

# one layout stage: an OpenROAD-style Tcl script, run to its end
PNR = $(PNR_TOOL) -exit

# reference for the equivalence proof: the RTL as word-level cells, scan outputs removed
EQUIV_REF = $(SYNTH_TOOL) ref --top $(TOP) -G LANES=$(LANES) --remove-port scan_out
EQUIV = $(EQUIV_TOOL) --config
EQUIV_JOB = tools/eqcheck_job.yaml.in

# netlist against netlist, registers paired by name
EQUIV_NETLIST_JOB = tools/eqcheck_netlist_job.yaml.in

# netlist against netlist with registers free, for a layout whose spare flops have no partner
EQUIV_SPARE_JOB = tools/eqcheck_spare_job.yaml.in

VERSIONS = $(SYNTH_TOOL) --version; $(PNR_TOOL) -version; $(EQUIV_TOOL) --version; $(SIM_TOOL) --version

# four-state simulation of a file list at its top, cells and macros without timing
SIM_TOOL ?= poppy
SIM_SEED ?= 1
SIM_RUN = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(SIM_SEED) -nospecify --threads $(THREADS) --build-threads $(THREADS)

# two-state build of a bench, which takes Verilator's options
VERILATE = $(SIM_TOOL) verilate

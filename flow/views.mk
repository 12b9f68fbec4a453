# hand-off views of the final layout

# The source database is a variable, so that views of a copied layout can be built without
# the stage chain. Its GDS is looked for in the final/ folder beside its eco/ folder.
VIEWS_DB ?= $(BUILD)/eco/eco.odb
VIEWS_GDS ?= $(patsubst %/eco/eco.odb,%/final/$(TOP).gds,$(VIEWS_DB))
VIEWS := $(BUILD)/views
VIEWS_WORK := $(BUILD)/views_work
VIEW_CORNERS := ss tt ff
VIEW_KIT := flow/kit.tcl

# Parasitics of the views. flow: the router's extraction, written under the name of each
# corner (release 1.0). signoff: the extraction that the sign-off times at every corner, in
# one file. OpenROAD makes it from the DEF beside the database, since the router's own
# extraction reads more capacitance and OpenROAD cannot read the router's database.
VIEWS_PARASITICS ?= flow
VIEWS_DEF ?= $(VIEWS_DB:.odb=.def)
OPENROAD ?= openroad

ifeq ($(VIEWS_PARASITICS),flow)
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).spef)
view_spef = $(VIEWS)/$(TOP)_$(1).spef
else ifeq ($(VIEWS_PARASITICS),signoff)
VIEW_SPEFS := $(VIEWS)/$(TOP).spef
view_spef = $(VIEWS)/$(TOP).spef
else
$(error VIEWS_PARASITICS is flow or signoff, not '$(VIEWS_PARASITICS)')
endif

VIEW_FILES := $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).pg.v \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib) $(VIEW_SPEFS) \
	$(VIEWS)/func.sdc $(VIEWS)/shift.sdc

.PHONY: views views-signoff liberty-check liberty-check-fails

views: $(VIEW_FILES)
	@cd $(VIEWS) && ls -l $(notdir $(VIEW_FILES)) | awk '{ printf "%12d  %s\n", $$5, $$9 }'

# the sign-off reads the views of the layout it signs off
signoff: views

# runs a view script and keeps its log: $(call run_view,SCRIPT,LOG,VARIABLES[,TOOL])
define run_view
	@mkdir -p $(VIEWS) $(VIEWS_WORK)
	@start=$$(date +%s); \
	VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_WORK) VIEWS_TOP=$(TOP) $(3) \
	  $(or $(4),$(PNR)) flow/views/$(1).tcl > $(VIEWS_WORK)/$(2).log 2>&1 || { tail -n 30 $(VIEWS_WORK)/$(2).log; exit 1; }; \
	echo "$(2): $$(( $$(date +%s) - start )) s"
endef

$(VIEWS)/$(TOP).gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(TOP).lef: $(VIEWS_DB) flow/views/lef.tcl $(VIEW_KIT)
	$(call run_view,lef,lef,VIEWS_LEF=$@)

$(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).pg.v &: $(VIEWS_DB) flow/views/netlist.tcl $(VIEW_KIT)
	$(call run_view,netlist,netlist,VIEWS_NETLIST=$(VIEWS)/$(TOP).v VIEWS_PG_NETLIST=$(VIEWS)/$(TOP).pg.v)

# The kit has one set of extraction rules, so the three files hold the same extraction. The
# files of the other mode are removed, so that a change of mode rebuilds the models.
$(VIEWS)/$(TOP)_%.spef: $(VIEWS_DB) flow/views/spef.tcl $(VIEW_KIT)
	@rm -f $(VIEWS)/$(TOP).spef
	$(call run_view,spef,spef_$*,VIEWS_SPEF=$@)

$(VIEWS)/$(TOP).spef: $(VIEWS_DEF) flow/views/spef_signoff.tcl $(VIEW_KIT)
	@rm -f $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).spef)
	$(call run_view,spef_signoff,spef,VIEWS_DEF=$(VIEWS_DEF) VIEWS_SPEF=$@,$(OPENROAD) -no_splash -no_init -exit)

# the DEF is written with the database
$(VIEWS_DEF): $(VIEWS_DB) ;

# each model in a session of its own, with only its corner's libraries loaded
$(VIEWS)/$(TOP)_%.lib: $(call view_spef,%) $(VIEWS_DB) flow/views/liberty.tcl constraints/func.sdc $(VIEW_KIT)
	$(call run_view,liberty,liberty_$*,VIEWS_CORNER=$* VIEWS_SDC=constraints/func.sdc VIEWS_SPEF=$< VIEWS_LIB=$@)

# a speed grade's constraints carry its period in place of the default
$(VIEWS)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	sed -e '$(if $(CLK_PERIOD_PS),s/^set clk_period [0-9]*$$/set clk_period $(CLK_PERIOD_PS)/)' $< > $@

# drop, worst instances and map of the sign-off's IR check, and the workload's activity,
# from a whole sign-off run of the same GDS
views-signoff: $(VIEWS)/$(TOP).gds
	python3 flow/views/signoff_drop.py $(SIGNOFF_OUT) $(VIEWS)/$(TOP).gds $(VIEWS)
	$(MAKE) --no-print-directory signoff-ir-map SIGNOFF_OUT=$(SIGNOFF_OUT)
	cp $(BUILD)/checks/ir_signoff.png $(VIEWS)/ir_map.png

# Port slacks of each model in a wrapper against the flat block's, at each corner. The
# wrapper reads the functional constraints whole: the models' setup and hold arcs already
# hold the derates, and their delay arcs take them from the constraints, as cells do.
LIBERTY_CHECK := $(BUILD)/liberty_check
LIBERTY_TOLERANCE ?= 3.0

# flat and model slacks of one corner: $(call liberty_check,CORNER,LIBERTY,PREFIX)
define liberty_check
	$(call run_check,check_flat,$(3)_flat,VIEWS_FRAME=edge VIEWS_CORNER=$(1) VIEWS_SPEF=$(call view_spef,$(1)) \
	  VIEWS_SLACKS=$(3)_flat.tsv VIEWS_WRAPPER=$(3)_wrapper.v); \
	$(call run_check,check_flat,$(3)_mean,VIEWS_FRAME=signoff VIEWS_CORNER=$(1) VIEWS_SPEF=$(call view_spef,$(1)) \
	  VIEWS_SLACKS=$(3)_mean.tsv); \
	$(call run_check,check_model,$(3)_model,VIEWS_CORNER=$(1) VIEWS_LIB=$(2) VIEWS_WRAPPER=$(3)_wrapper.v \
	  VIEWS_SLACKS=$(3)_flat.tsv VIEWS_MEAN_SLACKS=$(3)_mean.tsv VIEWS_MODEL_SLACKS=$(3)_model.tsv \
	  VIEWS_TOLERANCE=$(LIBERTY_TOLERANCE))
endef

# a check session, which leaves a failure in status: $(call run_check,SCRIPT,PREFIX,VARIABLES)
define run_check
	VIEWS_DB=$(VIEWS_DB) VIEWS_TOP=$(TOP) VIEWS_SDC=constraints/func.sdc THREADS=$(THREADS) $(3) \
	  $(PNR) flow/views/$(1).tcl > $(2).log 2>&1 || status=1
endef

liberty-check: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib)
	@mkdir -p $(LIBERTY_CHECK)
	@failed=0; for corner in $(VIEW_CORNERS); do \
	  status=0; \
	  $(call liberty_check,$${corner},$(VIEWS)/$(TOP)_$${corner}.lib,$(LIBERTY_CHECK)/$${corner}); \
	  sed -n '/^liberty check/,$$p' $(LIBERTY_CHECK)/$${corner}_model.log; \
	  grep -q '^liberty check' $(LIBERTY_CHECK)/$${corner}_model.log || { tail -n 20 $(LIBERTY_CHECK)/$${corner}_flat.log $(LIBERTY_CHECK)/$${corner}_model.log; status=1; }; \
	  test $$status -eq 0 || failed=1; \
	done; exit $$failed

# The check must fail on a copy of the SS model whose clock-to-output tables of track_valid
# are 10% slower: the track outputs then lose about 75 ps at SS.
DAMAGED_PIN := track_valid
liberty-check-fails: $(VIEWS)/$(TOP)_ss.lib
	@mkdir -p $(LIBERTY_CHECK)
	python3 flow/views/scale_arc.py $< $(DAMAGED_PIN) 1.1 $(LIBERTY_CHECK)/damaged_ss.lib
	@status=0; \
	$(call liberty_check,ss,$(LIBERTY_CHECK)/damaged_ss.lib,$(LIBERTY_CHECK)/damaged); \
	sed -n '/^liberty check/,$$p' $(LIBERTY_CHECK)/damaged_model.log; \
	if test $$status -eq 0; then echo "liberty check passed a model with slow track outputs"; exit 1; fi; \
	grep -qE '^FAIL +track +setup' $(LIBERTY_CHECK)/damaged_model.log
	@echo "liberty check: fails on the slowed track_valid arcs, as it must"

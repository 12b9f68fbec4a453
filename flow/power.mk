# run-time copies of views for the power analysis

# SRAM views without their power data. The kit's views give every size the same placeholder
# energy and leakage, and the sign-off adds the specification's power of each SRAM to what the
# view gives, so the copies give none and leave timing as it is.
SRAM_MASTERS := fakeram7_256x32 fakeram_256x64 fakeram7_64x256
POWER_VIEWS := $(BUILD)/power_views
SRAM_POWER_VIEWS := $(SRAM_MASTERS:%=$(POWER_VIEWS)/%.lib)

.PHONY: power-views
power-views: $(SRAM_POWER_VIEWS)

$(POWER_VIEWS)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib flow/ir/liberty_without_power.py
	@mkdir -p $(@D)
	python3 flow/ir/liberty_without_power.py $< $@

# every run of the sign-off reads them, the early one and CI's included
signoff early ci-signoff ci-mutants: $(SRAM_POWER_VIEWS)

# global routing capacity kept back on each signal layer, for pin access on the lower ones;
# more than this on M2 to M5 left overflow under the track store RAMs
set routing_adjustments {M2 0.3 M3 0.2 M4 0.1 M5 0.1 M6 0 M7 0}

# detailed routing stops after this many seconds with what is left, so that a late run still
# ends with a database
set route_time_limit 3600

set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# SRAM pins lie on M4 at 0.036 um above a multiple of its 0.048 um pitch, once the macro
# stands on the core edge
set macro_pin_layer M4
set macro_pin_track_offset 0.036

# slack the routed design must keep at sign-off, in ps, before the ECO stage repairs it;
# hold is judged at FF with the sign-off's 8 ps of uncertainty already in the constraints
set eco_setup_margin 0
set eco_hold_margin 2

# a second repair of slew and capacitance after the hold repair (release 1.0 has none)
set eco_repair_after_hold 0

# options added to the hold repair (release 1.0 adds none)
set eco_hold_options {}

# hold margin of a second repair on the input ports' nets alone, 0 for none (release 1.0 and
# release 2.0 have none)
set eco_input_hold_margin 0

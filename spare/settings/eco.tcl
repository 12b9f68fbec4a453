# the base's input port paths read 3.4 ps less hold at sign-off than at the router's extraction
# (+8.7 against +12.1 ps), so they are repaired again to 15 ps on their own nets
set eco_input_hold_margin 15

# slack kept in hand, in ps; hold is repaired with ideal clocks here and again after the tree
set setup_margin 0
set hold_margin 10

# setup slack kept in hand at every repair before routing, in ps: at 998 ps the routed and
# extracted slack of trial 1 moves from the global route's by more than the gap to close
set setup_margin 10

# the router's own option for a hold repair that pads no endpoint already meeting its margin
set hold_repair_exact_option -hold_missed_only

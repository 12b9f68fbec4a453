# a spare gate 25 um from its load costs 60 to 90 ps at SS, so the recovery leaves the front
# end, the scheduler and the output at least 100 ps of setup slack, and a path with less keeps
# what it had
set recover_control_units {u_packet_unpacker u_refit_scheduler u_track_output}
set recover_control_slack 100

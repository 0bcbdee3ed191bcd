# Where a few ends cannot meet the clock, setup repair goes on to close the others.
set_opt_config -close_reachable 1

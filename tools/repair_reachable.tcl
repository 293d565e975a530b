# Setup repair that cannot close the clock goes on with the ends within reach
# and keeps those that met, instead of stopping at the worst end. The router
# stores the setting in the database, so the later stages keep it.
set_opt_config -close_reachable 1

# Setup repair's price of area for the block's placement.
set_opt_config -area_per_period 10

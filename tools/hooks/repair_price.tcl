# PRICE OF SPEED
# Area that the layout tool's repairs may spend for 1% of the period.
set_opt_config -area_per_period $area_per_period

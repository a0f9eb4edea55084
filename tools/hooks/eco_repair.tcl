# The setup repair of the timing ECO stops where a further step gains less
# than the area it costs. At the ECO margin a percent of the period is worth
# more area than the router's default price gives it.
set_opt_config -area_per_period 10

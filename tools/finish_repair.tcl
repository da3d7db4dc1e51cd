# The router's repair stops where a step gains less slack than it costs in
# area, at its default price. At the top's finish it left setup misses with
# a third of the spine's cells' area free (run B3), and its message names
# this setting: slack at the price of up to 20 times its share of area.
set_opt_config -area_per_period 20

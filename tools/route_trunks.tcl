# The global router takes every net that reaches a clock-gate clock pin as a leaf, so the
# clock layer setting misses the trunk nets between gates and buffers, and the nets into the
# clock pins of hardened partitions. The router's own per-net layer command holds them to the
# trunk layers.
set trunk_names [lmap net [clock_trunk_nets $rules_partitions($block_name)] {$net getName}]
if {[llength $trunk_names]} {
  set_net_routing -layers $clock_layers [get_nets $trunk_names]
}

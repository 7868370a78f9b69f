# the trunk's nets keep to the top's own layers, so every branch has the same wire
set_net_routing -layers [string map {: -} $::trunk_layers] [get_nets clock_trunk_*]

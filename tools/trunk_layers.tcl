# Clock trunk and H-tree nets held to M6 and M7 by the router's own command

set_net_routing -layers M6-M7 [get_nets $::clock_trunk_nets]
puts "cts: [llength $::clock_trunk_nets] trunk nets on M6-M7"

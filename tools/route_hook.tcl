# Routing settings of the place-and-route tool

# Keep the trunk nets on the clock layers
set_net_routing -layers $::clock_layers $trunk_nets
puts "route hook: [llength $trunk_nets] trunk nets held to $::clock_layers"

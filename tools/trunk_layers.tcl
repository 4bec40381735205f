# ==============================================================================
# trunk_layers.tcl : router layers for the clock trunk nets
# ==============================================================================

# The router keeps a net to its layers only when asked by name. Sourced by
# the global-route hook, which has collected trunk_nets.
set names {}
foreach net $trunk_nets {
    lappend names [$net getName]
}
set_net_routing -layers met3-met4 [get_nets $names]
puts "Clock trunks: [llength $names] nets kept to met3 and met4"

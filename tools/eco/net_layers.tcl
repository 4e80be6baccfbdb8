# The place-and-route tool keeps chosen nets to a range of routing layers with a command of its own. Nets
# whose wire lies outside the range are routed anew, so only nets without wire, or with wire inside it,
# may be given one.
proc hold_nets_to_layers {nets layers} {
    set_net_routing -layers $layers $nets
}

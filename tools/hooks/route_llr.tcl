# LLR nets on their own layer range, which the router keeps to
set_net_routing -layers $llr_layers $llr_nets

# Settings of the long-net spacing trials (FLOW_TRIAL), with runs/trials/long_net_spacing.patch applied
# lead3: every signal layer, nets of 150 um span, then 400 um
# lead4: as below
set ::flow(long_net_length) 400
set ::flow(long_net_layers) Metal3:Metal5
set ::flow(goals.groute) {clk -0.5 hclk -0.5}

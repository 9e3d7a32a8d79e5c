# Before global routing

# Repair with the margins of the clock tree step
set ::env(SETUP_SLACK_MARGIN) $::env(LAYOUT_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(LAYOUT_HOLD_MARGIN)

# Reserve less room on the upper layers
# The overflow after the tree lies on M6 over the builder memories' channel,
# where the memories block M2 and M4 and every edge still has free tracks.
# Pin access, which the reserve is for, crowds only M2 to M4, so M5 to M7
# keep 15% instead of the platform's 25%.
set_global_routing_layer_adjustment M5-M7 0.15

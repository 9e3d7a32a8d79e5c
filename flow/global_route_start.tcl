# Before global routing

# Repair with the margins of the clock tree step
set ::env(SETUP_SLACK_MARGIN) $::env(LAYOUT_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(LAYOUT_HOLD_MARGIN)

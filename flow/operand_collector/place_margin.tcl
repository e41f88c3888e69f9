# Collector setup repair after placement

# The placement stage clears SETUP_SLACK_MARGIN, so the shared repair gets the collector's margin here.
set ::env(SETUP_SLACK_MARGIN) $::env(PLACE_SETUP_MARGIN)
source $::env(COMMON_DIR)/repair_setup.tcl

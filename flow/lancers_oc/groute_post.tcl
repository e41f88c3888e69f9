# Top repair on the global routes, then the supplies of the cells that it added
# The flow's own repair in the global route stage keeps no setup margin: run lancers_oc-27 ended it at +0.2 ps of
# setup at SS, and its detailed route then read -101.0 ps, with 262 endpoints under 10 ps, on the extracted
# wires. The repair here keeps a setup margin for detailed routing (GROUTE_SETUP_MARGIN, ps), as the bank's
# does, then repairs hold with no setup margin (groute_repair.tcl). Slew and capacitance are repaired to the
# limits themselves.

source $::env(COMMON_DIR)/groute_repair.tcl
source $::env(TOP_FLOW_DIR)/route_supply.tcl

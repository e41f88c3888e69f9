# Grid changes of the second ECO round
# Two arrays of eight cuts under the 1.6 um M8 rows, and six V5 cuts in the stacks from the rails to M7.
# Straps copied into the channels beside the collector and rails extended to the straps at the collector's west
# edge and west of the staging SRAMs took the drop under 1.5% on a regridded copy, but their stacks stood in the
# dispatch wires' channels and the SRAMs' and collector's pin corridors: the detailed route stalled at about
# 1,160 violations, nearly all against those stacks, and twice found a pin without access (run lancers_oc-16).
source $::env(TOP_FLOW_DIR)/grid_arrays.tcl
source $::env(TOP_FLOW_DIR)/grid_cuts.tcl

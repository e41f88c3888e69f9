# Scan flop swap after the floorplan

source $::env(COMMON_DIR)/scan.tcl
scan_swap_flops scan_en [env_var_or_empty SCAN_EXCLUDE]

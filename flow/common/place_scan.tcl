# Scan chains by location after the first global placement

source $::env(COMMON_DIR)/scan.tcl
set longest [scan_stitch_chains scan_in scan_out [env_var_or_empty SCAN_EXCLUDE] $::env(REPORTS_DIR)/scan_chains.txt]
if {$longest > $::env(SCAN_CHAIN_LIMIT)} {
  utl::error FLW 908 "scan: a chain of $longest flops is over the limit of $::env(SCAN_CHAIN_LIMIT)"
}

# Bank with a scan flop that scan_in switches

# Connect one register's scan enable to scan_in[0], so that scan_in reaches its next state in the functional mode
read_db $::env(BAD_SOURCE)
set block [ord::get_db_block]
set register [$block findInst {u_double_counter.count\[14\]$_SDFF_PP0_}]
set enable [$register findITerm SE]
$enable disconnect
$enable connect [$block findNet {scan_in[0]}]
write_db $::env(BAD_ODB)
puts "scan-proof-bad: SE of [$register getName] now on scan_in\[0\], written to $::env(BAD_ODB)"

# Damaged top for the scan output check

# Connect the D pin of one top register to the net of the collector's scan_out[16], as if a functional register
# took the collector's scan output.
read_db $::env(BAD_SOURCE)
set block [ord::get_db_block]
set net [[[$block findInst u_collector] findITerm {scan_out[16]}] getNet]
foreach inst [$block getInsts] {
  if {[string match {u_issue_interface.head_entry*} [$inst getName]] && [[$inst getMaster] isSequential]} {
    set pin [$inst findITerm D]
    $pin disconnect
    $pin connect $net
    puts "scan-out-bad: [$inst getName]/D now on [$net getName]"
    break
  }
}
write_db $::env(BAD_ODB)

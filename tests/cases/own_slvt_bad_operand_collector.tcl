# Collector with too many SLVT cells for the SLVT check

# Run from the project's root with BAD_SOURCE and BAD_ODB in the environment. Every RVT cell that has an SLVT twin
# becomes SLVT, about half of the cells, so the check must fail.
read_db $::env(BAD_SOURCE)
set block [ord::get_db_block]
set db [ord::get_db]

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin_name]} {
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr swapped
    }
  }
}
puts "bad: $swapped RVT cells swapped for SLVT"

write_db $::env(BAD_ODB)

# Damaged copy for the supply check

# Disconnect the supply pins of one standard cell and save a copy
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        $iterm disconnect
      }
    }
    puts "disconnected the supplies of [$inst getName]"
    break
  }
}
write_db $::env(BAD_ODB)

read_db $::env(NCS_ODB)

# Cut the supply pin of one standard cell, as a broken global connection would.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm VDD]
  if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
    $pin disconnect
    puts "cut [$inst getName]/VDD"
    break
  }
}
write_db $::env(NCS_BAD_ODB)

# a copy of the placed database with bank 0 turned from MX to R0, which the
# floorplan check must reject
read_db $::env(SOURCE_DB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[string first {g_bank\[0\]} [$inst getName]] >= 0 && [[$inst getMaster] isBlock]} {
    puts "flipping [$inst getName] from [$inst getOrient] to R0"
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus LOCKED
  }
}
write_db $::env(TARGET_DB)

read_db $::env(START_DB)
set block [ord::get_db_block]

# every clock pin taken off its net, so that no buffer of the tree drives a register or gate
set cut 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] ne "CLOCK" || [$term getNet] eq "NULL"} continue
    $term disconnect
    incr cut
  }
}
if {$cut == 0} {
  error "no clock pin on a net in $::env(START_DB)"
}
puts "disconnected $cut clock pins"

write_db $::env(BUILD_DIR)/start.odb

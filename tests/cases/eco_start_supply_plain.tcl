read_db $::env(START_DB)
set block [ord::get_db_block]

# the ground net's special mark taken off, its wiring kept
set net [$block findNet VSS]
if {$net eq "NULL" || ![$net isSpecial]} {
  error "no special net VSS in $::env(START_DB)"
}
$net clearSpecial
puts "cleared the special mark of VSS"

write_db $::env(BUILD_DIR)/start.odb

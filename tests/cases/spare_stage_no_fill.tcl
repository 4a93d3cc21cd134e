read_db $::env(START_DB)
set block [ord::get_db_block]

# every fill cell taken out, which leaves no free site
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
if {$removed == 0} {
  error "no fill cells in $::env(START_DB)"
}
puts "removed $removed fill cells"

write_db $::env(BUILD_DIR)/start.odb

read_db $::env(START_DB)
set block [ord::get_db_block]

# every flop and latch taken out, the memories kept
set removed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {^(SDF|DFF|DHL|DLL|ASYNC_DFF)} [$master getName]]} continue
  odb::dbInst_destroy $inst
  incr removed
}
if {$removed == 0} {
  error "no registers in $::env(START_DB)"
}
puts "removed $removed registers"

write_db $::env(BUILD_DIR)/start.odb

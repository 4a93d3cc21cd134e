read_db $::env(START_DB)
set block [ord::get_db_block]

# one two-pin net far from the code registers loses its wiring
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 2} continue
  if {[$net getWire] eq "NULL"} continue
  set box [[lindex [$net getITerms] 0] getBBox]
  if {[$box yMin] < 60000} continue
  odb::dbWire_destroy [$net getWire]
  puts "opened [$net getName]"
  break
}

write_db $::env(BUILD_DIR)/start.odb

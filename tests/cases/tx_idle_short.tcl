read_db $::env(START_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# a special M4 shape laid over a signal wire far from the code registers
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
  set found {}
  set iterator [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M4"} {
      set box [$shape getBox]
      if {[$box yMin] > 60000} {
        set found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        break
      }
    }
  }
  if {$found eq {}} continue
  set short [odb::dbNet_create $block case_short]
  $short setSpecial
  set wire [odb::dbSWire_create $short ROUTED]
  odb::dbSBox_create $wire [$tech findLayer M4] {*}$found STRIPE
  puts "short on [$net getName] at $found"
  break
}

write_db $::env(BUILD_DIR)/start.odb

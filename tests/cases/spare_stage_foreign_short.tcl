read_db $::env(START_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# an M2 wire of a signal net in the band along the die's edge where the stage places no spares
set die [$block getDieArea]
set band [expr {round(1.5 * $dbu)}]
set target {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set iterator [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M2"} continue
    set box [$shape getBox]
    if {[$box xMax] < [$die xMin] + $band || [$box xMin] > [$die xMax] - $band
        || [$box yMax] < [$die yMin] + $band || [$box yMin] > [$die yMax] - $band} {
      set target [list [$net getName] [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      break
    }
  }
  if {$target ne {}} break
}
if {$target eq {}} {
  error "no M2 wire within 1.5 um of the die's edge in $::env(START_DB)"
}

# a special net drawn over that wire, a short that no spare cell takes part in
lassign $target name layer x0 y0 x1 y1
set short [odb::dbNet_create $block case_short]
$short setSpecial
set swire [odb::dbSWire_create $short ROUTED]
odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
puts [format "case_short over net %s at %.3f %.3f %.3f %.3f" $name [expr {$x0 / double($dbu)}] \
  [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]

write_db $::env(BUILD_DIR)/start.odb

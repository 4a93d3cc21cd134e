read_db $::env(START_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Every free NAND2, OAI21 and AOI22 spare within 20 um of the AO32 that loads reset_quarter, but for the OAI21 of
# cluster 04, gets an output net, so that the stage sees it as used. Cluster 04's OAI21 is the one spare of the kind that
# keeps 15 registers within 20 um, so the stage must refuse it.
set quarter [$block findInst {u_clocks.reset_quarter$_DFFE_PP_}]
if {$quarter eq "NULL"} {
  error "no register reset_quarter in $::env(START_DB)"
}
set gate [[lindex [lmap term [[[$quarter findITerm D] getNet] getITerms] {
  expr {[$term isOutputSignal] ? $term : [continue]}
}] 0] getInst]
set box [$gate getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
set kept {}
set taken 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![string match spare_c* $name] || ![regexp {^(NAND2x1|OAI21x1|AOI22x1)_} $master]} continue
  if {[[$inst findITerm Y] getNet] ne "NULL"} continue
  set box [$inst getBBox]
  set gap [expr {abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $y)}]
  if {$gap > 20} continue
  if {$name eq "spare_c04_oai21"} {
    set kept $name
    continue
  }
  $inst setDoNotTouch 0
  [$inst findITerm Y] connect [odb::dbNet_create $block case_taken_$name]
  $inst setDoNotTouch 1
  incr taken
}
if {$kept eq {}} {
  error "spare_c04_oai21 is not free within 20 um of [$gate getName] in $::env(START_DB)"
}
puts "gave $taken spares an output net, kept $kept"

write_db $::env(BUILD_DIR)/start.odb

read_db $::env(START_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# runs of abutting fill by row, as {y x0 x1}
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    lassign [$inst getLocation] x y
    dict lappend rows $y [list $x [expr {$x + [$master getWidth]}]]
  }
}
set runs {}
dict for {y cells} $rows {
  set start {}
  foreach cell [lsort -integer -index 0 $cells] {
    lassign $cell x0 x1
    if {$start ne {} && $x0 != $end} {
      lappend runs [list $y $start $end]
      set start {}
    }
    if {$start eq {}} {
      set start $x0
    }
    set end $x1
  }
  lappend runs [list $y $start $end]
}

# M2 of a special net over every run, clear of the cells beside it
# A spare cell on any free site then has its pins shut in by fixed metal, wherever the stage moves it.
set m2 [$tech findLayer M2]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set cover [odb::dbNet_create $block case_cover]
$cover setSpecial
set swire [odb::dbSWire_create $cover ROUTED]
set inset [expr {round(0.054 * $dbu)}]
set boxes 0
foreach run $runs {
  lassign $run y x0 x1
  if {$x1 - $x0 <= 3 * $inset} continue
  odb::dbSBox_create $swire $m2 [expr {$x0 + $inset}] $y [expr {$x1 - $inset}] [expr {$y + $row_height}] STRIPE
  incr boxes
}
puts "case_cover: $boxes M2 boxes over [llength $runs] fill runs"

write_db $::env(BUILD_DIR)/start.odb

read_db $::env(START_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# fill by row
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    lassign [$inst getLocation] x y
    dict lappend rows $y [list $x [$master getWidth] $inst]
  }
}

# every run of abutting fill cut short of the cell that the stage must place (FILL_SHORT_MASTER)
set limit [[$db findMaster $::env(FILL_SHORT_MASTER)] getWidth]
set removed 0
set longest 0
dict for {y cells} $rows {
  set end -1
  set run 0
  foreach cell [lsort -integer -index 0 $cells] {
    lassign $cell x width inst
    if {$x != $end} {
      set run 0
    }
    set end [expr {$x + $width}]
    if {$run + $width >= $limit} {
      odb::dbInst_destroy $inst
      incr removed
      set run 0
      set end -1
      continue
    }
    incr run $width
    set longest [expr {max($longest, $run)}]
  }
}
puts "fill rows [dict size $rows], cells removed $removed, longest run $longest of $limit"

write_db $::env(BUILD_DIR)/start.odb

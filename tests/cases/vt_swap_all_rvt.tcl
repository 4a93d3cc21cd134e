source flow/kit.tcl

read_db $::env(START_DB)
set block [ord::get_db_block]
set db [ord::get_db]
foreach lef $cell_lefs {
  if {[$db findLib [file rootname [file tail $lef]]] eq "NULL"} {
    read_lef -library $lef
  }
}

# every standard cell already rvt, taps and fill aside
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} [$master getName] -> stem]} continue
  set target [$db findMaster ${stem}R]
  if {$target eq "NULL" || ![$inst swapMaster $target]} {
    error "[$inst getName] can't take ${stem}R"
  }
  incr swapped
}
if {$swapped == 0} {
  error "no lvt or slvt cell in $::env(START_DB)"
}
puts "cells made rvt: $swapped"

write_db $::env(BUILD_DIR)/start.odb

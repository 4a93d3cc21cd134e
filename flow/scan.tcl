source [file dirname [info script]]/common.tcl

load_stage floorplan

set block [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $enable
}

# plain flops to scan flops, chains left open
# Each scan input loops back from the flop's own output until the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_.*)$} $master -> cell suffix]} continue
  if {![dict exists $scan_twins $cell]} continue
  set twin [[ord::get_db] findMaster [dict get $scan_twins $cell]$suffix]
  set name [$inst getName]
  set nets {}
  foreach term [$inst getITerms] {
    dict set nets [[$term getMTerm] getName] [$term getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach pin {CLK D QN} {
    [$inst findITerm $pin] connect [dict get $nets $pin]
  }
  [$inst findITerm SE] connect $enable
  [$inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}
connect_supplies
puts "scan flops swapped: $swapped"

# no plain flop left
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    puts "flop without a scan twin: [$inst getName] ($master)"
    incr plain
  }
}
if {$plain > 0} {
  error "$plain flops have no scan twin"
}

save_stage scan
write_verilog $build_dir/scan.v

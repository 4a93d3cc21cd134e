source flow/kit.tcl

set port_dir $::env(PORT_DIR)
set out_dir $::env(BUILD_DIR)
set target 58.0
set tolerance 4.0

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
set def $port_dir/final.def
if {[info exists ::env(PORT_DEF)]} {
  set def $::env(PORT_DEF)
}
if {![file exists $def]} {
  error "missing layout $def"
}
read_def $def

# placed cell area by kind, fill aside
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set area {cells 0.0 taps 0.0 fill 0.0}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  switch [$master getType] {
    CORE_SPACER { set kind fill }
    CORE_WELLTAP { set kind taps }
    default { set kind cells }
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  dict set area $kind [expr {[dict get $area $kind] + $size}]
}
if {$core_area <= 0 || [dict get $area cells] <= 0} {
  error "no core or no cells in $def"
}
set placed [expr {[dict get $area cells] + [dict get $area taps]}]
set percent [expr {100.0 * $placed / $core_area}]

set lines [list [format "core %.1f" $core_area] [format "cells %.1f" [dict get $area cells]] \
  [format "taps %.1f" [dict get $area taps]] [format "fill %.1f" [dict get $area fill]] \
  [format "utilization %.1f" $percent] "unplaced $unplaced"]
set file [open $out_dir/utilization.txt w]
puts $file [join $lines \n]
close $file
puts [format "utilization: %.1f um2 of cells and %.1f um2 of taps in a core of %.1f um2, %.1f%% against %.0f%%" \
  [dict get $area cells] [dict get $area taps] $core_area $percent $target]
if {$unplaced || abs($percent - $target) > $tolerance} {
  error [format "utilization %.1f%% is not within %.0f points of %.0f%%, or %d cells are unplaced" $percent $tolerance \
    $target $unplaced]
}

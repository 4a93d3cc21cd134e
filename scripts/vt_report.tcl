source flow/kit.tcl

set level $::env(LEVEL)
set port_dir $::env(PORT_DIR)
set top_dir $::env(TOP_DIR)
set out_dir $::env(BUILD_DIR)
set limit 25.0

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }

# slvt share of the logic cells of one layout, taps, fill and blocks aside
proc count_cells {def} {
  if {![file exists $def]} {
    error "missing layout $def"
  }
  read_def $def
  set block [ord::get_db_block]
  set cells 0
  set slvt 0
  set blocks 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
      if {[$master getName] eq "aec_port"} {
        incr blocks
      }
      continue
    }
    if {![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  odb::dbChip_destroy [[ord::get_db] getChip]
  list $cells $slvt $blocks
}

proc share {cells slvt} {
  expr {100.0 * $slvt / max($cells, 1)}
}

set port_def $port_dir/final.def
if {[info exists ::env(PORT_DEF)]} {
  set port_def $::env(PORT_DEF)
}
lassign [count_cells $port_def] port_cells port_slvt
set rows [list [list aec_port $port_cells $port_slvt]]
if {$level eq "aec_top"} {
  read_lef $port_dir/aec_port.lef
  lassign [count_cells $top_dir/final.def] top_cells top_slvt instances
  if {$instances != 4} {
    error "expected four aec_port instances in the top, found $instances"
  }
  lappend rows [list "aec_top own" $top_cells $top_slvt]
  lappend rows [list "all" [expr {$top_cells + $instances * $port_cells}] [expr {$top_slvt + $instances * $port_slvt}]]
}

set lines [list "scope [expr {$level eq {aec_top} ? {both levels} : {aec_port alone}}]"]
set failures 0
foreach row $rows {
  lassign $row name cells slvt
  set percent [share $cells $slvt]
  lappend lines [format "vt %s %d %d %.1f" [string map {" " _} $name] $cells $slvt $percent]
  puts [format "slvt %s: %d of %d cells, %.1f%% against %.0f%%" $name $slvt $cells $percent $limit]
  if {$cells == 0 || $percent > $limit} {
    puts "fail: slvt share of $name"
    incr failures
  }
}
set file [open $out_dir/vt.txt w]
puts $file [join $lines \n]
close $file
if {$failures} {
  error "slvt share over $limit% at $failures levels"
}

lassign $argv netlist spare_map summary
source [file join [file dirname [info script]] .. .. eco common.tcl]

# cluster cells of the netlist with a pin on a net other than their own cluster's tie nets
# The netlist is written from the same database as the layout but in another format, so it checks the reading of the
# layout's NETS section rather than repeating it.
proc netlist_use {netlist} {
  set handle [open $netlist]
  set cells 0
  set used {}
  set statement {}
  while {[gets $handle line] >= 0} {
    if {$statement eq {}} {
      if {![regexp "^\\s*\\S+\\s+($::spare_prefix\\d+_\\S+)\\s*\\(" $line -> name]} continue
      incr cells
    }
    append statement " " [string trim $line]
    if {![string match *\;* $line]} continue

    if {![regexp $::spare_regexp $name -> number]} {
      close $handle
      error "unparsed spare cell name $name in $netlist"
    }
    set nets {}
    foreach {-> pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $statement] {
      if {$net ne {} && ![regexp "^$::spare_prefix${number}_low\\d*$" $net]} {
        lappend nets [string trimleft $net \\]
      }
    }
    if {$nets ne {}} {
      dict set used $name $nets
    }
    set statement {}
  }
  close $handle
  if {$statement ne {}} {
    error "unfinished instance $name in $netlist"
  }
  list $cells $used
}

lassign [netlist_use $netlist] cells expected
if {![dict size $expected]} {
  error "no spare cell in use in $netlist, so there is nothing to count"
}

# the summary line and the spare map's table of spares in use
set handle [open $summary]
set text [read $handle]
close $handle
if {![regexp -line {^spare distance \S+: \d+ registers, \d+ clusters, (\d+) spares, (\d+) used, (\d+) ties,} $text \
  -> spares count ties]} {
  error "no summary line in $summary"
}
if {$spares + $ties != $cells} {
  error "$summary counts [expr {$spares + $ties}] cluster cells and $netlist holds $cells"
}

set handle [open $spare_map]
set lines [split [read $handle] \n]
close $handle
set start [lsearch -exact $lines "Spares in use"]
set listed {}
if {$start >= 0} {
  set rule [lsearch -glob -start $start $lines =*]
  if {$rule < 0 || ![string match "cluster *" [lindex $lines $rule+1]]} {
    error "no table under the spares in use in $spare_map"
  }
  foreach line [lrange $lines $rule+3 end] {
    if {[string match =* $line]} break
    if {![regexp {^(\d+)\s+``(\S+)``\s+(\S+)\s+(.*)$} $line -> number name kind nets]} {
      error "unparsed row of spares in use in $spare_map: $line"
    }
    dict set listed $name [regsub -all {``} [split [string map {", " ,} $nets] ,] {}]
  }
}

# the same cells in both, each net shown on a pin of its cell in the netlist
set names [lsort [dict keys $expected]]
set shown [lsort [dict keys $listed]]
if {$names ne $shown} {
  error "spares in use differ: $netlist has [llength $names] ([join $names { }]), $spare_map lists [llength $shown]\
    ([join $shown { }])"
}
set spares_used [llength [lmap name $names { if {[is_tie_cell $name]} continue; set name }]]
if {$count != $spares_used} {
  error "spares in use differ: $netlist has $spares_used spares in use, $summary counts $count"
}
dict for {name nets} $listed {
  foreach net $nets {
    if {$net ni [dict get $expected $name] && $net ne "open"} {
      error "net $net of $name in $spare_map is not on a pin of $name in $netlist"
    }
  }
}
puts "spares in use: $count of $spares, as in $netlist"
foreach name $names {
  puts "  $name: [join [dict get $listed $name] {, }]"
}

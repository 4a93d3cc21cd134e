if {[llength $argv] < 5} {
  error "usage: tclsh scripts/spare_distance.tcl level def figure report lef ..."
}
set lefs [lassign $argv level def figure report]
if {![string is double -strict $figure] || $figure <= 0} {
  error "the figure $figure is not a distance in um"
}
file delete $report
foreach file [concat [list $def] $lefs] {
  if {![file readable $file]} {
    error "missing file $file"
  }
}

# registers by master name, the cells with an ff or latch group in the kit's Liberty
# Clock gates (ICG) are left out, as they hold no state of the design.
set register_masters {DFF* SDF* DHL* DLL*}
proc is_register {master} {
  foreach pattern $::register_masters {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# cell sizes in um
set sizes {}
foreach lef $lefs {
  set handle [open $lef]
  set macro {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} continue
    if {$macro ne {} && [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $line -> width height]} {
      dict set sizes $macro [list $width $height]
    }
  }
  close $handle
}
if {![dict size $sizes]} {
  error "no cell sizes in [join $lefs {, }]"
}

# registers and cluster cells of the layout as boxes in um, and whatever keeps them from being read
# The loop runs inside a proc and reads each line by scan and string search, because a global loop with a regular
# expression a line took 25 s on the partition alone.
proc read_components {def sizes} {
  set handle [open $def]
  set units {}
  set declared {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;} $line -> units]} continue
    if {[regexp {^\s*COMPONENTS\s+(\d+)\s*;} $line -> declared]} break
  }
  if {$units eq {} || $declared eq {}} {
    close $handle
    error "no UNITS or no COMPONENTS section in $def"
  }
  set listed 0
  set statement {}
  set ended 0
  set missing {}
  set unplaced {}
  set misnamed {}
  set registers {}
  set clusters {}
  while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {$line eq "END COMPONENTS"} {
      set ended 1
      break
    }
    append statement " " $line
    if {[string index $line end] ne ";"} continue

    set statement [string map {\t " "} [string trim $statement]]
    if {[scan $statement {- %s %s%n} name master end] != 3 || $master eq ";"} {
      close $handle
      error "unparsed component in $def: $statement"
    }
    incr listed
    set rest " [string range $statement $end end-1] "
    set statement {}
    foreach status {PLACED FIXED COVER} {
      set at [string first " $status " $rest]
      if {$at >= 0} break
    }
    set location {}
    if {$at >= 0} {
      if {[scan [string range $rest $at end] { %*s ( %d %d ) %s} x y orient] != 3 ||
          $orient ni {N S E W FN FS FE FW}} {
        close $handle
        error "unparsed component placement in $def: $name $master [string trim $rest]"
      }
      set location [list $x $y $orient]
    } elseif {[regexp {PLACED|FIXED|COVER} [string map {UNPLACED {}} $rest]]} {
      close $handle
      error "unparsed component placement in $def: $name $master [string trim $rest]"
    }

    if {![dict exists $sizes $master]} {
      dict incr missing $master
      continue
    }
    set spare [string match spare_c* $name]
    if {$spare && ![regexp {^spare_c(\d{2,})_(\S+)$} $name -> number role]} {
      lappend misnamed $name
      continue
    }
    if {!$spare && ![is_register $master]} continue
    if {$location eq {}} {
      lappend unplaced $name
      continue
    }
    lassign $location x y orient
    lassign [dict get $sizes $master] width height
    if {$orient in {E W FE FW}} {
      lassign [list $height $width] width height
    }
    set x0 [expr {double($x) / $units}]
    set y0 [expr {double($y) / $units}]
    set box [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]
    if {$spare} {
      dict lappend clusters $number [list $role $master $box]
    } else {
      dict set registers $name $box
    }
  }
  close $handle
  if {!$ended || [string trim $statement] ne {}} {
    error "unfinished COMPONENTS section in $def"
  }
  if {$listed != $declared} {
    error "$def declares $declared components and lists $listed"
  }
  list $registers $clusters $missing $misnamed $unplaced
}

lassign [read_components $def $sizes] registers clusters missing misnamed unplaced
if {[dict size $missing]} {
  set masters [lsort [dict keys $missing]]
  error "no LEF size for [llength $masters] masters in the [llength $lefs] LEF files given, first\
    [join [lrange $masters 0 4] {, }]"
}
if {$misnamed ne {}} {
  error "[llength $misnamed] cell names begin with spare_c but do not follow spare_c<NN>_<role>, first\
    [lindex $misnamed 0]"
}
if {$unplaced ne {}} {
  error "[llength $unplaced] registers or spare cells unplaced in $def, first [lindex $unplaced 0]"
}
if {![dict size $clusters]} {
  error "no spare clusters (spare_c<NN>_*) in $def"
}
if {![dict size $registers]} {
  error "no registers ([join $register_masters { }]) in $def"
}

# cluster outlines, spare and tie counts
set outlines {}
set spares 0
set ties 0
set untied {}
dict for {number cells} $clusters {
  set x0 Inf
  set y0 Inf
  set x1 -Inf
  set y1 -Inf
  set tied 0
  foreach cell $cells {
    lassign $cell role master box
    lassign $box u0 v0 u1 v1
    set x0 [expr {min($x0, $u0)}]
    set y0 [expr {min($y0, $v0)}]
    set x1 [expr {max($x1, $u1)}]
    set y1 [expr {max($y1, $v1)}]
    if {[string match tie* $role]} {
      incr ties
      set tied 1
    } else {
      incr spares
    }
  }
  if {!$tied} {
    lappend untied $number
  }
  dict set outlines $number [list $x0 $y0 $x1 $y1]
}
if {$untied ne {}} {
  error "clusters without a tie cell: [join [lsort -dictionary $untied] {, }]"
}

# every register to the nearest point of the nearest cluster outline
proc nearest_clusters {registers outlines figure} {
  set nearest {}
  set beyond {}
  set worst {-1 {} {}}
  dict for {name box} $registers {
    lassign $box u0 v0 u1 v1
    set x [expr {($u0 + $u1) / 2.0}]
    set y [expr {($v0 + $v1) / 2.0}]
    set best {}
    set best_distance Inf
    dict for {number outline} $outlines {
      lassign $outline x0 y0 x1 y1
      set distance [expr {max($x0 - $x, 0.0, $x - $x1) + max($y0 - $y, 0.0, $y - $y1)}]
      if {$distance < $best_distance} {
        set best $number
        set best_distance $distance
      }
    }
    dict lappend nearest $best $best_distance
    if {$best_distance > [lindex $worst 0]} {
      set worst [list $best_distance $name $best]
    }
    if {$best_distance > $figure} {
      lappend beyond [list $name $best $best_distance]
    }
  }
  list $nearest $beyond $worst
}

lassign [nearest_clusters $registers $outlines $figure] nearest beyond worst
lassign $worst largest worst_register worst_cluster

# spare map
proc table {heading rows} {
  set widths [lmap column $heading { string length $column }]
  foreach row $rows {
    set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  set names [string trimright [join [lmap width $widths cell $heading { format %-*s $width $cell }] "  "]]
  set lines [list $rule $names $rule]
  foreach row $rows {
    lappend lines [string trimright [join [lmap width $widths cell $row { format %-*s $width $cell }] "  "]]
  }
  lappend lines $rule
}

proc shown {name} {
  string map {\\ {}} $name
}

# names as literals, because a name that ends in an underscore reads as a link in reStructuredText
proc literal {name} {
  return "``[shown $name]``"
}

set rows {}
foreach number [lsort -dictionary [dict keys $clusters]] {
  set counts {}
  foreach cell [dict get $clusters $number] {
    dict incr counts [string map {_ASAP7_75t {}} [lindex $cell 1]]
  }
  set masters [lmap master [lsort -dictionary [dict keys $counts]] { string cat [dict get $counts $master] " " $master }]
  set distances {}
  if {[dict exists $nearest $number]} {
    set distances [dict get $nearest $number]
  }
  set far [expr {$distances eq {} ? "" : [format %.1f [tcl::mathfunc::max {*}$distances]]}]
  lappend rows [list $number {*}[lmap value [dict get $outlines $number] { format %.2f $value }] \
    [llength [dict get $clusters $number]] [llength $distances] $far [join $masters {, }]]
}
set title "Spare cells of $level"
set lines [list $title [string repeat = [string length $title]] ""]
lappend lines "The layout of $level ([file tail $def]) contains [dict size $clusters] spare clusters of $spares spare cells\
  and $ties tie cells, named ``spare_c<NN>_<role>`` by cluster number. Every register must have a cluster within $figure um,\
  measured from the register's centre to the nearest point of the cluster's bounding box (Manhattan distance)." ""
lappend lines [format "Of the %d registers, the furthest from a cluster is %s, %.1f um from cluster %s." \
  [dict size $registers] [literal $worst_register] $largest $worst_cluster] ""
lappend lines "Clusters" "--------" ""
lappend lines "Boxes are in um from the die's origin. Registers are those nearest to the cluster, with the largest of their\
  distances in um. Masters are named without the kit's ``_ASAP7_75t`` infix." ""
lappend lines {*}[table {cluster x0 y0 x1 y1 cells registers largest masters} $rows]
if {$beyond ne {}} {
  lappend lines "" "Registers beyond the figure" "---------------------------" ""
  set rows [lmap entry [lrange [lsort -real -decreasing -index 2 $beyond] 0 19] {
    lassign $entry name number distance
    list [literal $name] $number [format %.1f $distance]
  }]
  lappend lines {*}[table {register cluster distance} $rows]
  if {[llength $beyond] > 20} {
    lappend lines "" "The table shows the 20 furthest of [llength $beyond] registers."
  }
}
set handle [open $report w]
puts $handle [join $lines \n]
close $handle

set summary [format "spare distance %s: %d registers, %d clusters, %d spares, %d ties, largest %.2f um from %s to cluster\
  %s, figure %s um" $level [dict size $registers] [dict size $clusters] $spares $ties $largest [shown $worst_register] \
  $worst_cluster $figure]
puts $summary
if {$beyond ne {}} {
  puts [format "fail: %d registers of %s beyond %s um of a spare cluster, the furthest %s at %.2f um" [llength $beyond] \
    $level $figure [shown $worst_register] $largest]
  exit 1
}

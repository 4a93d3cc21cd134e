if {[llength $argv] < 5} {
  error "usage: tclsh scripts/spare_distance.tcl level def figure report lef ..."
}
set lefs [lassign $argv level def figure report]
if {![string is double -strict $figure] || $figure <= 0} {
  error "the figure $figure is not a distance in um"
}
file delete $report
source [file join [file dirname [info script]] .. eco common.tcl]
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

# cell sizes in um, output and input pins
set sizes {}
set outputs {}
set inputs {}
foreach lef $lefs {
  set handle [open $lef]
  set macro {}
  set pin {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
      set pin {}
      continue
    }
    if {$macro eq {}} continue
    if {[regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $line -> width height]} {
      dict set sizes $macro [list $width $height]
      continue
    }
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
    if {[regexp {^\s*END\s+(\S+)\s*$} $line -> closed] && $closed eq $pin} {
      set pin {}
    } elseif {$pin ne {} && [regexp {^\s*DIRECTION\s+OUTPUT\M} $line]} {
      dict lappend outputs $macro $pin
    } elseif {$pin ne {} && [regexp {^\s*DIRECTION\s+INPUT\M} $line]} {
      dict lappend inputs $macro $pin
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
    set spare [is_spare $name]
    if {$spare && ![regexp $::spare_regexp [string map {\\ {}} $name] -> number role]} {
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
      dict lappend clusters $number [list $name $master $box]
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
  error "[llength $misnamed] cell names begin with $spare_prefix but do not follow $spare_prefix<NN>_<role>, first\
    [lindex $misnamed 0]"
}
if {$unplaced ne {}} {
  error "[llength $unplaced] registers or spare cells unplaced in $def, first [lindex $unplaced 0]"
}
if {![dict size $clusters]} {
  error "no spare clusters ($spare_prefix<NN>_*) in $def"
}
if {![dict size $registers]} {
  error "no registers ([join $register_masters { }]) in $def"
}

# pins of the cluster cells by net
# A spare's use shows only in the NETS section, so a section that is missing, cut off or unreadable stops the check
# rather than leave every spare free. Each line of pins is checked whole by one pattern and routing lines are only
# searched for the end of the statement, because a loop over every token took longer than reading the components.
proc read_nets {def cells} {
  set handle [open $def]
  fconfigure $handle -translation lf -encoding iso8859-1
  set declared {}
  while {[gets $handle line] >= 0} {
    if {[string match "NETS *" $line] && [scan $line "NETS %d ;" declared] == 1} break
  }
  if {$declared eq {}} {
    close $handle
    error "no NETS section in $def"
  }
  set listed 0
  set state between
  set ended 0
  set net {}
  set pins {}
  while {[gets $handle line] >= 0} {
    if {$state eq "routing"} {
      if {([string first "- " $line] >= 0 && [string match "- *" [string trimleft $line]]) ||
          ([string first "END" $line] >= 0 && [string trim $line] eq "END NETS")} {
        close $handle
        error "unfinished net $net in $def"
      }
      if {[string first ";" $line] >= 0 && [string index [string trimright $line] end] eq ";"} {
        set state between
      }
      continue
    }

    set line [string trim $line]
    set text $line
    if {$state eq "between"} {
      if {$line eq "END NETS"} {
        set ended 1
        break
      }
      if {$line eq {}} continue
      if {[scan $line "- %s%n" net start] != 2} {
        close $handle
        error "unparsed line in the NETS section of $def: $line"
      }
      incr listed
      set text [string range $line $start end]
      set state pins
    }

    set text [string map {"+ SYNTHESIZED" {}} $text]
    set marker {}
    if {[regexp -indices {(?:^|\s)([+;])(?:\s|$)} $text -> at]} {
      set marker [string index $text [lindex $at 0]]
      set text [string range $text 0 [lindex $at 0]-1]
    }
    if {![regexp {^(?:\s*\(\s*[^\s()]+\s+[^\s()]+\s*\))*\s*$} $text]} {
      close $handle
      error "unparsed line in the NETS section of $def: $line"
    }
    if {[string first $::spare_prefix $text] >= 0 || [string first * $text] >= 0} {
      foreach {-> instance pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $text] {
        if {$instance eq "*"} {
          close $handle
          error "unhandled wildcard connection ( * $pin ) on net $net in $def"
        }
        if {[dict exists $cells $instance]} {
          dict lappend pins $instance [list $pin $net]
        }
      }
    }
    if {$marker eq ";" || ($marker eq "+" && [string index $line end] eq ";")} {
      set state between
    } elseif {$marker eq "+"} {
      set state routing
    }
  }
  close $handle
  if {!$ended} {
    error "unfinished NETS section in $def, $listed of $declared nets read"
  }
  if {$listed != $declared} {
    error "$def declares $declared nets and lists $listed"
  }
  return $pins
}

# cluster cells in use
# A spare is in use once any pin is on a net other than its own cluster's tie nets, or its output drives any net.
set members {}
dict for {number cells} $clusters {
  foreach cell $cells {
    dict set members [lindex $cell 0] [list $number {*}[lrange $cell 1 end]]
  }
}
set connections [read_nets $def $members]
set used {}
dict for {name member} $members {
  if {![dict exists $connections $name]} continue
  lassign $member number master
  if {![dict exists $outputs $master]} {
    error "no output pin of $master in [join $lefs {, }]"
  }
  set tie [is_tie_cell $name]
  set foreign 0
  set driven {}
  foreach connection [dict get $connections $name] {
    lassign $connection pin net
    set output [expr {$pin in [dict get $outputs $master]}]
    if {$output} {
      lappend driven $net
    }
    if {($output && !$tie) || ![regexp "^$spare_prefix${number}_low\\d*\$" $net]} {
      set foreign 1
    }
  }
  if {$foreign} {
    dict set used $name $driven
  }
}

# every input of a free spare on its cluster's tie nets
# A free spare with an input on no net would float once built, and its distance would count a cell that can't serve.
set floating {}
dict for {name member} $members {
  if {[is_tie_cell $name] || [dict exists $used $name]} continue
  set master [lindex $member 1]
  if {![dict exists $inputs $master]} {
    error "no input pin of $master in [join $lefs {, }]"
  }
  set pins {}
  if {[dict exists $connections $name]} {
    set pins [lmap connection [dict get $connections $name] { lindex $connection 0 }]
  }
  foreach pin [dict get $inputs $master] {
    if {$pin ni $pins} {
      lappend floating "[string map {\\ {}} $name]/$pin"
    }
  }
}
if {$floating ne {}} {
  error "[llength $floating] inputs of free spares on no net in $def, first [lindex $floating 0]"
}

# spare kinds by master, the kit's LVT suffix dropped
# Any other flavour keeps its suffix, so that it shows as a kind of its own.
proc kind {master} {
  regsub {_ASAP7_75t_L$} $master {}
}

# cluster outlines, free spare centres by kind, spare, use and tie counts
set outlines {}
set kinds {}
set totals {}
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
    lassign $cell name master box
    lassign $box u0 v0 u1 v1
    set x0 [expr {min($x0, $u0)}]
    set y0 [expr {min($y0, $v0)}]
    set x1 [expr {max($x1, $u1)}]
    set y1 [expr {max($y1, $v1)}]
    if {[is_tie_cell $name]} {
      incr ties
      set tied 1
      continue
    }
    incr spares
    set kind [kind $master]
    dict incr totals $kind
    if {![dict exists $kinds $kind]} {
      dict set kinds $kind {}
    }
    if {![dict exists $used $name]} {
      dict lappend kinds $kind [expr {($u0 + $u1) / 2.0}] [expr {($v0 + $v1) / 2.0}] $name $number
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
if {![dict size $kinds]} {
  error "no spare cells other than tie cells in $def"
}
set used_spares [llength [lmap name [dict keys $used] { if {[is_tie_cell $name]} continue; set name }]]

# every register to the nearest free spare of each kind, centre to centre
# The spare cells are at most 1.35 um wide and one row high, so a centre lies within 0.81 um of each of its pins.
# Only the gate kinds are judged, because the figure is the wire that one gate between a register's fan-in and its
# pin may add. A spare flop adds a register stage, whose own paths are timed afresh, so its distance is reported only.
# A kind without a free spare is left out here and fails below when it is judged.
proc judged {kind} {
  expr {![regexp {^(SDF|DFF)} $kind]}
}

proc nearest_spares {registers kinds figure} {
  set kinds [dict filter $kinds script {kind cells} { llength $cells }]
  set largest [dict map {kind cells} $kinds { list -1 {} {} }]
  set nearest {}
  set beyond {}
  dict for {register box} $registers {
    lassign $box u0 v0 u1 v1
    set x [expr {($u0 + $u1) / 2.0}]
    set y [expr {($v0 + $v1) / 2.0}]
    set closest Inf
    set closest_cluster {}
    dict for {kind cells} $kinds {
      set best Inf
      foreach {u v name number} $cells {
        set distance [expr {abs($u - $x) + abs($v - $y)}]
        if {$distance < $best} {
          set best $distance
          set spare $name
          set cluster $number
        }
      }
      if {$best > [lindex [dict get $largest $kind] 0]} {
        dict set largest $kind [list $best $register $spare]
      }
      if {$best > $figure && [judged $kind]} {
        lappend beyond [list $register $kind $spare $best]
      }
      if {$best < $closest} {
        set closest $best
        set closest_cluster $cluster
      }
    }
    dict incr nearest $closest_cluster
  }
  list $largest $nearest $beyond
}

lassign [nearest_spares $registers $kinds $figure] largest nearest beyond
set failed {}
foreach entry $beyond {
  dict incr failed [lindex $entry 1]
}
set results [lmap kind [lsort -dictionary [dict keys $kinds]] {
  set total [dict get $totals $kind]
  set pair [expr {[dict exists $largest $kind] ? [dict get $largest $kind] : [list Inf {} {}]}]
  if {![dict exists $largest $kind] && [judged $kind]} {
    dict set failed $kind [dict size $registers]
  }
  list $kind $total [expr {$total - [llength [dict get $kinds $kind]] / 4}] {*}$pair \
    [expr {![judged $kind] ? "reported" : [dict exists $failed $kind] ? "fail" : "pass"}]
}]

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
  if {$name eq {}} {
    return none
  }
  return "``[shown $name]``"
}

proc distance {value} {
  expr {$value == Inf ? "none" : [format %.1f $value]}
}

set title "Spare cells of $level"
set lines [list $title [string repeat = [string length $title]] ""]
lappend lines "The layout of $level ([file tail $def]) contains [dict size $clusters] spare clusters of $spares spare cells\
  and $ties tie cells, named ``$spare_prefix<NN>_<role>`` by cluster number. Every register must have a free spare gate\
  of each kind within $figure um, measured from the register's centre to the centre of the nearest free spare cell of\
  that kind (Manhattan distance). The spare flop's distance is reported, not judged." ""
lappend lines "A spare cell is in use when any of its pins is on a net other than its cluster's tie nets\
  (``$spare_prefix<NN>_low<part>``) or its output drives a net. A spare in use can no longer serve a fix, so the\
  distances and the result count free spares alone. Of the $spares spare cells, $used_spares are in use. Every input\
  of each free spare is on its cluster's tie nets, since the check stops on one that is on no net." ""

lappend lines "Kinds" "-----" ""
lappend lines "Kinds are the masters without the kit's ``_ASAP7_75t_L`` suffix. Distances are in um, and the register and\
  spare shown are the pair that sets the largest distance of the kind. A kind without a free spare shows none." ""
set rows [lmap entry $results {
  lassign $entry kind count taken distance register spare result
  list $kind $count $taken [distance $distance] $result [literal $register] [literal $spare]
}]
lappend lines {*}[table {kind spares used largest result register spare} $rows] ""

lappend lines "Clusters" "--------" ""
lappend lines "Boxes are in um from the die's origin. Registers are those whose nearest free spare cell lies in the\
  cluster." ""
set rows {}
foreach number [lsort -dictionary [dict keys $clusters]] {
  set counts {}
  set taken 0
  foreach cell [dict get $clusters $number] {
    dict incr counts [kind [lindex $cell 1]]
    if {[dict exists $used [lindex $cell 0]] && ![is_tie_cell [lindex $cell 0]]} {
      incr taken
    }
  }
  set masters [lmap master [lsort -dictionary [dict keys $counts]] { string cat [dict get $counts $master] " " $master }]
  set count [expr {[dict exists $nearest $number] ? [dict get $nearest $number] : 0}]
  lappend rows [list $number {*}[lmap value [dict get $outlines $number] { format %.2f $value }] \
    [llength [dict get $clusters $number]] $count $taken [join $masters {, }]]
}
lappend lines {*}[table {cluster x0 y0 x1 y1 cells registers used masters} $rows]

if {[dict size $used]} {
  lappend lines "" "Spares in use" "-------------" ""
  lappend lines "The nets are those on the cell's output pin. A tie cell shows here when a pin is on a net other than\
    its cluster's tie nets." ""
  set rows {}
  foreach name [lsort -dictionary [dict keys $used]] {
    lassign [dict get $members $name] number master
    set driven [dict get $used $name]
    lappend rows [list $number [literal $name] [kind $master] \
      [expr {$driven eq {} ? "open" : [join [lmap net $driven { literal $net }] {, }]}]]
  }
  lappend lines {*}[table {cluster cell kind nets} $rows]
}

if {$beyond ne {}} {
  lappend lines "" "Registers beyond the figure" "---------------------------" ""
  set rows [lmap entry [lrange [lsort -real -decreasing -index 3 $beyond] 0 19] {
    lassign $entry register kind spare distance
    list [literal $register] $kind [literal $spare] [distance $distance]
  }]
  lappend lines {*}[table {register kind spare distance} $rows]
  if {[llength $beyond] > 20} {
    lappend lines "" "The table shows the 20 furthest of [llength $beyond] pairs of register and kind."
  }
}
set handle [open $report w]
puts $handle [join $lines \n]
close $handle

# summary, a line a kind and a line a cell in use
puts [format "spare distance %s: %d registers, %d clusters, %d spares, %d used, %d ties, figure %s um" $level \
  [dict size $registers] [dict size $clusters] $spares $used_spares $ties $figure]
foreach entry $results {
  lassign $entry kind count taken distance register spare result
  if {$spare eq {}} {
    puts [format "kind %s: %d spares, %d used, no free spare, %s" $kind $count $taken $result]
    continue
  }
  puts [format "kind %s: %d spares, %d used, largest %.2f um from %s to %s, %s" $kind $count $taken $distance \
    [shown $register] [shown $spare] $result]
}
foreach name [lsort -dictionary [dict keys $used]] {
  set driven [dict get $used $name]
  puts [format "used %s %s: %s" [shown $name] [lindex [dict get $members $name] 1] \
    [expr {$driven eq {} ? "output open" : [join [lmap net $driven { shown $net }] {, }]}]]
}
foreach entry $results {
  lassign $entry kind count taken distance register spare
  if {![dict exists $failed $kind]} continue
  if {$spare eq {}} {
    puts [format "fail: no free spare %s in %s, all %d in use" $kind $level $count]
    continue
  }
  puts [format "fail: %d registers of %s beyond %s um of a spare %s, the furthest %s at %.2f um" \
    [dict get $failed $kind] $level $figure $kind [shown $register] $distance]
}
if {[dict size $failed]} {
  exit 1
}
